source flow/settings.tcl
source flow/common.tcl

open_stage 3_1_place_global

set block [ord::get_db_block]
set db [ord::get_db]

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_[[$iterm getMTerm] getName]_scan]
    $iterm connect $net
  }
  return $net
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FLOPS BY CLOCK
set flops {fabric_clk {} core_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "[$inst getName] is clocked from '$clock'"
  }
  lassign [centre [$inst findITerm CLK]] x y
  dict lappend flops $clock [list $inst $x $y]
}

# A synchronizer's first stage takes D from a flop of the other clock. A chain
# must not end on one, since scan_out would then load the first stage.
proc first_stage {inst clock} {
  set driver [driver_of [[$inst findITerm D] getNet]]
  if {$driver eq "" || [[$driver getInst] findITerm CLK] eq "NULL"} {
    return 0
  }
  expr {[clock_source [[[$driver getInst] findITerm CLK] getNet]] ne $clock}
}

# CHAIN ENDS
# In functional mode scan_out shows the last flop of its chain, so every chain
# ends on a flop that its reset sets, or the port stays unknown after reset.
# Such a flop is found by its D input, which is constant with the reset ports
# asserted and not constant without them. The second test leaves out the spare
# flops, whose D is tied low until a functional change takes them.
proc logic_value {iterm} {
  sta::pin_sim_logic_value [sta::db_to_sta_pin $iterm]
}

proc constant {iterm} {
  expr {[logic_value $iterm] in {0 1}}
}

proc is_flop {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# A clock gate passes the clock in reset only if one of its enables is high.
proc clock_runs {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set iterm [driver_of $net]
  if {$iterm eq ""} {
    return 0
  }
  set inst [$iterm getInst]
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    return [clock_runs [[$inst findITerm A] getNet]]
  }
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && $pin ne $input && [logic_value $pin] eq "1"} {
      return [clock_runs [$input getNet]]
    }
  }
  return 0
}

# Outputs of a flop whose state is known, by their Liberty functions
proc hold_state {inst state} {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set function [get_property [get_lib_pins $master/[[$iterm getMTerm] getName]] function]
    set value [expr {$function eq "IQN" ? !$state : $state}]
    set_case_analysis $value [sta::db_to_sta_pin $iterm]
  }
}

set tied_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [constant [$inst findITerm D]]} {
    dict set tied_flops $inst 1
  }
}

set_case_analysis 0 [get_ports {core_rst_n fabric_rst_n}]

# Reset synchronizers
# The unscanned flops drive the reset nets. Their state in reset comes from
# their clear or set pin, or, for a plain flop in the synchronizer, from a D
# that the reset holds, so they settle in as many passes as the synchronizer
# has stages.
set pending [lmap inst [$block getInsts] {
  expr {[is_flop $inst] && ![is_scan_flop $inst] ? $inst : [continue]}
}]
set settled 1
while {$settled} {
  set settled 0
  foreach inst $pending {
    set clear [$inst findITerm RESETN]
    set preset [$inst findITerm SETN]
    if {$clear ne "NULL" && [logic_value $clear] eq "0"} {
      set state 0
    } elseif {$preset ne "NULL" && [logic_value $preset] eq "0"} {
      set state 1
    } elseif {[constant [$inst findITerm D]] && [clock_runs [[$inst findITerm CLK] getNet]]} {
      set state [logic_value [$inst findITerm D]]
    } else {
      continue
    }
    hold_state $inst $state
    set pending [lsearch -all -inline -not -exact $pending $inst]
    set settled 1
  }
}

set reset_flops {}
foreach {clock entries} $flops {
  foreach entry $entries {
    set inst [lindex $entry 0]
    if {![dict exists $tied_flops $inst] && [constant [$inst findITerm D]]
        && [clock_runs [[$inst findITerm CLK] getNet]] && ![first_stage $inst $clock]} {
      dict set reset_flops $inst 1
    }
  }
}
unset_case_analysis [get_ports {core_rst_n fabric_rst_n}]
puts "chain ends: [dict size $reset_flops] flops set by reset, [dict size $tied_flops] with D tied"

