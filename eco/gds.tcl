source flow/settings.tcl

# The ECO layout is merged with the same cell layouts and views as the base.
set results $::env(ECO_RESULTS)
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "6_eco"}]
set lefs [concat [list $tech_lef] $cell_lefs [lmap lef $macro_lefs { file normalize $lef }]]
exec klayout -zz -r flow/gds.py \
  -rd def_file=$results/$stage.def \
  -rd lyt=$platform/KLayout/asap7.lyt \
  -rd lefs=[join $lefs] \
  -rd cell_gds=[join $cell_gds] \
  -rd allow_empty=$gds_allow_empty \
  -rd out=$results/$stage.gds >@ stdout 2>@ stderr
