source flow/settings.tcl
source flow/common.tcl

read_libraries
read_verilog $netlist
link_design bokaro
read_timing

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
  expr {$step * round($value / $step)}
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# AREA NEED
# Flops are counted at the area of their scan twins, which replace them after
# the floorplan, so that the starting utilization holds for the scan netlist.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> flop vt]} {
    set master [$db findMaster [dict get $scan_twins $flop]_ASAP7_75t_$vt]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_needed [expr {($cell_area + $macro_area) / $utilization}]
puts [format "cell area %.1f um2, macro area %.1f um2, core needed at %.2f utilization %.1f um2" \
  $cell_area $macro_area $utilization $core_needed]

# OUTLINE FROM THE NETLIST
# Height in whole rows, width in steps of 0.432 um, which hold a whole number
# of sites and of M5 tracks.
set row_step 0.27
set width_step 0.432
set derived_height [snap [expr {sqrt($core_needed / $aspect)}] $row_step]
set derived_width [snap [expr {$core_needed / $derived_height}] $width_step]
puts [format "derived at %.2f and %.0f:1: core %.3f x %.3f um, die %.3f x %.3f um, die area %.1f um2" \
  $utilization $aspect $derived_width $derived_height [expr {$derived_width + 2 * $core_margin}] \
  [expr {$derived_height + 2 * $core_margin}] [expr {($derived_width + 2 * $core_margin) * ($derived_height + 2 * $core_margin)}]]
set starting_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "frozen: core %.3f x %.3f um, die %.3f x %.3f um, starting utilization %.4f" \
  $core_width $core_height $die_width $die_height $starting_utilization]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$core_margin + $core_width}]
set y1 [expr {$core_margin + $core_height}]

# MACROS
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Turned macros lie on their side, so the LEF height is the width on the die.
proc turned_width {inst} {
  microns [[$inst getMaster] getHeight]
}
proc turned_height {inst} {
  microns [[$inst getMaster] getWidth]
}

# The pins of a turned macro can only be reached by a V4 from M5, which needs
# the pin centres on the M4 and M5 tracks (offset 12 nm, pitch 48 nm). The
# macro is moved by less than a pitch to put them there, toward the core.
proc place {inst x y orient} {
  set block [ord::get_db_block]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
  }
  set pin [$iterm getBBox]
  set core [$block getCoreArea]
  set box [$inst getBBox]
  set dx [expr {-((([$pin xMin] + [$pin xMax]) / 2 - 12) % 48)}]
  set dy [expr {-((([$pin yMin] + [$pin yMax]) / 2 - 12) % 48)}]
  if {[$box xMin] + $dx < [$core xMin]} {
    incr dx 48
  }
  if {[$box yMin] + $dy < [$core yMin]} {
    incr dy 48
  }
  lassign [$inst getLocation] lx ly
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$lx + $dx}] [expr {$ly + $dy}]
  $inst setPlacementStatus FIRM
}

# Table RAMs in the south corners, pins north, read data toward the centre
set table_0 [find_macro {^g_pipe\[0\]\.}]
set table_1 [find_macro {^g_pipe\[1\]\.}]
place $table_0 $x0 $y0 MYR90
place $table_1 [expr {$x1 - [turned_width $table_1]}] $y0 R270

# History banks, upper row flush north with pins south, lower row pins north.
# The lower row is set from where the upper row landed, so that the channel
# keeps its width after the pins are put on tracks.
set bank_0 [find_macro {^u_copy\.u_hist_0\.}]
set bank_w [turned_width $bank_0]
set bank_h [turned_height $bank_0]
set bank_step [expr {$bank_w + 2 * $halo}]
set upper_y [expr {$y1 - $bank_h}]
foreach {bank x orient} [list \
    0 $x0 R90 \
    1 [expr {$x0 + $bank_step}] R90 \
    4 [expr {$x1 - $bank_w - $bank_step}] MXR90 \
    5 [expr {$x1 - $bank_w}] MXR90] {
  place [find_macro ^u_copy\\.u_hist_$bank\\.] $x $upper_y $orient
}

set upper_bottom [expr {[tcl::mathfunc::min {*}[lmap bank {0 1 4 5} {
  [[find_macro ^u_copy\\.u_hist_$bank\\.] getBBox] yMin
}]] / double($dbu)}]
set lower_y [expr {$upper_bottom - $bank_channel - $bank_h}]
if {$lower_y - $halo < $y0 + [turned_height $table_0] + $halo} {
  error "a core of $core_height um is too low for the table RAMs and two bank rows"
}
foreach {bank x orient} [list \
    2 $x0 MYR90 \
    3 [expr {$x0 + $bank_step}] MYR90 \
    6 [expr {$x1 - $bank_w - $bank_step}] R270 \
    7 [expr {$x1 - $bank_w}] R270] {
  place [find_macro ^u_copy\\.u_hist_$bank\\.] $x $lower_y $orient
}

