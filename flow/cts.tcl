source flow/settings.tcl
source flow/common.tcl

open_stage_corners 3_3_place_detail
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
# up to 100 um from any register, and that wire alone costs about 60 ps and a
# slew of 200 ps at the slow corner. Each macro clock pin therefore gets a
# pair of buffers: a strong one that drives the long wire and a small one at
# the pin. The pair is tapped from the input of the nearest ungated leaf
# buffer or from one of the two levels above it, with the strong buffer
# beside the tree cell that the tap already drives. The tap that brings the
# macro's latency nearest the mean latency of the clock's registers is kept.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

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

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc late_arrival {iterm} {
  get_property [sta_pin $iterm] arrival_max_rise
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Late latency of every register clock pin, by clock
proc register_latency {} {
  set latency {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL" || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set chain [ancestors [$clock_pin getNet]]
    if {[llength $chain] > 0} {
      dict lappend latency [[lindex [[lindex $chain end] getBTerms] 0] getName] [late_arrival $clock_pin]
    }
  }
  dict for {clock values} $latency {
    puts [format "%s register latency %.1f to %.1f ps, mean %.1f ps" $clock [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    dict set latency $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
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
    dict set leaves [$net getName] [concat [list $clock $leaf [lrange $chain 1 end]] [centre [$leaf getBBox]]]
  }
}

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

  set far [odb::dbInst_create $block [$db findMaster $macro_clock_driver] clock_macro_${number}_far]
  set near [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] clock_macro_${number}_near]
  set wire [odb::dbNet_create $block clock_macro_${number}_wire]
  set pin_net [odb::dbNet_create $block clock_macro_$number]
  $wire setSigType CLOCK
  $pin_net setSigType CLOCK
  [$far findITerm Y] connect $wire
  [$near findITerm A] connect $wire
  [$near findITerm Y] connect $pin_net
  $iterm connect $pin_net
  $near setLocation $x $y
  foreach buffer [list $far $near] {
    $buffer setPlacementStatus PLACED
  }
  set chosen ""
  set beside $leaf
  foreach tap [lrange $taps 0 $macro_clock_levels-1] {
    [$far findITerm A] disconnect
    [$far findITerm A] connect $tap
    $far setLocation {*}[$beside getLocation]
    set beside [[driver_of $tap] getInst]
    estimate_parasitics -placement
    set gap [expr {abs([late_arrival $iterm] - [dict get $target $clock])}]
    if {$chosen eq "" || $gap < $chosen_gap} {
      set chosen $tap
      set chosen_gap $gap
      set chosen_place [$far getLocation]
    }
  }
  [$far findITerm A] disconnect
  [$far findITerm A] connect $chosen
  $far setLocation {*}$chosen_place
  puts [format "%s/%s from %s, %.1f um from the leaf, %.1f ps off the mean" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$chosen getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}] $chosen_gap]
  incr number
}
detailed_placement
estimate_parasitics -placement
register_latency

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean clock arrival at the registers, which
# only exists once the tree is built.
set ::clock_tree_built 1
read_sdc $func_sdc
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
