lassign $argv def limit

# Standard cells by threshold flavour, from the COMPONENTS of a DEF. Taps,
# fillers and macros are not counted.
set in [open $def]
set inside 0
set total 0
set slvt 0
while {[gets $in line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr total
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
}
close $in

set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
puts [format "SLVT %d of %d cells, %.1f%% (limit %s%%)" $slvt $total $share $limit]
if {$total == 0 || $share > $limit} {
  puts "FAIL slvt_share"
  exit 1
}
puts "PASS slvt_share"