# Staging RAMs south centre, pins north
set stage_0 [find_macro {^u_stage_0\.}]
set stage_1 [find_macro {^u_stage_1\.}]
set centre [expr {($x0 + $x1) / 2}]
set stage_w [turned_width $stage_0]
if {$centre - $stage_gap / 2 - $stage_w - $halo < $x0 + [turned_width $table_0] + $halo} {
  error "a core of $core_width um is too narrow for the table and staging RAMs"
}
place $stage_0 [expr {$centre - $stage_gap / 2 - $stage_w}] [expr {$y0 + $stage_inset}] R270
place $stage_1 [expr {$centre + $stage_gap / 2}] [expr {$y0 + $stage_inset}] R270

# PINS
# Stream pins take the middle third of their edge, less the stretch that a
# corner macro covers.
proc middle_third {left right} {
  global die_width
  list [expr {max($die_width / 3.0, $left)}] [expr {min(2.0 * $die_width / 3.0, $right)}]
}

set die_centre [expr {$die_width / 2}]
lassign [middle_third [expr {[microns [[$table_0 getBBox] xMax]] + $halo}] \
                      [expr {[microns [[$table_1 getBBox] xMin]] - $halo}]] south_lo south_hi
lassign [middle_third [expr {[microns [[[find_macro {^u_copy\.u_hist_1\.}] getBBox] xMax]] + $halo}] \
                      [expr {[microns [[[find_macro {^u_copy\.u_hist_4\.}] getBBox] xMin]] - $halo}]] north_lo north_hi

set_io_pin_constraint -pin_names {fabric_clk fabric_rst_n} \
  -region bottom:[expr {$die_centre - 1}]-[expr {$die_centre + 1}]
set_io_pin_constraint -pin_names [get_ports {s_axis_*}] -region bottom:$south_lo-$south_hi
set_io_pin_constraint -pin_names {core_clk core_rst_n} \
  -region top:[expr {$die_centre - 1}]-[expr {$die_centre + 1}]
