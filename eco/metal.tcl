set eco_stage 6_metal
source eco/common.tcl

# Every instance with its place and master, to show at the end that the
# change moved, resized, added and removed none
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# SPARE ASSIGNMENT
# New registers take core_clk spare flops, which the clock tree and the scan
# chains already hold, and every gate of the patch takes a spare of its
# function. A first choice takes, for each cell, the free spare nearest to the
# mean place of what it meets. Each cell then moves in turn to the free spare
# of its function that gives its nets the shortest total half-perimeter,
# counting the pins of the base that stay and the places of the other new
# cells, until a pass improves nothing.
foreach net $tie_nets {
  $net setDoNotTouch 0
}
set kind {}
foreach name $registers {
  dict set kind $name SDFH
}
dict for {name master} $cells {
  dict set kind $name [cell_class $master]
}
set demand {}
dict for {name class} $kind {
  dict incr demand $class
}
dict for {class count} $demand {
  set free [expr {[dict exists $spares $class] ? [llength [dict get $spares $class]] : 0}]
  puts "spares of $class: $count needed, $free free"
  if {$free < $count} {
    error "the patch needs $count spares of $class and the base has $free"
  }
}

# Nets of each new cell, and the box of each net's pins that stay in place
set cell_nets {}
set movers {}
set boxes {}
foreach connection $connections {
  lassign $connection name pin net_name
  if {$pin eq "CLK" || ![dict exists $kind $name]} {
    continue
  }
  if {[lsearch -exact $registers $name] >= 0 && $pin ni {D QN}} {
    continue
  }
  dict lappend cell_nets $name $net_name
  dict lappend movers $net_name $name
}
proc grow {box x y} {
  if {$box eq ""} {
    return [list $x $y $x $y]
  }
  lassign $box x0 y0 x1 y1
  list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]
}
set register_outputs {}
foreach connection $connections {
  lassign $connection name pin net_name
  if {[lsearch -exact $registers $name] >= 0 && $pin eq "QN"} {
    dict set register_outputs $net_name 1
  }
}
dict for {net_name names} $movers {
  set box ""
  if {[dict exists $nets $net_name] && ![dict exists $register_outputs $net_name]} {
    foreach iterm [[dict get $nets $net_name] getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set box [grow $box $x $y]
    }
  }
  foreach other [dict get $members $net_name] {
    if {![dict exists $kind $other] && [dict exists $instances $other]} {
      lassign [[dict get $instances $other] getLocation] x y
      set box [grow $box $x $y]
    }
  }
  dict set boxes $net_name $box
}
foreach name [dict keys $kind] {
  dict set cell_nets $name [lsort -unique [dict get $cell_nets $name]]
}
dict for {net_name names} $movers {
  dict set movers $net_name [lsort -unique $names]
}

# Base nets that the patch reads with little setup slack on the routed base
# (the base's slack file) weigh more from the first choice on, since a
# spare's wire on them slows base paths that the estimates see only in part.
set base_weights {}
set in [open $::env(ECO_SLACK)]
while {[gets $in line] >= 0} {
  lassign $line net_name slack
  set net_name [string map {\\ {}} $net_name]
  if {[dict exists $movers $net_name] && ![string match eco_net_* $net_name] && $slack < 200.0} {
    dict set base_weights $net_name [expr {1.0 + (200.0 - $slack) / 50.0}]
  }
}
close $in
puts "base nets read with under 200 ps of slack: [dict size $base_weights]"
# The wires that the patch names late weigh at least as it says.
dict for {net_name weight} $late_weights {
  if {[dict exists $movers $net_name]} {
    set before [expr {[dict exists $base_weights $net_name] ? [dict get $base_weights $net_name] : 1.0}]
    dict set base_weights $net_name [expr {max($before, $weight)}]
  }
}
puts "late nets weighted: [dict size $late_weights]"
set weights $base_weights
proc net_length {net_name moving where} {
  global boxes movers place weights
  set box [dict get $boxes $net_name]
  foreach other [dict get $movers $net_name] {
    lassign [expr {$other eq $moving ? $where : [dict get $place $other]}] x y
    set box [grow $box $x $y]
  }
  if {$box eq ""} {
    return 0
  }
  lassign $box x0 y0 x1 y1
  set weight [expr {[dict exists $weights $net_name] ? [dict get $weights $net_name] : 1.0}]
  expr {$weight * ($x1 - $x0 + $y1 - $y0)}
}

