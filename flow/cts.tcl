source flow/settings.tcl
source flow/common.tcl

open_stage_corners 3_3_place_detail
read_sdc $margin_sdc
set_thread_count $threads
set block [ord::get_db_block]
set db [ord::get_db]

# MACRO CLOCK PINS OFF
# The tree builder would put the macros on a tree of their own and clock them
# well ahead of the registers that feed them, which costs hold buffers on
# every address and data pin. They are taken off here and hung on the
# register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins} {
      lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "[llength $macro_clocks] macro clock pins taken off the tree"

# PORT BUFFERS
# Every switching port meets a buffer of its own, so that no port wire runs
# straight into logic.
buffer_ports
detailed_placement

# CLOCK TREE
# Clock wires are estimated on M5, where most of the tree is routed, rather
# than at the platform's average clock wire.
set_wire_rc -clock -layer $clock_wire_layer
set tree_options {}
hook cts
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$tree_options

# MACRO CLOCK PINS ON THE REGISTER TREE
# The outer banks and the tables have their clock pins at the ends of the die,
# up to 100 um from any register. A single wire of that length costs about
# 60 ps at every corner, while the register tree is made of cells and is
# twice as fast at the fast corner, so a macro matched at one corner would
# be 40 ps late at the other. Each macro clock pin therefore gets a chain of
# buffers, one every macro_clock_span um. The first and last are small, so
# that the tap takes little load and the pin sees a sharp edge. The chain is
# tapped from the input of the nearest ungated leaf buffer or from any level
# above it up to the root, beside the tree cell that the tap already drives.
# The tap kept is the one that brings the macro nearest the mean register
# latency at both corners, late at the slow corner and early at the fast one.

# Nets from a clock net up to the port, or nothing if a clock gate is passed.
proc ancestors {net} {
  set found [list $net]
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
    lappend found $net
  }
  return $found
}

# Late arrival at the slow corner and early arrival at the fast one
proc arrivals {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Mean latency of the register clock pins, by clock
proc register_latency {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL" || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set chain [ancestors [$clock_pin getNet]]
    if {[llength $chain] > 0} {
      dict lappend found [[lindex [[lindex $chain end] getBTerms] 0] getName] [arrivals $clock_pin]
    }
  }
  set latency {}
  dict for {clock pairs} $found {
    set late [lmap pair $pairs { lindex $pair 0 }]
    set early [lmap pair $pairs { lindex $pair 1 }]
    set mean [list [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
    puts [format "%s register latency: late at slow %.1f to %.1f ps (mean %.1f), early at fast %.1f to %.1f ps (mean %.1f)" \
      $clock [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [lindex $mean 0] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [lindex $mean 1]]
    dict set latency $clock $mean
  }
  return $latency
}

estimate_parasitics -placement
set target [register_latency]

# Ungated leaf buffers by clock, with the nets above each
set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[[$inst getMaster] isBlock] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {[dict exists $leaves [$net getName]]} {
    continue
  }
  set chain [ancestors $net]
  if {[llength $chain] > 1} {
    set leaf [[driver_of $net] getInst]
    set clock [[lindex [[lindex $chain end] getBTerms] 0] getName]
    dict set leaves [$net getName] [concat [list $clock $leaf [lrange $chain 1 end-1]] [centre [$leaf getBBox]]]
  }
}

# A chain of buffers from the tap to the pin, starting beside a tree cell
proc lay_chain {name tap start iterm} {
  global macro_clock_span macro_clock_driver macro_clock_buffer
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$start getLocation] sx sy
  lassign [centre [$iterm getBBox]] x y
  set length [expr {(abs($x - $sx) + abs($y - $sy)) / double($dbu)}]
  set stages [expr {max(1, int(ceil($length / $macro_clock_span)))}]
  set net $tap
  set cells {}
  for {set k 0} {$k < $stages} {incr k} {
    set master [expr {$k == 0 || $k == $stages - 1 ? $macro_clock_buffer : $macro_clock_driver}]
    set buffer [odb::dbInst_create $block [$db findMaster $master] ${name}_$k]
    set share [expr {double($k) / $stages}]
    $buffer setLocation [expr {round($sx + $share * ($x - $sx))}] [expr {round($sy + $share * ($y - $sy))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    # The net's name differs from its driver's, or the timer drops the
    # parasitics of its load pins when it reads SPEF.
    set net [odb::dbNet_create $block ${name}_net_$k]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend cells $buffer
  }
  $iterm connect $net
  list $cells $length
}

proc remove_chain {cells iterm} {
  $iterm disconnect
  foreach buffer $cells {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# CHAIN WIRE ESTIMATE
# The last wire of a chain ends on a macro clock pin, so the estimate prices
# it as a signal wire, at the platform's average of 32 ohm/um. The router
# takes these 45 to 65 um wires to M6 and M7 at 12 ohm/um, and with the
# 25 fF of the pin that wire alone was estimated 21 to 32 ps slower than
# routed, which left the far banks up to 44 ps early. Signal wires are
# therefore priced at the platform's values for those layers while the taps
# are tried, and set back before repair. They are read from the platform
# script and given per direction, because values set by layer name were not
# undone by sourcing that script again.
set macro_clock_layers {M6 M7}   ;# horizontal and vertical layers of the chain wires once routed
set rc_file [open $platform/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
lassign $macro_clock_layers across up
regexp "layer $across -resistance (\\S+) -capacitance (\\S+)" $rc_text -> across_resistance across_capacitance
regexp "layer $up -resistance (\\S+) -capacitance (\\S+)" $rc_text -> up_resistance up_capacitance
set_wire_rc -signal -h_resistance $across_resistance -h_capacitance $across_capacitance \
  -v_resistance $up_resistance -v_capacitance $up_capacitance

set number 0
foreach entry $macro_clocks {
  lassign $entry iterm clock
  lassign [centre [$iterm getBBox]] x y
  set best ""
  dict for {name leaf} $leaves {
    lassign $leaf leaf_clock inst taps lx ly
    if {$leaf_clock ne $clock} {
      continue
    }
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best clock leaf taps
  lassign [dict get $target $clock] late_target early_target

  set chosen ""
  set beside $leaf
  foreach tap $taps {
    lassign [lay_chain clock_macro_$number $tap $beside $iterm] cells length
    estimate_parasitics -placement
    lassign [arrivals $iterm] late early
    remove_chain $cells $iterm
    set gap [expr {max(abs($late - $late_target), abs($early - $early_target))}]
    if {$chosen eq "" || $gap < $chosen_gap} {
      set chosen [list $tap $beside]
      set chosen_gap $gap
      set chosen_text [format "%s through %d buffers over %.1f um, %+.1f ps late at slow, %+.1f ps early at fast" \
        [$tap getName] [llength $cells] $length [expr {$late - $late_target}] [expr {$early - $early_target}]]
    }
    set beside [[driver_of $tap] getInst]
  }
  lay_chain clock_macro_$number {*}$chosen $iterm
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] from $chosen_text"
  incr number
}

# Platform wire values again
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
detailed_placement
estimate_parasitics -placement
register_latency

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean clock arrival at the registers, which
# only exists once the tree is built.
set ::clock_tree_built 1
read_sdc $func_sdc
read_sdc $margin_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -corner slow -digits 1
report_check_types -max_slew -max_capacitance -violators

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
foreach clock {core_clk fabric_clk} {
  clock_summary $clock $results/4_1_endpoints_$clock.rpt
}
report_clock_skew -digits 1
corner_summary
report_tns -digits 1

save_stage 4_1_cts