# CHAINS
# Chain 0 holds the fabric_clk flops. The core_clk flops are cut into equal
# bands by height, one chain each, and every chain runs west to east from its
# scan_in pin.
set bands [list [dict get $flops fabric_clk]]
set core [lsort -real -index 2 [dict get $flops core_clk]]
set total [llength $core]
set core_bands {}
for {set k 0} {$k < $core_chains} {incr k} {
  lappend bands [lrange $core [expr {$k * $total / $core_chains}] [expr {($k + 1) * $total / $core_chains - 1}]]
  lappend core_bands [expr {$k + 1}]
}

# Each chain ends on the flop set by reset that lies nearest its scan_out pin.
# Few of these flops lie near the east edge, so a core chain takes the nearest
# from any core band and gives that band its own flop nearest to it, which
# keeps the counts equal.
set ends {}
for {set k 0} {$k < [llength $bands]} {incr k} {
  set box [[$block findBTerm scan_out\[$k\]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set end ""
  foreach owner [expr {$k == 0 ? 0 : $core_bands}] {
    foreach entry [lindex $bands $owner] {
      lassign $entry inst x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {[dict exists $reset_flops $inst] && $inst ni $ends && ($end eq "" || $distance < $nearest)} {
        lassign [list $entry $owner $distance] end donor nearest
      }
    }
  }
  if {$end eq ""} {
    error "scan chain $k has no flop set by reset to end on"
  }
  lappend ends [lindex $end 0]
  puts [format "scan chain %d ends on %s, %.1f um from scan_out" $k [[lindex $end 0] getName] \
    [expr {$nearest / double([$block getDbUnitsPerMicron])}]]

  if {$donor != $k} {
    lassign $end inst end_x end_y
    set given ""
    foreach entry [lindex $bands $k] {
      lassign $entry inst x y
      set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
      if {$inst ni $ends && ($given eq "" || $distance < $closest)} {
        set given $entry
        set closest $distance
      }
    }
    set home [lindex $bands $k]
    set position [lsearch -exact $home $given]
    lset bands $k [lreplace $home $position $position $end]
    set away [lindex $bands $donor]
    set position [lsearch -exact $away $end]
    lset bands $donor [lreplace $away $position $position $given]
  }
}

set chains {}
foreach band $bands end $ends {
  set ordered [lmap entry [lsort -real -index 1 $band] { lindex $entry 0 }]
  lappend chains [concat [lsearch -all -inline -not -exact $ordered $end] [list $end]]
}

# STITCH
set chain_number 0
foreach chain $chains {
  set clock [expr {$chain_number == 0 ? "fabric_clk" : "core_clk"}]
  set scan_in [$block findBTerm scan_in\[$chain_number\]]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$chain_number\]]
    $scan_in connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN]]
  }

  set scan_out [$block findBTerm scan_out\[$chain_number\]]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
    odb::dbInst_destroy $tie
  }
  puts "scan chain $chain_number: [llength $chain] flops on $clock"
  incr chain_number
}

# SCAN ENABLE TREE
# Loads are split by location until each group fits one buffer, and each
# level of buffers becomes the loads of the next, up to the port.
proc split_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 $half-1] $limit] [split_groups [lrange $sorted $half end] $limit]
}

set scan_en [$block findNet scan_en]
set buffer_master [$db findMaster $scan_en_buffer]
set level 0
while {[llength [$scan_en getITerms]] > $scan_en_fanout} {
  set loads [lmap iterm [$scan_en getITerms] { concat [list $iterm] [centre $iterm] }]
  set group_number 0
  foreach group [split_groups $loads $scan_en_fanout] {
    set name scan_en_tree_${level}_$group_number
    set buffer [odb::dbInst_create $block $buffer_master $name]
    # A net named like its driver loses its load pins' parasitics when the
    # timer reads SPEF, so the two names differ.
    set net [odb::dbNet_create $block ${name}_net]
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_en
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr group_number
  }
  puts "scan_en tree level $level: $group_number buffers"
  incr level
}

save_stage 3_2_scan_stitch
