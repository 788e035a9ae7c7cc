set database $::env(SCAN_DB)
set description $::env(SCAN_DESCRIPTION)

read_db $database
set block [ord::get_db_block]
set faults {}

proc plain {name} {
  string map {\\ {}} $name
}

# CLOCK PORTS
# Traced from a clock pin through buffers and clock gates, once per net.
set clock_of {}
proc clock_port {net} {
  global clock_of
  set name [$net getName]
  if {[dict exists $clock_of $name]} {
    return [dict get $clock_of $name]
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$port eq "" && [$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set port [clock_port [$input getNet]]
      }
    }
  }
  dict set clock_of $name $port
  return $port
}

# NEXT ON THE CHAIN
# Scan inputs and output ports that a net reaches through buffers and
# inverters, each with the inverters passed on the way. Repair may have put
# either kind into a chain, clock inverters too.
proc reached {net} {
  set found {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inversions]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell -> kind]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet] [expr {$inversions + ($kind in {INV CKINV})}]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
  }
  return $found
}

# WALK EACH CHAIN
set chains 0
while {[$block findBTerm scan_in\[$chains\]] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  lappend faults "no scan_in ports"
}

set on_chain {}
set text ""
for {set k 0} {$k < $chains} {incr k} {
  set scan_out "scan_out\[$k\]"
  set net [[$block findBTerm scan_in\[$k\]] getNet]
  set lines {}
  set clocks {}
  set parity 0
  set broken ""
  set stage_inversions 0
  set input_inversions ""
  set previous ""
  while {$broken eq ""} {
    if {$net eq "NULL"} {
      set broken "open scan path after [llength $lines] flops"
      break
    }
    set found [reached $net]
    set flops [lsearch -all -inline -exact -index 0 $found flop]
    set ports [lsearch -all -inline -exact -index 1 $found $scan_out]
    if {[llength $flops] > 1} {
      set broken "net [plain [$net getName]] reaches [llength $flops] scan inputs"
      break
    }
    if {[llength $flops] == 0} {
      if {[llength $ports] != 1} {
        set broken "net [plain [$net getName]] after [llength $lines] flops reaches no scan input and not $scan_out"
        break
      }
      set wire [lindex $ports 0 2]
    } else {
      lassign [lindex $flops 0] - inst wire
    }

    # The wire up to here closes the stage of the flop before it
    set inverts [expr {($stage_inversions + $wire) % 2}]
    set parity [expr {$parity ^ $inverts}]
    if {$previous eq ""} {
      set input_inversions $inverts
    } else {
      lset lines end end $inverts
    }
    if {[llength $flops] == 0} {
      break
    }

    set name [plain [$inst getName]]
    if {[dict exists $on_chain $name]} {
      set broken "$name is reached twice, the second time from chain $k"
      break
    }
    dict set on_chain $name $k
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    dict incr clocks $clock
    set output [$inst findITerm QN]
    set stage_inversions 1
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      set output [$inst findITerm Q]
      set stage_inversions 0
    }
    if {$output eq "NULL"} {
      set broken "$name has no output"
      break
    }
    lappend lines [list [expr {[llength $lines] + 1}] $name [[$inst getMaster] getName] ""]
    set previous $inst
    set net [$output getNet]
  }

  if {$broken ne ""} {
    lappend faults "chain $k: $broken"
    continue
  }
  if {[dict size $clocks] != 1} {
    lappend faults "chain $k: flops on [join [dict keys $clocks] {, }]"
    continue
  }
  if {[llength $lines] == 0} {
    lappend faults "chain $k: no flops"
    continue
  }
  set clock [lindex [dict keys $clocks] 0]
  append text "chain $k clock $clock length [llength $lines] inverting $parity\n"
  append text "input scan_in\[$k\] inverting $input_inversions\n"
  foreach line $lines {
    lassign $line position name cell inverts
    append text "flop $position $name $cell inverting $inverts\n"
  }
  append text "output $scan_out\n"
  puts "chain $k: $clock, [llength $lines] flops, [expr {$parity ? "inverting" : "not inverting"}]"
}

# EVERY SCAN FLOP ON A CHAIN
set off_chain {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![dict exists $on_chain [plain [$inst getName]]]} {
    lappend off_chain [plain [$inst getName]]
  }
}
if {[llength $off_chain]} {
  lappend faults "[llength $off_chain] scan flops on no chain, such as [lindex $off_chain 0]"
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "FAIL $fault"
  }
  exit 1
}
set out [open $description w]
puts -nonewline $out $text
close $out
puts "PASS $chains chains, [dict size $on_chain] flops, written to $description"
