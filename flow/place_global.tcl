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
# Groups of spare gates, buffers and flops on a regular grid over the core.
# They are placed legally and fixed after global placement, so detailed
# placement moves the logic around them and no later stage moves them. Inputs
# are tied low through each group's own tie cells, and gates and ties are kept
# from repair. The flops stay free so that the clock tree and the scan chains
# take them in.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set sites [spare_sites]
set rows [row_levels]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set group_width [expr {[spare_group_width] + round($spare_margin * $dbu)}]
set group_height [expr {$spare_rows_per_group * $row_height}]

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Registers by clock
set registers {core_clk {} fabric_clk {}}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm D] eq "NULL"} {
    continue
  }
  set clock [clock_source [$clock_pin getNet]]
  if {![dict exists $registers $clock]} {
    error "[$inst getName] is clocked from '$clock'"
  }
  dict lappend registers $clock [centre_of $inst]
}

# Group centres, and the groups that take a fabric_clk flop, as many as the
# clocks' register counts give but at least spare_fabric_least. The first is the group nearest to the most
# fabric_clk registers, and each next one the group nearest to the register
# that lies farthest from those chosen.
set centres [lmap site $sites {
  lassign $site x r
  list [expr {$x + $group_width / 2}] [expr {[lindex $rows $r 0] + $group_height / 2}]
}]
proc nearest {place centres} {
  lassign $place px py
  set best -1
  set best_distance 0
  set k 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {abs($px - $cx) + abs($py - $cy)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $k
      set best_distance $distance
    }
    incr k
  }
  list $best $best_distance
}
set groups [llength $sites]
set core_count [llength [dict get $registers core_clk]]
set fabric_count [llength [dict get $registers fabric_clk]]
set fabric_flops [expr {max($spare_fabric_least, int(ceil(double($groups) * $fabric_count / $core_count)))}]
set votes {}
foreach place [dict get $registers fabric_clk] {
  dict incr votes [lindex [nearest $place $centres] 0]
}
set fabric_groups [list [lindex [lsort -integer -decreasing -index 1 [lsort -integer -index 0 \
  [lmap {k n} $votes { list $k $n }]]] 0 0]]
while {[llength $fabric_groups] < $fabric_flops} {
  set chosen [lmap k $fabric_groups { lindex $centres $k }]
  set far ""
  set far_distance -1
  foreach place [dict get $registers fabric_clk] {
    set distance [lindex [nearest $place $chosen] 1]
    if {$distance > $far_distance} {
      set far $place
      set far_distance $distance
    }
  }
  set order {}
  set k 0
  foreach centre $centres {
    if {$k ni $fabric_groups} {
      lassign $centre cx cy
      lassign $far px py
      lappend order [list $k [expr {abs($px - $cx) + abs($py - $cy)}]]
    }
    incr k
  }
  lappend fabric_groups [lindex [lsort -integer -index 1 $order] 0 0]
}

# Fixed cells (taps) that a group's rows may straddle
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set clock_nets [dict create core_clk [$block findNet core_clk] fabric_clk [$block findNet fabric_clk]]
set scan_en [$block findNet scan_en]
set spare_count 0
set spare_area 0
set index 0
foreach site $sites {
  lassign $site x r
  set prefix [format spare_%02d $index]
  set cells {}
  foreach {cell number} [spare_group] {
    for {set k 0} {$k < $number} {incr k} {
      lappend cells [list $cell [lindex [split $cell _] 0]_$k]
    }
  }
  lappend cells [list $spare_flop SDFHx1_core]
  if {$index in $fabric_groups} {
    lappend cells [list $spare_flop SDFHx1_fabric]
  }
  set cells [lsort -integer -decreasing -index 2 [lmap entry $cells {
    list {*}$entry [[$db findMaster [lindex $entry 0]] getWidth]
  }]]

  # Each cell goes to the least filled of the group's rows, past any tap
  set fill [lrepeat $spare_rows_per_group $x]
  set ties {}
  set inputs {}
  set flops {}
  set gates {}
  foreach entry $cells {
    lassign $entry cell label width
    set row 0
    for {set k 1} {$k < $spare_rows_per_group} {incr k} {
      if {[lindex $fill $k] < [lindex $fill $row]} {
        set row $k
      }
    }
    lassign [lindex $rows [expr {$r + $row}]] y orient
    set left [lindex $fill $row]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span [expr {[dict exists $fixed $y] ? [dict get $fixed $y] : {}}] {
        lassign $span x0 x1
        if {$left < $x1 && $left + $width > $x0} {
          set left [expr {$x1 + ($site_width - ($x1 - $x) % $site_width) % $site_width}]
          set moved 1
        }
      }
    }
    if {$left + $width > $x + $group_width} {
      error "spare group $prefix does not fit its rows at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
    }
    lset fill $row [expr {$left + $width}]
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_$label]
    $inst setOrient $orient
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    incr spare_count
    incr spare_area [expr {$width * $row_height}]
    if {$cell eq $spare_tie} {
      lappend ties $inst
    } elseif {$cell eq $spare_flop} {
      lappend flops $inst
    } else {
      lappend gates $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }

  # Ties, each with at most spare_tie_fanout inputs
  foreach flop $flops {
    set clock [expr {[string match *_fabric [$flop getName]] ? "fabric_clk" : "core_clk"}]
    [$flop findITerm CLK] connect [dict get $clock_nets $clock]
    [$flop findITerm SE] connect $scan_en
    lappend inputs [$flop findITerm D]
  }
  set k 0
  foreach tie $ties {
    set net [odb::dbNet_create $block ${prefix}_tie_lo_$k]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs [expr {$k * $spare_tie_fanout}] [expr {($k + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr k
  }
  if {[llength $inputs] > $k * $spare_tie_fanout} {
    error "spare group $prefix has more inputs than its ties take"
  }
  foreach inst $gates {
    $inst setDoNotTouch 1
  }
  incr index
}

# Reach: every register has a spare flop of its own clock, and a group of
# spare gates and buffers, within spare_reach
set flop_centres {core_clk {} fabric_clk {}}
set k 0
foreach centre $centres {
  dict lappend flop_centres core_clk $centre
  if {$k in $fabric_groups} {
    dict lappend flop_centres fabric_clk $centre
  }
  incr k
}
foreach clock {core_clk fabric_clk} {
  set worst 0
  set worst_change 0
  foreach place [dict get $registers $clock] {
    lassign $place px py
    set distances [lsort -integer [lmap centre [dict get $flop_centres $clock] {
      lassign $centre cx cy
      expr {abs($px - $cx) + abs($py - $cy)}
    }]]
    set worst [expr {max($worst, [lindex $distances 0])}]
    set worst_change [expr {max($worst_change, [lindex $distances $spare_fabric_least-1])}]
  }
  set worst [expr {$worst / double($dbu)}]
  puts [format "spares: %s registers %d, spare flops %d, farthest register %.1f um from one, %.1f um from %d" \
    $clock [llength [dict get $registers $clock]] [llength [dict get $flop_centres $clock]] $worst \
    [expr {$worst_change / double($dbu)}] $spare_fabric_least]
  if {$worst > $spare_reach} {
    error [format "a %s register lies %.1f um from the nearest spare flop of its clock, over %.1f um" \
      $clock $worst $spare_reach]
  }
}
puts [format "spares: %d groups, %d cells, %.1f um2" $groups $spare_count \
  [expr {$spare_area / double($dbu) / $dbu}]]

save_stage 3_1_place_global