proc cell_length {name where} {
  global cell_nets
  set total 0.0
  foreach net_name [dict get $cell_nets $name] {
    set total [expr {$total + [net_length $net_name $name $where]}]
  }
  return $total
}

set targets [find_targets [dict keys $kind] {}]
set choice {}
set place {}
foreach name [lsort -command {apply {{a b} {
  upvar #0 spares spares kind kind
  set na [llength [dict get $spares [dict get $kind $a]]]
  set nb [llength [dict get $spares [dict get $kind $b]]]
  expr {$na == $nb ? [string compare $a $b] : $na - $nb}
}}} [dict keys $kind]] {
  set spare [take_spare [dict get $kind $name] [dict get $targets $name] 1e12]
  dict set choice $name $spare
  dict set place $name [$spare getLocation]
}
set start_length 0.0
foreach net_name [dict keys $movers] {
  set start_length [expr {$start_length + [net_length $net_name "" {}]}]
}
proc improve {label} {
  global kind choice place spares
  for {set pass 0} {$pass < 8} {incr pass} {
    set moves {}
    foreach name [lsort [dict keys $kind]] {
      set class [dict get $kind $name]
      if {$class eq "SDFH" && $label ne "wire"} {
        continue
      }
      set best [dict get $choice $name]
      set best_length [cell_length $name [dict get $place $name]]
      foreach spare [dict get $spares $class] {
        set length [cell_length $name [$spare getLocation]]
        if {$length < $best_length} {
          set best $spare
          set best_length $length
        }
      }
      if {$best ne [dict get $choice $name]} {
        dict set spares $class [concat [lsearch -all -inline -not -exact [dict get $spares $class] $best] \
          [list [dict get $choice $name]]]
        lappend moves $name [dict get $choice $name] $best
        dict set choice $name $best
        dict set place $name [$best getLocation]
      }
    }
    puts "$label pass $pass: [expr {[llength $moves] / 3}] cells moved"
    if {[llength $moves] == 0} {
      break
    }
    uplevel #0 [list lappend moved_cells {*}$moves]
  }
}
set moved_cells {}
improve wire
set end_length 0.0
foreach net_name [dict keys $movers] {
  set end_length [expr {$end_length + [net_length $net_name "" {}]}]
}
puts [format "half-perimeter of the patch's nets: %.1f um at the first choice, %.1f um after" \
  [expr {$start_length / double($dbu)}] [expr {$end_length / double($dbu)}]]

# The registers' spare flops are renamed, and the output net of each, which
# carries its chain, now feeds the new logic too.
set taken {}
foreach name $registers {
  set spare [dict get $choice $name]
  lappend taken "[$spare getName] $name"
  take_register $name $spare
}
dict for {name master} $cells {
  set spare [dict get $choice $name]
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
  dict set instances $name $spare
}

# CONNECTIONS
connect_edits
# TIMING-DRIVEN PLACES
# With parasitics estimated from the places, each net of the patch whose
# driver keeps less than 100 ps of setup slack, or sees more than 250 ps of
# slew, is weighted up, and the gates move again by the weighted wire
# length, for three rounds. The margins stand for what routing and the
# extraction add to the estimates. A move hands every connection of a gate
# from one spare to another of the same cell and ties the inputs of the
# first spare again.
proc hand_over {from to} {
  global touched
  $to setDoNotTouch 0
  set tie ""
  foreach iterm [$to getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set tie [$iterm getNet]
      $iterm disconnect
    }
  }
  foreach iterm [$from getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$to findITerm $pin] connect $net
    if {[$iterm isInputSignal]} {
      $iterm connect $tie
    }
    dict set touched [$net getName] $net
  }
  dict set touched [$tie getName] $tie
}

