source flow/settings.tcl
set rtl $::env(RTL_FILES)
set out_dir [file dirname $netlist]

# LIBRARIES
read_lef -tech $tech_lef
read_lef -library [lindex $cell_lefs 0]
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
set_dont_use [concat $dont_use SDF*]
set_thread_count $threads

# DESIGN
read_rtl -top bokaro {*}$rtl

# REGISTERS
# Registers keep their RTL names and polarity, and constant or equal ones are
# kept too, so that the layout can be proved against the RTL register by
# register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $func_sdc

# BUILD
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.txt
write_netlist $netlist
