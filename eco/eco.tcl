source flow/settings.tcl
source flow/common.tcl

set ::clock_tree_built 1
read_corner_libraries
read_db $::env(ECO_BASE)
read_timing
set_thread_count $threads

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set results $::env(ECO_RESULTS)
file mkdir $results

source eco/common.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_eco_base.spef
read_spef $results/6_eco_base.spef
issue_slack "base"

# The spare tie nets are kept from repair. They give up the inputs of the
# spares that are taken and are kept again once the new connections are made.
foreach net $tie_nets {
  $net setDoNotTouch 0
}

# New registers take the spare flops, which the clock tree and the scan chains
# already hold, each the nearest to the mean place of its logic. The output
# net of a spare carries its chain and now feeds the new logic too.
set targets [find_targets [concat $registers [dict keys $cells]] {}]
set fixed {}
set used_spares 0
foreach name $registers {
  set spare [take_spare SDFH [dict get $targets $name] 1e12]
  if {$spare eq ""} {
    error "no spare flop left for $name"
  }
  foreach connection $connections {
    lassign $connection owner pin net_name
    if {$owner eq $name && $pin eq "QN"} {
      dict set nets $net_name [[$spare findITerm QN] getNet]
    }
  }
  $spare rename [string map {[ \\[ ] \\]} $name]
  dict set instances $name $spare
  dict set fixed $name [$spare getLocation]
  incr used_spares
}

# A new gate takes a free spare of its function that lies within
# spare_reach of its target, and is made anew otherwise. The reach is kept
# short, so that a gate far from every spare group is made beside its logic.
set targets [find_targets [dict keys $cells] $fixed]
set spare_reach [expr {round(8.0 * $dbu)}]
set created {}
dict for {name master} $cells {
  set target [dict get $targets $name]
  set spare [take_spare [cell_class $master] $target $spare_reach]
  if {$spare ne ""} {
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
      }
    }
    dict set instances $name $spare
    incr used_spares
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lassign $target x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set instances $name $inst
  dict set created $name $inst
}
puts "spares used: $used_spares, cells made: [dict size $created]"

# CONNECTIONS
# Fillers make room first, and the router records the routed state before the
# first edit.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set touched {}
foreach connection $connections {
  lassign $connection name pin net_name
  set inst [dict get $instances $name]
  if {[lsearch -exact $registers $name] >= 0 && $pin ne "D"} {
    continue
  }
  if {![dict exists $nets $net_name]} {
    dict set nets $net_name [odb::dbNet_create $block $net_name]
  }
  set net [dict get $nets $net_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq [$net getName]} {
      continue
    }
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# PLACEMENT AND REPAIR
# Every base cell is locked and kept from repair, so that only the new cells
# and the buffers that repair adds are placed and sized.
set base_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $created [$inst getName]]} {
    lappend base_cells [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch] [$inst getLocation] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
    $inst setDoNotTouch 1
  }
}
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
foreach entry $base_cells {
  lassign $entry inst status keep location master
  $inst setPlacementStatus $status
  $inst setDoNotTouch $keep
}
check_placement -verbose

set moved 0
set resized 0
foreach entry $base_cells {
  lassign $entry inst status keep location master
  if {[$inst getLocation] ne $location} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set added [expr {[llength [$block getInsts]] - [llength $base_cells]}]
puts "instances added: $added, moved: $moved, resized: $resized, spares taken: $used_spares"

# ROUTING
# The nets to route again are those whose pins changed: the edited ones and
# every net of a new cell or buffer.
set base_names {}
foreach entry $base_cells {
  dict set base_names [[lindex $entry 0] getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $base_names [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
# Repair can remove a buffer and with it a net collected above, so each net
# is found again by name.
dict for {name net} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $results/6_eco_congestion.rpt
detailed_route -output_drc $results/6_eco_drc.rpt -verbose 1
puts "nets rerouted: [dict size $touched]"

# FILL
filler_placement [concat $decap_cells $fill_cells]
check_placement -verbose
connect_supplies

write_db $results/6_eco.odb
write_def $results/6_eco.def
write_verilog $results/6_eco.v

# AFTER
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_eco.spef
read_spef $results/6_eco.spef
issue_slack "after the ECO"
corner_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
