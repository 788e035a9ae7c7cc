source flow/settings.tcl
source flow/common.tcl

open_stage 2_3_pdn
read_sdc $margin_sdc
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
# Groups of spare gates, buffers and flops where the registers are, and a
# reserve group at each copy-engine context for the pending distance check.
# They are placed legally and fixed after global placement, so detailed
# placement moves the logic around them and no later stage moves them. Inputs
# are tied low through each group's own tie cells, and gates and ties are kept
# from repair. The flops stay free so that the clock tree and the scan chains
# take them in.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set grid [spare_sites]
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
set register_names {}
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
  lappend register_names [string map {\\ {}} [$inst getName]] [centre_of $inst]
}

# Centres by register density: k-means of the registers of both clocks,
# counted in 2 um bins, started from the grid's centres
set bin [expr {2 * $dbu}]
set bins {}
foreach place [concat [dict get $registers core_clk] [dict get $registers fabric_clk]] {
  lassign $place px py
  dict incr bins "[expr {$px / $bin}] [expr {$py / $bin}]"
}
set means [lmap site $grid {
  lassign $site x r
  list [expr {$x + $group_width / 2}] [expr {[lindex $rows $r 0] + $group_height / 2}]
}]
# A centre that no register is nearest to moves to the register that lies
# farthest from its own centre, so that no group stays in an empty stretch.
# The rounds stop when no centre moves by a micron.
proc nearest_mean {px py means} {
  set best 0
  set best_distance ""
  set k 0
  foreach mean $means {
    lassign $mean mx my
    set distance [expr {abs($px - $mx) + abs($py - $my)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $k
      set best_distance $distance
    }
    incr k
  }
  list $best $best_distance
}
for {set round 0} {$round < $spare_rounds} {incr round} {
  set sums [lrepeat [llength $means] {0 0 0}]
  set far ""
  set far_distance -1
  dict for {key weight} $bins {
    lassign $key bx by
    set px [expr {$bx * $bin + $bin / 2}]
    set py [expr {$by * $bin + $bin / 2}]
    lassign [nearest_mean $px $py $means] best best_distance
    if {$best_distance > $far_distance} {
      set far [list $px $py]
      set far_distance $best_distance
    }
    lassign [lindex $sums $best] sx sy sw
    lset sums $best [list [expr {$sx + $weight * $px}] [expr {$sy + $weight * $py}] [expr {$sw + $weight}]]
  }
  set moved 0
  set k 0
  foreach sum $sums {
    lassign $sum sx sy sw
    lassign [lindex $means $k] mx my
    if {$sw > 0} {
      set next [list [expr {round($sx / $sw)}] [expr {round($sy / $sw)}]]
    } else {
      set next $far
      set far_distance -1
    }
    set moved [expr {max($moved, abs([lindex $next 0] - $mx) + abs([lindex $next 1] - $my))}]
    lset means $k $next
    incr k
  }
  if {$moved < $dbu} {
    break
  }
}
puts "spares: groups placed by register density in [expr {$round + 1}] rounds"

# Reserve targets of each context: the full adder whose carry enters bit 11
# of the source-address subtraction, found back from the register of bit
# 11, the queue head's code and kind bits, and the issue state
proc register_of {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  error "no register matches $pattern"
}
proc carry_adder {register} {
  set front [list $register]
  set seen {}
  for {set depth 0} {$depth < 6} {incr depth} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
          continue
        }
        set source [$driver getInst]
        if {[dict exists $seen [$source getName]]} {
          continue
        }
        dict set seen [$source getName] 1
        if {[string match FAx1_* [[$source getMaster] getName]]} {
          return $source
        }
        if {[$source findITerm CLK] eq "NULL"} {
          lappend next $source
        }
      }
    }
    set front $next
  }
  error "no full adder within six gates of [$register getName]"
}
proc centroid_of {places} {
  set sx 0
  set sy 0
  foreach place $places {
    lassign $place px py
    incr sx $px
    incr sy $py
  }
  list [expr {$sx / [llength $places]}] [expr {$sy / [llength $places]}]
}
set reserve_targets {}
for {set context 0} {$context < $spare_reserve_contexts} {incr context} {
  set adder [carry_adder [register_of "u_copy.g_ctx\\\[$context\\\].source_address_q\\\[11\\\]*"]]
  set code {}
  set state {}
  foreach {name place} $register_names {
    if {[string match "u_copy.g_ctx\\\[$context\\\].state_q*" $name]} {
      lappend state $place
    }
    foreach index $spare_reserve_code_bits {
      if {[string match "u_copy.g_queue\\\[$context\\\].u_queue.entry_q\\\[0\\\]\\\[$index\\\]*" $name]} {
        lappend code $place
      }
    }
  }
  if {[llength $code] != [llength $spare_reserve_code_bits] || [llength $state] == 0} {
    error "copy-engine context $context has [llength $code] queue-head code bits and [llength $state] state registers"
  }
  dict set reserve_targets "$context flag" [centre_of $adder]
  dict set reserve_targets "$context code" [centroid_of $code]
  dict set reserve_targets "$context prepare" [centroid_of $state]
}

