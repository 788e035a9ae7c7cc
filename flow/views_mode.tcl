source flow/settings.tcl
source flow/common.tcl

set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)

read_libraries
read_db $results/6_final.odb

# CONSTRAINTS OF ONE MODE
# Read behind the tree, so that the port budgets are written against a
# register clock pin at the mean arrival.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $views/bokaro_$mode.sdc

# ABSTRACT AND NETLIST
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/bokaro.lef
  write_verilog $views/bokaro.v
}
