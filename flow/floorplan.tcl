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

# CORE SIZE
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

# Height in whole rows, width in steps of 0.432 um, which hold a whole number
# of sites and of M5 tracks.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_h [snap [expr {sqrt($core_area / $aspect)}] 0.27]
set core_w [snap [expr {$core_area / $core_h}] 0.432]
set die_w [expr {$core_w + 2 * $core_margin}]
set die_h [expr {$core_h + 2 * $core_margin}]
puts [format "cell area %.1f um2, macro area %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_w $core_h]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]
source $platform/openRoad/make_tracks.tcl

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$core_margin + $core_w}]
set y1 [expr {$core_margin + $core_h}]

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
  error "a core of $core_h um is too low for the table RAMs and two bank rows"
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
  error "a core of $core_w um is too narrow for the table and staging RAMs"
}
place $stage_0 [expr {$centre - $stage_gap / 2 - $stage_w}] [expr {$y0 + $stage_inset}] R270
place $stage_1 [expr {$centre + $stage_gap / 2}] [expr {$y0 + $stage_inset}] R270

# PINS
# Stream pins take the middle third of their edge, less the stretch that a
# corner macro covers.
proc middle_third {left right} {
  global die_w
  list [expr {max($die_w / 3.0, $left)}] [expr {min(2.0 * $die_w / 3.0, $right)}]
}

set die_centre [expr {$die_w / 2}]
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

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACRO PIN ACCESS
pin_access

save_stage 2_1_floorplan
