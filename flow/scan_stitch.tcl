source flow/settings.tcl
source flow/common.tcl

open_stage 3_1_place_global

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port that a clock pin comes from, through clock gates and buffers.
proc clock_source {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set iterm [driver_of $net]
  if {$iterm eq ""} {
    return ""
  }
  set inst [$iterm getInst]
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  return [clock_source [$input getNet]]
}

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

# CHAINS
# Chain 0 holds the fabric_clk flops. The core_clk flops are cut into equal
# bands by height, one chain each, and every chain runs west to east from its
# scan_in pin to its scan_out pin.
set chains [list [lmap entry [lsort -real -index 1 [dict get $flops fabric_clk]] { lindex $entry 0 }]]
set core [lsort -real -index 2 [dict get $flops core_clk]]
set total [llength $core]
for {set k 0} {$k < $core_chains} {incr k} {
  set band [lrange $core [expr {$k * $total / $core_chains}] [expr {($k + 1) * $total / $core_chains - 1}]]
  lappend chains [lmap entry [lsort -real -index 1 $band] { lindex $entry 0 }]
}

# STITCH
set chain_number 0
foreach chain $chains {
  set clock [expr {$chain_number == 0 ? "fabric_clk" : "core_clk"}]
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [first_stage [lindex $chain $last] $clock]} {
    set chain [lreplace $chain $last-1 $last [lindex $chain $last] [lindex $chain $last-1]]
  }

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
