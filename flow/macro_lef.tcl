lassign $argv source target

# Turned by 90 degrees, a fakeram pin can only be reached by a V4 from M5, and
# the via's M4 enclosure would land in the M4 obstruction or within wide-metal
# spacing of a supply rail. The copy starts both 0.1 um in from the pin edge.
set keep_out 0.100

set in [open $source]
set out [open $target w]
set section ""
set layer ""
while {[gets $in line] >= 0} {
  if {[regexp {^  (PIN VDD|PIN VSS|OBS)} $line -> section]} {
  } elseif {[regexp {^  END} $line]} {
    set section ""
  } elseif {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
  } elseif {$section ne "" && $layer eq "M4" && [regexp {^(\s*)RECT (\S+) (.*)$} $line -> indent x1 rest]} {
    if {$x1 < $keep_out} {
      set line "${indent}RECT $keep_out $rest"
    }
  }
  puts $out $line
}
close $in
close $out
