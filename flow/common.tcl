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