# Places: the reserve first, beside its logic, then the groups by density
set taken {}
set reserve_plans {}
dict for {key target} $reserve_targets {
  lassign $key context part
  set gates [dict get $spare_reserve_parts $part]
  set width [expr {[spare_group_width $gates] + round($spare_margin * $dbu)}]
  lassign $target tx ty
  set site [spare_site_near $tx $ty $width $taken]
  lassign $site x r
  set y [lindex $rows $r 0]
  lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $group_height}]]
  lappend reserve_plans [list $x $r $gates $width [expr {$part eq "flag"}] $context $part $target]
}
set sites {}
foreach mean $means {
  lassign $mean mx my
  set site [spare_site_near $mx $my $group_width $taken]
  lassign $site x r
  set y [lindex $rows $r 0]
  lappend taken [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
  lappend sites $site
}

# Group centres, and the groups that take a fabric_clk flop, as many as the
# clocks' register counts give but at least spare_fabric_least. The first is the group nearest to the most
# fabric_clk registers, and each next one the group nearest to the register
# that lies farthest from those chosen.
set centres [lmap site $sites {
  lassign $site x r
  list [expr {$x + $group_width / 2}] [expr {[lindex $rows $r 0] + $group_height / 2}]
}]
set reserve_centres {}
foreach plan $reserve_plans {
  lassign $plan x r gates width flop
  if {$flop} {
    lappend reserve_centres [list [expr {$x + $width / 2}] [expr {[lindex $rows $r 0] + $group_height / 2}]]
  }
}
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
set plans [concat [lmap site $sites { list {*}$site $spare_gates $group_width 1 }] $reserve_plans]
foreach plan $plans {
  lassign $plan x r gates width_of_group has_flop
  set prefix [format spare_%02d $index]
  set cells {}
  foreach {cell number} [spare_group $gates] {
    for {set k 0} {$k < $number} {incr k} {
      lappend cells [list $cell [lindex [split $cell _] 0]_$k]
    }
  }
  if {$has_flop} {
    lappend cells [list $spare_flop SDFHx1_core]
  }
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
    if {$left + $width > $x + $width_of_group} {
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
set flop_centres [list core_clk $reserve_centres fabric_clk {}]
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
foreach plan $reserve_plans {
  lassign $plan x r gates width flop context part target
  puts [format "spares: reserve of context %d for the %s at (%.1f, %.1f) um, its logic at (%.1f, %.1f) um" \
    $context $part [expr {($x + $width / 2) / double($dbu)}] [expr {([lindex $rows $r 0] + $group_height / 2) / double($dbu)}] \
    [expr {[lindex $target 0] / double($dbu)}] [expr {[lindex $target 1] / double($dbu)}]]
}

# Reach of each unit's worst register: the nearest and eighth nearest spare
# flop of its clock, and the nearest and third nearest group of gates
set group_centres [concat $centres [lmap plan $reserve_plans {
  lassign $plan x r gates width
  list [expr {$x + $width / 2}] [expr {[lindex $rows $r 0] + $group_height / 2}]
}]]
set fabric_names {}
foreach place [dict get $registers fabric_clk] {
  dict set fabric_names $place 1
}
set unit_reach {}
foreach {name place} $register_names {
  regsub -all {\[[0-9]+\]} [lindex [split $name .] 0] {} unit
  set clock [expr {[dict exists $fabric_names $place] ? "fabric_clk" : "core_clk"}]
  lassign $place px py
  set flops [lsort -integer [lmap centre [dict get $flop_centres $clock] {
    lassign $centre cx cy
    expr {abs($px - $cx) + abs($py - $cy)}
  }]]
  set near [lsort -integer [lmap centre $group_centres {
    lassign $centre cx cy
    expr {abs($px - $cx) + abs($py - $cy)}
  }]]
  set figures [list [lindex $flops 0] [lindex $flops 7] [lindex $near 0] [lindex $near 2]]
  if {[dict exists $unit_reach $unit]} {
    set figures [lmap a $figures b [dict get $unit_reach $unit] { expr {max($a, $b)} }]
  }
  dict set unit_reach $unit $figures
}
dict for {unit figures} $unit_reach {
  puts [format "spares: unit %s, worst register %.1f um from a flop of its clock, %.1f um from eight, %.1f um from a group, %.1f um from three" \
    $unit {*}[lmap value $figures { expr {$value / double($dbu)} }]]
}
puts [format "spares: %d groups and %d reserve groups, %d cells, %.1f um2" $groups [llength $reserve_plans] $spare_count \
  [expr {$spare_area / double($dbu) / $dbu}]]

save_stage 3_1_place_global
