source flow/settings.tcl
source flow/common.tcl

set stage $::env(LOOP_STAGE)
set spef [expr {[info exists ::env(LOOP_SPEF)] ? $::env(LOOP_SPEF) : ""}]
set paths [expr {[info exists ::env(LOOP_PATHS)] ? $::env(LOOP_PATHS) : ""}]

# DESIGN AND WIRES
read_libraries
read_db $results/$stage.odb
set_thread_count $threads
if {$spef eq ""} {
  read_timing
  estimate_parasitics -placement
} else {
  # The parasitics are read before the constraints, so that the port budgets
  # count from the tree's mean arrival on extracted wires, and again after
  # them, so that the port loads take the extracted nets as well.
  read_spef $spef
  set ::clock_tree_built 1
  read_timing
  set_propagated_clock [all_clocks]
  read_spef $spef

  # A driver with no load has no wire and no parasitics, so only loaded nets
  # count as missing.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated} $annotation]} {
    error "no parasitic annotation report"
  }
  set missing {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] loaded nets have no parasitics, first [lindex $missing 0]"
  }
}

# STAGE GROUPS
# Each group is a name, its start cells and its end cells. The picks take
# every start, because anything that reaches a grant register within the
# cycle is part of the pick.
set pipe {g_pipe*.u_pipe}
set loop_state [list $pipe.window* $pipe.count* $pipe.hold*]
set groups [list \
  read [concat $pipe.u_table.u_ram $pipe.read_* $loop_state] [list $pipe.symbol_*] \
  read_data [list $pipe.u_table.u_ram] [list $pipe.symbol_*] \
  symbol [list $pipe.symbol_*] [list $pipe.distance_*] \
  distance [list $pipe.distance_*] [list $pipe.next_*] \
  next [list $pipe.next_* $pipe.u_pick.grant_*] [concat $pipe.u_table.u_ram $pipe.read_* $pipe.parked_* $loop_state] \
  address [list $pipe.next_* $pipe.u_pick.grant_*] [list $pipe.u_table.u_ram] \
  pipe_pick {} [list $pipe.u_pick.*] \
  copy_pick {} [list u_copy.u_sched.grant_* u_copy.u_sched.last_grant_q* u_copy.u_sched.last_full_q* u_copy.u_sched.after_last_q*] \
  copy_issue [list u_copy.u_sched.grant_*] [list {u_copy.g_ctx*}] \
]

proc cells_of {patterns} {
  set found {}
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
      error "no cell matches $pattern"
    }
    lappend found {*}$cells
  }
  return $found
}

# Manhattan distance in um between two pins of the layout
proc span {from to} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach pin [list $from $to] {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lassign $points x0 y0 x1 y1
  expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}
}

# WORST PATH OF EACH GROUP
if {$paths ne ""} {
  file delete $paths
}
set failures 0
foreach {name starts ends} $groups {
  set options [list -path_delay max -to [cells_of $ends]]
  if {[llength $starts]} {
    lappend options -from [cells_of $starts]
  }
  set worst [lindex [sta::find_timing_paths {*}$options -group_path_count 1 -endpoint_path_count 1] 0]
  if {$worst eq ""} {
    puts "FAIL $name: no timed path"
    incr failures
    continue
  }
  set start [get_property $worst startpoint]
  set end [$worst pin]
  set instances {}
  foreach point [get_property $worst points] {
    set instance [get_full_name [[get_property $point pin] instance]]
    if {$instance ni $instances} {
      lappend instances $instance
    }
  }
  puts [format "LOOP %-10s %+7.1f ps %3d cells %6.1f um  %s -> %s" $name [expr {[$worst slack] * 1e12}] \
    [expr {[llength $instances] - 2}] [span $start $end] [lindex $instances 0] [get_full_name $end]]
  if {$paths ne ""} {
    set out [open $paths a]
    puts $out "== $name"
    close $out
    report_checks {*}$options -format full_clock_expanded -fields {fanout} -digits 1 >> $paths
  }
}
if {$failures > 0} {
  exit 1
}
