source flow/settings.tcl
source flow/common.tcl

set corner $::env(VIEW_CORNER)
set name $::env(VIEW_NAME)
set views $::env(VIEW_DIR)

# ONE CORNER
# Each corner is written in a session of its own. With several corners
# loaded, the fast model takes the slow clock-to-output and hides hold at
# the next level.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# CONSTRAINTS WITHOUT PORT DRIVERS
# The model would otherwise count the driving cell of the clock ports into
# every arc.
set model_sdc [file join $::env(VIEW_WORK) model_func_$corner.sdc]
set in [open $::env(VIEW_SDC)]
set out [open $model_sdc w]
while {[gets $in line] >= 0} {
  if {![string match set_driving_cell* $line]} {
    puts $out $line
  }
}
close $in
close $out
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${name}_$corner.spef
read_spef $views/${name}_$corner.spef

write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib
