set eco_stage 6_eco
source eco/common.tcl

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
  take_register $name $spare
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
connect_edits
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
route_touched

# FILL
filler_placement [concat $decap_cells $fill_cells]
check_placement -verbose
connect_supplies

write_results "after the ECO"