set_io_pin_constraint -pin_names [get_ports {m_axis_*}] -region top:$north_lo-$north_hi
set_io_pin_constraint -pin_names [get_ports {test_mode scan_en scan_in*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {scan_out*}] -region right:*
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v

# TAPS AND KEEP-OUTS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# SPARES
# The spare groups that placement will add count in the starting
# utilization: one group for each free grid cell, a core_clk flop in each
# and fabric_clk flops in proportion to the clock's registers, at least
# spare_fabric_least, and the reserve groups of the copy engine.
set registers {core_clk 0 fabric_clk 0}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$inst findITerm D] ne "NULL"} {
    dict incr registers [clock_source [$clock_pin getNet]]
  }
}
set groups [llength [spare_sites]]
set fabric_flops [expr {max($spare_fabric_least, int(ceil(double($groups) * [dict get $registers fabric_clk] / [dict get $registers core_clk])))}]
set flop_master [$db findMaster $spare_flop]
set spare_area [expr {($groups + $fabric_flops) * [microns [$flop_master getWidth]] * [microns [$flop_master getHeight]]}]
foreach {cell number} [spare_group] {
  set master [$db findMaster $cell]
  set spare_area [expr {$spare_area + $groups * $number * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set spare_area [expr {$spare_area + $spare_reserve_contexts * [microns [$flop_master getWidth]] * [microns [$flop_master getHeight]]}]
dict for {part gates} $spare_reserve_parts {
  foreach {cell number} [spare_group $gates] {
    set master [$db findMaster $cell]
    set spare_area [expr {$spare_area + $spare_reserve_contexts * $number * [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set starting_utilization [expr {($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]
puts [format "spares: %d groups, %d reserve parts and %d fabric_clk flops, %.1f um2; starting utilization %.4f with them" \
  $groups [expr {$spare_reserve_contexts * [dict size $spare_reserve_parts]}] $fabric_flops $spare_area $starting_utilization]

# OUTLINE REPORT
# On request the script stops here, after printing the sign-off figures that
# follow from the outline and holding the sign-off configuration to them.
proc feed_columns {left right} {
  global m9_strap
  lassign $m9_strap width spacing pitch offset
  set columns {}
  foreach {net first} [list VDD [expr {$left + $offset + $width + $spacing}] VSS [expr {$left + $offset + $pitch}]] {
    dict set columns $net {}
    for {set x $first} {$x + $width / 2 <= $right} {set x [expr {$x + 2 * $pitch}]} {
      dict lappend columns $net [format %.2f $x]
    }
  }
  return $columns
}

proc config_points {text net} {
  set start [string first "sources.$net = \[" $text]
  set block [string range $text $start [string first "\n\]" $text $start]]
  lmap {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $block] { list [format %.2f $x] [format %.1f $y] }
}

proc config_goal {file figure} {
  set in [open $file]
  set text [read $in]
  close $in
  if {![regexp "figure = \"$figure\"\\s+max = (\[0-9.\]+)" $text -> value]} {
    return ""
  }
  return $value
}

if {[info exists ::env(OUTLINE_REPORT)]} {
  set faults {}
  if {$starting_utilization > $utilization_limit} {
    lappend faults [format "the netlist needs a starting utilization of %.4f in the frozen core, over %.3f" \
      $starting_utilization $utilization_limit]
  }

  set config signoff/bokaro.toml
  set in [open $config]
  set text [read $in]
  close $in
  set core_area [expr {$core_width * $core_height}]
  set die_area [expr {$die_width * $die_height}]

  # Core area goal, rounded up to whole 100 um2
  set goal [config_goal $config core_area_um2]
  puts [format "core area %.1f um2, goal in %s: %s" $core_area $config $goal]
  if {$goal eq "" || $goal < $core_area || $goal >= $core_area + 100} {
    lappend faults "core_area_um2 goal '$goal' does not round up the core area"
  }
  set die_limit [config_goal signoff/bokaro.limits.toml die_area_um2]
  puts [format "die area %.1f um2, limit %s" $die_area $die_limit]
  if {$die_limit eq "" || $die_area > $die_limit} {
    lappend faults "die area over the limit '$die_limit'"
  }
  # A derived outline matters only when the outline is frozen again.
  set derived_die_area [expr {($derived_width + 2 * $core_margin) * ($derived_height + 2 * $core_margin)}]
  if {$die_limit ne "" && $derived_die_area > $die_limit} {
    puts [format "note: an outline derived from this netlist would have a die of %.1f um2, over the limit" $derived_die_area]
  }

  # Feed points on every other M9 strap of each net. Their heights are kept
  # from the configuration and must lie inside the core.
  set y0 $core_margin
  set y1 [expr {$core_margin + $core_height}]
  set columns [feed_columns $core_margin [expr {$core_margin + $core_width}]]
  set rows {}
  foreach net {VDD VSS} {
    set points [config_points $text $net]
    set xs [lsort -real -unique [lmap point $points { lindex $point 0 }]]
    set ys [lsort -real -unique [lmap point $points { lindex $point 1 }]]
    if {$xs ne [lsort -real [dict get $columns $net]] || [llength $points] != [llength $xs] * [llength $ys]} {
      lappend faults "$net feed points are not on every other M9 strap of the frozen core"
    }
    foreach y $ys {
      if {$y <= $y0 || $y >= $y1} {
        lappend faults "$net feed row at $y um lies outside the core"
      }
    }
    if {$rows ne "" && $ys ne $rows} {
      lappend faults "VDD and VSS feed rows differ"
    }
    set rows $ys
  }

  puts "\nsettings for the outline derived from this netlist:"
  puts [format "set core_width %.3f\nset core_height %.3f" $derived_width $derived_height]
  puts [format "\nsign-off configuration for it (core_area_um2 max %d):" \
    [expr {int(ceil($derived_width * $derived_height / 100.0) * 100)}]]
  set columns [feed_columns $core_margin [expr {$core_margin + $derived_width}]]
  foreach net {VDD VSS} {
    puts "sources.$net = \["
    foreach y $rows {
      puts "  [join [lmap x [dict get $columns $net] { format {["M9", %s, %s]} $x $y }] {, }],"
    }
    puts "\]"
  }

  if {[llength $faults]} {
    puts "\nFAIL outline: [join $faults {; }]"
    exit 1
  }
  puts "\nPASS outline"
  exit
}

# The outline is frozen, so a netlist that has outgrown it stops here instead
# of getting a larger core.
if {$starting_utilization > $utilization_limit} {
  error [format "the netlist does not fit the frozen core: it needs a starting utilization of %.4f\
 in the core of %.3f x %.3f um, over %.3f (it would need %.1f um2 of core at %.2f).\
 Derive the outline again from this netlist." $starting_utilization $core_width $core_height \
    $utilization_limit $core_needed $utilization]
}

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACRO PIN ACCESS
pin_access

save_stage 2_1_floorplan
