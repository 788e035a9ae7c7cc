source flow/settings.tcl
source flow/common.tcl

open_stage 5_2_route_detail

# FILL
# ASAP7's fillers are one and two sites wide, so decap cells take the wide
# gaps first. Fillers alone would come to some 780,000 instances.
filler_placement [concat $decap_cells $fill_cells]
check_placement -verbose

save_stage 6_final
