proc read_libraries {} {
  global tech_lef cell_lefs macro_lefs slow_libs macro_libs dont_use
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
}

# Slow and fast corners in one session, each with the macros' typical views.
proc read_corner_libraries {} {
  global tech_lef cell_lefs macro_lefs slow_libs fast_libs macro_libs
  define_corners slow fast
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
  }
}

proc read_timing {} {
  global func_sdc platform dont_use
  read_sdc $func_sdc
  source $platform/setRC.tcl
  set_dont_use $dont_use
}

proc open_stage {name} {
  global results
  read_libraries
  read_db $results/$name.odb
  read_timing
}

proc open_stage_corners {name} {
  global results
  read_corner_libraries
  read_db $results/$name.odb
  read_timing
}

# Worst slack and total negative slack of each clock, from the setup
# endpoints that the timer lists.
proc clock_summary {clock file} {
  report_checks -path_delay max -path_group $clock -group_path_count 100000 -format end -digits 1 > $file
  set in [open $file]
  set worst ""
  set total 0.0
  while {[gets $in line] >= 0} {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
  }
  close $in
  puts [format "%s: worst setup slack %.1f ps, total negative slack %.1f ps" $clock $worst $total]
}

proc corner_summary {} {
  foreach corner {slow fast} {
    foreach {delay check} {max setup min hold} {
      puts "$check at $corner:"
      report_checks -path_delay $delay -scene $corner -format slack_only -digits 1
    }
  }
}

# Options that only one layout tool has stay with its commands in tools/. A
# stage calls its hook by name, and without LAYOUT_HOOKS the flow runs plain.
proc hook {name} {
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    set file [file join $::env(LAYOUT_HOOKS) $name.tcl]
    if {[file exists $file]} {
      uplevel 1 [list source $file]
    }
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Cells added by a stage join the supplies before it is saved.
proc save_stage {name} {
  global results
  if {[[ord::get_db_block] findNet VDD] ne "NULL"} {
    connect_supplies
  }
  write_db $results/$name.odb
  write_def $results/$name.def
  write_verilog $results/$name.v
}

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

# SPARE SITES
# One group of spares for each cell of a regular grid over the core, at the
# free place nearest the cell's centre. A place is free when the group's rows
# stay clear of every macro and its halo. The result is the same at the
# floorplan and after placement, so the floorplan can count the spares.
# The cells of one group: its gates, enough ties for their inputs and the
# flops' D pins, and room for a flop of each clock.
proc spare_group {{gates ""}} {
  global spare_gates spare_flop spare_tie spare_tie_fanout
  if {$gates eq ""} {
    set gates $spare_gates
  }
  set db [ord::get_db]
  set inputs 2
  foreach {cell number} $gates {
    foreach mterm [[$db findMaster $cell] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs $number
      }
    }
  }
  set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  concat $gates [list $spare_tie $ties]
}

proc spare_group_width {{gates ""}} {
  global spare_flop spare_rows_per_group
  set db [ord::get_db]
  set width [expr {2 * [[$db findMaster $spare_flop] getWidth]}]
  foreach {cell number} [spare_group $gates] {
    incr width [expr {$number * [[$db findMaster $cell] getWidth]}]
  }
  expr {$width / $spare_rows_per_group}
}

# Row heights and orientations, once for each height, since the rows are cut
# around the macros.
proc row_levels {} {
  set levels {}
  foreach row [[ord::get_db_block] getRows] {
    dict set levels [lindex [$row getOrigin] 1] [$row getOrient]
  }
  lsort -integer -index 0 [lmap {y orient} $levels { list $y $orient }]
}

proc spare_sites {} {
  global spare_columns spare_rows spare_rows_per_group spare_margin halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rows [row_levels]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set width [expr {[spare_group_width] + round($spare_margin * $dbu)}]
  set height [expr {$spare_rows_per_group * $row_height}]
  set keep [expr {round($halo * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
        [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]]
    }
  }
  set step_x [expr {([$core xMax] - [$core xMin]) / $spare_columns}]
  set step_y [expr {([$core yMax] - [$core yMin]) / $spare_rows}]
  set stride [expr {4 * $site_width}]
  set sites {}
  for {set j 0} {$j < $spare_rows} {incr j} {
    for {set i 0} {$i < $spare_columns} {incr i} {
      set cx0 [expr {[$core xMin] + $i * $step_x}]
      set cy0 [expr {[$core yMin] + $j * $step_y}]
      set mid_x [expr {$cx0 + $step_x / 2}]
      set mid_y [expr {$cy0 + $step_y / 2}]
      set best ""
      set best_distance ""
      for {set r 0} {$r + $spare_rows_per_group <= [llength $rows]} {incr r} {
        set y [lindex $rows $r 0]
        if {$y < $cy0 || $y + $height > $cy0 + $step_y} {
          continue
        }
        for {set x [expr {$cx0 - ($cx0 - [$core xMin]) % $site_width}]} {$x + $width <= $cx0 + $step_x} {incr x $stride} {
          if {$x < [$core xMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} {
            continue
          }
          set distance [expr {abs($x + $width / 2 - $mid_x) + abs($y + $height / 2 - $mid_y)}]
          if {$best ne "" && $distance >= $best_distance} {
            continue
          }
          set clear 1
          foreach box $macros {
            lassign $box mx0 my0 mx1 my1
            if {$x < $mx1 && $x + $width > $mx0 && $y < $my1 && $y + $height > $my0} {
              set clear 0
              break
            }
          }
          if {$clear} {
            set best [list $x $r]
            set best_distance $distance
          }
        }
      }
      if {$best ne ""} {
        lappend sites $best
      }
    }
  }
  return $sites
}

# The free place nearest a point for a group of the given width, clear of
# every macro with its halo and of the places already taken, searched in a
# window that widens until one is found. Places are (x, first row) as
# spare_sites gives them.
proc spare_site_near {cx cy width taken} {
  global spare_rows_per_group halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rows [row_levels]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set height [expr {$spare_rows_per_group * $row_height}]
  set keep [expr {round($halo * $dbu)}]
  set boxes $taken
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
        [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]]
    }
  }
  set stride [expr {20 * $site_width}]
  for {set window [expr {20 * $dbu}]} {$window < 1000 * $dbu} {set window [expr {2 * $window}]} {
    set best ""
    set best_distance ""
    for {set r 0} {$r + $spare_rows_per_group <= [llength $rows]} {incr r} {
      set y [lindex $rows $r 0]
      if {abs($y + $height / 2 - $cy) > $window || $y + $height > [$core yMax]} {
        continue
      }
      set x0 [expr {max([$core xMin], $cx - $window)}]
      set x0 [expr {$x0 - ($x0 - [$core xMin]) % $site_width}]
      for {set x $x0} {$x <= $cx + $window && $x + $width <= [$core xMax]} {incr x $stride} {
        set distance [expr {abs($x + $width / 2 - $cx) + abs($y + $height / 2 - $cy)}]
        if {$best ne "" && $distance >= $best_distance} {
          continue
        }
        set clear 1
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {$x < $bx1 && $x + $width > $bx0 && $y < $by1 && $y + $height > $by0} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $x $r]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "no free place for a spare group near ([expr {$cx / double($dbu)}], [expr {$cy / double($dbu)}]) um"
}