set slack_margin 100.0
set slew_margin 250.0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set weights {}
  set worst 0.0
  set short 0
  set slow 0
  foreach net_name [dict keys $movers] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set pin [get_pins [string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
    set slack [get_property $pin slack_max]
    set slew [get_property $pin slew_max]
    set weight 1.0
    if {$slack < $slack_margin} {
      set weight [expr {1.0 + ($slack_margin - $slack) / 25.0}]
      set worst [expr {min($worst, $slack)}]
      incr short
    }
    if {$slew > $slew_margin} {
      set weight [expr {max($weight, 1.0 + ($slew - $slew_margin) / 10.0)}]
      incr slow
    }
    if {[dict exists $base_weights $net_name]} {
      set weight [expr {max($weight, [dict get $base_weights $net_name])}]
    }
    if {$weight > 1.0} {
      dict set weights $net_name $weight
    }
  }
  puts [format "timing round %d: %d of the patch's nets under %.0f ps of slack, the worst %.1f ps; %d over %.0f ps of slew" \
    $round $short $slack_margin $worst $slow $slew_margin]
  set moved_cells {}
  improve "timing round $round"
  foreach {name from to} $moved_cells {
    hand_over $from $to
    dict set instances $name $to
  }
  set chosen_spares [dict create {*}[concat {*}[lmap spare [dict values $choice] { list $spare 1 }]]]
  foreach {name from to} $moved_cells {
    if {![dict exists $chosen_spares $from]} {
      $from setDoNotTouch 1
    }
  }
}

set distance 0
dict for {name master} $cells {
  set spare [dict get $choice $name]
  lassign [dict get $targets $name] tx ty
  lassign [$spare getLocation] x y
  set distance [expr {max($distance, abs($x - $tx) + abs($y - $ty))}]
  lappend taken "[$spare getName] $name"
}
puts [format "spares taken: %d flops and %d gates, the farthest %.1f um from the mean place of its pins" \
  [llength $registers] [dict size $cells] [expr {$distance / double($dbu)}]]

# BUFFERS
# A new cell whose loads spread over more than 25 um drives them through a
# free spare BUFx4, the one nearest to the cell, so that the cell's own drive
# sees a short wire only.
set buffer_span [expr {round(25.0 * $dbu)}]
set buffers 0
foreach name [concat $registers [lsort [dict keys $cells]]] {
  set inst [dict get $instances $name]
  set output [$inst findITerm [expr {[lsearch -exact $registers $name] >= 0 ? "QN" : "Y"}]]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set box ""
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lassign [[$iterm getInst] getLocation] x y
      set box [grow $box $x $y]
    }
  }
  if {$box eq ""} {
    continue
  }
  lassign $box x0 y0 x1 y1
  if {$x1 - $x0 + $y1 - $y0 <= $buffer_span} {
    continue
  }
  set buffer [take_spare BUF [$inst getLocation] 1e12]
  if {$buffer eq ""} {
    puts "no spare buffer left for $name"
    break
  }
  $buffer setDoNotTouch 0
  [$buffer findITerm A] disconnect
  set inner [odb::dbNet_create $block [$net getName]_drive]
  $output disconnect
  $output connect $inner
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  $buffer setDoNotTouch 1
  dict set touched [$inner getName] $inner
  dict set touched [$net getName] $net
  lappend taken "[$buffer getName] buffer after $name"
  incr buffers
}

puts "spare buffers taken: $buffers"

# TAPS
# A base net that a spare gate reads from far away carries the whole wire on
# its base driver, which slows the base paths through that driver and its
# slew. Where the spare readers lie more than 25 um from the driver and the
# driver's estimated slew or slack shows it, the readers move to a net of
# their own:
# - A weak inverter or buffer of the base (a drive below x1) whose input
#   comes from a flop, or off the critical paths from a cell of x2 or more,
#   is copied by a spare of its function beside the readers, so that the
#   stronger cell drives the long wire.
# - Otherwise a free spare BUFx4 on the way drives them: the one nearest to
#   the driver among those within 70% of the readers' distance from it that
#   add at most 60% to the wire.
proc weak_drive {master} {
  regexp {x(p[0-9]+|[0-9]+)f?_ASAP7} $master -> drive
  return [string match p* $drive]
}

proc flop {master} {
  return [regexp {^(SDF|DFF)} $master]
}

proc strong_drive {master} {
  regexp {x(p[0-9]+|[0-9]+)f?_ASAP7} $master -> drive
  return [expr {![string match p* $drive] && $drive >= 2}]
}

proc branch_readers {net_name cell input_net label} {
  global block tap_readers touched taken
  $cell setDoNotTouch 0
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
  set branch [odb::dbNet_create $block ${net_name}_tap]
  foreach iterm [dict get $tap_readers $net_name] {
    $iterm disconnect
    $iterm connect $branch
  }
  [$cell findITerm A] connect $input_net
  [$cell findITerm Y] connect $branch
  $cell setDoNotTouch 1
  dict set touched [$branch getName] $branch
  dict set touched $net_name [$block findNet $net_name]
  dict set touched [$input_net getName] $input_net
  lappend taken "[$cell getName] $label $net_name"
}

