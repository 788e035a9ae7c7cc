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
