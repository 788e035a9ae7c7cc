source flow/settings.tcl
source flow/common.tcl

set mode $::env(VIEW_MODE)
set name $::env(VIEW_NAME)
set views $::env(VIEW_DIR)

read_libraries
read_db $::env(VIEW_DB)

# CONSTRAINTS OF ONE MODE
# Read behind the tree, so that the port budgets are written against a
# register clock pin at the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc $views/${name}_$mode.sdc

# ABSTRACT AND NETLIST
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  write_verilog $views/$name.v
}