estimate_parasitics -placement
set new_cells {}
dict for {name master} $cells {
  dict set new_cells [[dict get $instances $name] getName] 1
}
foreach name $registers {
  dict set new_cells [[dict get $instances $name] getName] 1
}
set tap_readers {}
dict for {name master} $cells {
  foreach iterm [[dict get $instances $name] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match spare_*_tie_lo_* [$net getName]]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || [dict exists $new_cells [[$driver getInst] getName]]} {
      continue
    }
    dict lappend tap_readers [$net getName] $iterm
  }
}
set taps 0
set copies 0
foreach net_name [lsort [dict keys $tap_readers]] {
  set net [$block findNet $net_name]
  set driver [driver_of $net]
  set driver_inst [$driver getInst]
  lassign [$driver_inst getLocation] dx dy
  set reach 0
  set sum_x 0
  set sum_y 0
  foreach iterm [dict get $tap_readers $net_name] {
    lassign [[$iterm getInst] getLocation] x y
    set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
    incr sum_x $x
    incr sum_y $y
  }
  if {$reach <= $buffer_span} {
    continue
  }
  set pin [get_pins [string map {\\ {}} "[$driver_inst getName]/[[$driver getMTerm] getName]"]]
  set slew [get_property $pin slew_max]
  set slack [get_property $pin slack_max]
  if {$slew <= 120.0 && $slack >= 150.0} {
    continue
  }
  set note [format "tap on %s: %.1f um, slew %.1f ps, slack %.1f ps at its driver" \
    $net_name [expr {$reach / double($dbu)}] $slew $slack]

  # copy of a weak inverter or buffer
  set master [[$driver_inst getMaster] getName]
  set class [cell_class $master]
  set input [$driver_inst findITerm A]
  if {$class in {INV BUF} && [weak_drive $master] && $input ne "NULL" && [$input getNet] ne "NULL"} {
    set source [driver_of [$input getNet]]
    set source_master [expr {$source eq "" ? "" : [[[$source getInst] getMaster] getName]}]
    if {$source ne "" && ([flop $source_master] || ($slack >= 100.0 && [strong_drive $source_master]))} {
      set count [llength [dict get $tap_readers $net_name]]
      set copy [take_spare $class [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] 1e12]
      if {$copy ne ""} {
        branch_readers $net_name $copy [$input getNet] "copy of [$driver_inst getName] for the tap of"
        puts "$note, copied by [$copy getName]"
        incr copies
        continue
      }
    }
  }

  # buffer on the way
  set buffer ""
  set best_distance [expr {0.7 * $reach}]
  foreach spare [dict get $spares BUF] {
    lassign [$spare getLocation] bx by
    set near [expr {abs($bx - $dx) + abs($by - $dy)}]
    set far 0
    foreach iterm [dict get $tap_readers $net_name] {
      lassign [[$iterm getInst] getLocation] x y
      set far [expr {max($far, abs($x - $bx) + abs($y - $by))}]
    }
    if {$near <= $best_distance && $near + $far <= 1.6 * $reach} {
      set buffer $spare
      set best_distance $near
    }
  }
  if {$buffer eq ""} {
    puts "$note, no spare buffer on the way"
    continue
  }
  dict set spares BUF [lsearch -all -inline -not -exact [dict get $spares BUF] $buffer]
  branch_readers $net_name $buffer $net "buffer on the tap of"
  puts "$note, buffered by [$buffer getName]"
  incr taps
}
puts "spare buffers taken on taps: $taps; weak drivers copied: $copies"

foreach net $tie_nets {
  $net setDoNotTouch 1
}
dict for {name master} $cells {
  [dict get $choice $name] setDoNotTouch 1
}

# UNCHANGED CELLS
set moved 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  lassign [dict get $start_cells $name] location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr changed
  }
}
set count [llength [$block getInsts]]
puts "instances: $count, at the start [dict size $start_cells]; moved $moved, resized $changed"
if {$moved || $changed || $count != [dict size $start_cells]} {
  error "the metal-only change moved, resized, added or removed an instance"
}

# ROUTING
# Only the nets whose pins changed are routed again.
route_touched

set out [open $results/6_metal_spares.txt w]
puts $out [join $taken \n]
close $out
write_results "after the metal-only change"
