source flow/settings.tcl
source flow/common.tcl

open_stage 2_1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]

# SWAP
# Each plain flop is replaced, under its own name, by the scan flop of the same
# drive and threshold, whose D, CLK and QN match it. SE joins scan_en at once,
# and SI stays open until the chains are stitched by location.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flop vt]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp [join $unscanned |] $name]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $flop]_ASAP7_75t_$vt] $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept reset synchronizer flops kept"

save_stage 2_2_scan_swap
