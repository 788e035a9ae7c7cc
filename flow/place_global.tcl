source flow/settings.tcl
source flow/common.tcl

open_stage 2_3_pdn
set_thread_count $threads

# GLOBAL PLACEMENT
# Repair leaves scan_en alone here. Its tree is built by location once the
# chains are stitched.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
unset_dont_touch [get_nets scan_en]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# SPARES
# Spare gates and flops for the functional ECO are placed as a block at the
# centre of the copy-issue logic. Their inputs are tied low, and the gates
# are kept from repair. The flops stay free so that the clock tree and the scan
# chains take them in.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![regexp $spare_anchor [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
  incr count
}
if {$count == 0} {
  error "no instance matches the spare anchor $spare_anchor"
}

set db [ord::get_db]
set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_tie]
set tie_net [odb::dbNet_create $block spare_tie_lo]
[$tie findITerm L] connect $tie_net
$tie setDoNotTouch 1
set core_clk [$block findNet core_clk]
set scan_en [$block findNet scan_en]

set spares [list $tie]
foreach {cell number} $spare_cells {
  for {set i 0} {$i < $number} {incr i} {
    set spare [odb::dbInst_create $block [$db findMaster $cell] spare_[lindex [split $cell _] 0]_$i]
    if {[$spare findITerm CLK] eq "NULL"} {
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $spare setDoNotTouch 1
    } else {
      [$spare findITerm D] connect $tie_net
      [$spare findITerm CLK] connect $core_clk
      [$spare findITerm SE] connect $scan_en
    }
    lappend spares $spare
  }
}
$tie_net setDoNotTouch 1

set side [expr {int(ceil(sqrt([llength $spares])))}]
set pitch [expr {round($spare_pitch * $dbu)}]
set left [expr {$sum_x / $count - $side * $pitch / 2}]
set bottom [expr {$sum_y / $count - $side * $pitch / 2}]
set k 0
foreach spare $spares {
  $spare setLocation [expr {$left + ($k % $side) * $pitch}] [expr {$bottom + ($k / $side) * $pitch}]
  $spare setPlacementStatus PLACED
  incr k
}
puts [format "spares: %d cells around (%.1f, %.1f) um" [expr {[llength $spares] - 1}] \
  [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]

save_stage 3_1_place_global
