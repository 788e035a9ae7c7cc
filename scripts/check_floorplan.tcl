source flow/settings.tcl
source flow/common.tcl

source scripts/verdict.tcl

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc plain {name} {
  string map {\\ {}} $name
}

set stage $::env(CHECK_STAGE)
open_stage $stage
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION
# Cells and macros over the core, taps left out. The starting figure is held
# to its target before placement, and later ones are only reported.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}]
if {[string match 2_* $stage]} {
  verdict utilization [expr {abs($utilization - 0.54) <= 0.01}] [format "%.3f, target 0.54" $utilization]
} else {
  puts [format "utilization %.3f after %s" $utilization $stage]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [plain [$inst getName]] $inst
  }
}
verdict macro_count [expr {[dict size $macros] == 12}] "[dict size $macros] macros"

proc macro {pattern} {
  global macros
  dict for {name inst} $macros {
    if {[regexp $pattern $name]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

# Side of the macro that its signal pins lie on, and the x of one pin.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMax] == [$box yMax]} {
      dict incr sides north
    } elseif {[$pin yMin] == [$box yMin]} {
      dict incr sides south
    } else {
      dict incr sides other
    }
  }
  if {[dict size $sides] != 1} {
    return mixed
  }
  lindex [dict keys $sides] 0
}

proc pin_x {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

set centre_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set near 0.05
set legal 1
set detail ""
dict for {name inst} $macros {
  set box [[$inst getBBox] getBox]
  if {![$core contains $box] || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    set legal 0
    append detail "$name outside the core or not fixed; "
  }
  dict for {other other_inst} $macros {
    if {$other ne $name && [$box overlaps [[$other_inst getBBox] getBox]]} {
      set legal 0
      append detail "$name overlaps $other; "
    }
  }
}
verdict macros_legal $legal $detail

foreach p {0 1} {
  set table [macro "^g_pipe\\\[$p\\\]\\."]
  set box [$table getBBox]
  set read_end [pin_x $table {rd_out[0]}]
  set address_end [pin_x $table {addr_in[0]}]
  set corner [expr {$p == 0 ? abs([microns [$box xMin]] - [microns [$core xMin]]) : abs([microns [$box xMax]] - [microns [$core xMax]])}]
  verdict table_$p [expr {[pin_side $table] eq "north" && abs($read_end - $centre_x) < abs($address_end - $centre_x)
      && abs([microns [$box yMin]] - [microns [$core yMin]]) < $near && $corner < $near && [$box dx] > [$box dy]}] \
    "pins [pin_side $table], [$table getOrient] at ([microns [$box xMin]], [microns [$box yMin]])"
}

set upper_bottom {}
set lower_top {}
for {set bank 0} {$bank < 8} {incr bank} {
  set inst [macro "^u_copy\\.u_hist_$bank\\."]
  set box [$inst getBBox]
  set west [expr {[microns [$box xMax]] < $centre_x}]
  set upper [expr {abs([microns [$box yMax]] - [microns [$core yMax]]) < $near}]
  set side [pin_side $inst]
  lappend [expr {$upper ? "upper_bottom" : "lower_top"}] [expr {$upper ? [microns [$box yMin]] : [microns [$box yMax]]}]
  verdict bank_$bank [expr {$west == ($bank < 4) && $side eq ($upper ? "south" : "north") && [$box dx] > [$box dy]}] \
    "pins $side, [expr {$upper ? "upper" : "lower"}] row, [expr {$west ? "west" : "east"}] side"
}
set channel [expr {[tcl::mathfunc::min {*}$upper_bottom] - [tcl::mathfunc::max {*}$lower_top]}]
verdict bank_channel [expr {[llength $upper_bottom] == 4 && $channel >= 14.0}] [format "%.2f um between the bank rows" $channel]

foreach k {0 1} {
  set inst [macro "^u_stage_$k\\."]
  set box [$inst getBBox]
  set inset [expr {[microns [$box yMin]] - [microns [$core yMin]]}]
  set middle [expr {abs(([microns [$box xMin]] + [microns [$box xMax]]) / 2 - $centre_x) < [microns [$core dx]] / 6}]
  verdict stage_$k [expr {[pin_side $inst] eq "north" && $inset > 1.0 && $inset < 10.0 && $middle}] \
    [format "pins %s, %.2f um in from the south edge" [pin_side $inst] $inset]
}

# KEEP-OUTS
set intruders 0
set example ""
set reach [expr {round($halo * [$block getDbUnitsPerMicron]) - 1}]
set halos [lmap inst [dict values $macros] { [[$inst getBBox] getBox] bloat $reach }]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [[$inst getBBox] getBox]
  foreach keep_out $halos {
    if {[$keep_out overlaps $box]} {
      incr intruders
      set example [plain [$inst getName]]
      break
    }
  }
}
verdict halos [expr {$intruders == 0}] "$intruders cells within $halo um of a macro, such as $example"

# PIN SIDES
proc port_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

set misplaced {}
set third [expr {[$die dx] / 3}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side [port_side $bterm]
  set box [$bterm getBBox]
  set middle [expr {[$box xMin] >= [$die xMin] + $third && [$box xMax] <= [$die xMax] - $third}]
  switch -glob $name {
    s_axis_* - fabric_clk - fabric_rst_n { set ok [expr {$side eq "south" && $middle}] }
    m_axis_* - core_clk - core_rst_n { set ok [expr {$side eq "north" && $middle}] }
    test_mode - scan_en - scan_in* { set ok [expr {$side eq "west"}] }
    scan_out* { set ok [expr {$side eq "east"}] }
    default { set ok 1 }
  }
  if {!$ok} {
    lappend misplaced "$name ($side)"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] [join [lrange $misplaced 0 4] ", "]

# ROUTING LAYERS
set top [[[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict routing_layers [expr {$top eq "M7" && [lindex [split $signal_layers -] end] eq "M7" && [lindex [split $clock_layers -] end] eq "M7"}] \
  "top routing layer $top, settings $signal_layers and $clock_layers"

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
verdict supplies [expr {$open_supplies == 0}] "$open_supplies supply pins on no net"

if {$failures} {
  puts "$failures floorplan checks failed"
  exit 1
}
