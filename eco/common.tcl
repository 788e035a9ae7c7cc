# OPENING
# Both revision stages open the routed base with both corners, read the edit
# list of the netlist patch and time the base on its extracted wires. The
# calling script names its stage in eco_stage.
source flow/settings.tcl
source flow/common.tcl

set ::clock_tree_built 1
read_corner_libraries
read_db $::env(ECO_BASE)
read_timing
set_thread_count $threads

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set results $::env(ECO_RESULTS)
file mkdir $results
set taken_flops {}

# BEFORE
# Worst setup slack at the registers that the copy issue and the symbol
# queues load, and of the whole design, on the extracted base.
define_process_corner -ext_model_index 0 X
proc issue_slack {label} {
  puts "$label:"
  foreach {group pattern} {
    "issue state" {u_copy.g_ctx*state_q*/D}
    "copy pick" {u_copy.u_sched.*/D}
    "queue heads" {u_copy.g_queue*entry_q*0*/D}
    "distance fault" {u_copy.g_ctx*fault_q*/D}
  } {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      puts "  $group: no endpoint"
      continue
    }
    set paths [find_timing_paths -path_delay max -to $pins -sort_by_slack -group_path_count 1]
    puts [format "  %s: %.1f ps" $group [get_property [lindex $paths 0] slack]]
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
# EDIT LIST
# Lines of the netlist patch: register NAME MASTER, add NAME MASTER,
# connect INSTANCE PIN NET and weight NET FACTOR, the last for the wires
# that the patch knows to be late. Names come without the escapes of the
# database.
set registers {}
set cells {}
set connections {}
set late_weights {}
set in [open $::env(ECO_EDITS)]
while {[gets $in line] >= 0} {
  set words [split $line]
  switch [lindex $words 0] {
    register { lappend registers [lindex $words 1] }
    add { dict set cells [lindex $words 1] [lindex $words 2] }
    connect { lappend connections [lrange $words 1 3] }
    weight { dict set late_weights [lindex $words 1] [lindex $words 2] }
  }
}
close $in

set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set nets {}
foreach net [$block getNets] {
  dict set nets [string map {\\ {}} [$net getName]] $net
}
set members {}
foreach connection $connections {
  lassign $connection name pin net
  if {$pin ne "CLK"} {
    dict lappend members $net $name
  }
}

# Mean place of what each named new cell meets on its nets: base pins, places
# already fixed, and the means of other new cells from the pass before.
proc find_targets {names fixed} {
  global connections members nets instances
  set targets $fixed
  for {set pass 0} {$pass < 6} {incr pass} {
    foreach name $names {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach connection $connections {
        lassign $connection owner pin net
        if {$owner ne $name || $pin eq "CLK"} {
          continue
        }
        set places {}
        if {[dict exists $nets $net]} {
          foreach iterm [[dict get $nets $net] getITerms] {
            lappend places [[$iterm getInst] getLocation]
          }
        }
        foreach other [dict get $members $net] {
          if {$other eq $name} {
            continue
          } elseif {[dict exists $targets $other]} {
            lappend places [dict get $targets $other]
          } elseif {[dict exists $instances $other]} {
            lappend places [[dict get $instances $other] getLocation]
          }
        }
        foreach place $places {
          lassign $place x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count > 0} {
        dict set targets $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
  return $targets
}

# SPARES
# Only core_clk spare flops serve the new registers, which are all in the core.
proc cell_class {master} {
  regsub {(x[p0-9]+f?)?_ASAP7_75t_[RLS]+$} $master {} class
  return $class
}
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set class [cell_class [[$inst getMaster] getName]]
  if {![string match spare_* $name] || $class eq "TIELO" || ($class eq "SDFH" && ![string match *_core $name])} {
    continue
  }
  dict lappend spares $class $inst
}
set tie_nets [lmap net [$block getNets] {
  expr {[string match spare_*_tie_lo_* [$net getName]] ? $net : [continue]}
}]
proc take_spare {class target reach} {
  upvar spares spares
  if {![dict exists $spares $class]} {
    return ""
  }
  lassign $target tx ty
  set best ""
  set best_distance $reach
  foreach spare [dict get $spares $class] {
    lassign [$spare getLocation] x y
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$distance <= $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    dict set spares $class [lsearch -all -inline -not -exact [dict get $spares $class] $best]
  }
  return $best
}

# REGISTERS
# A new register takes the spare flop named, which the clock tree and the
# scan chains already hold: the spare is renamed, and its output net, which
# carries its chain, now feeds the new logic too.
proc take_register {name spare} {
  global connections nets instances taken_flops
  lappend taken_flops [$spare getName]
  foreach connection $connections {
    lassign $connection owner pin net_name
    if {$owner eq $name && $pin eq "QN"} {
      dict set nets $net_name [[$spare findITerm QN] getNet]
    }
  }
  $spare rename [string map {[ \\[ ] \\]} $name]
  dict set instances $name $spare
}

# CONNECTIONS
# The router records the routed state before the first edit. Every pin of the
# edit list is then joined to its net: the D pin of a new register, whose
# other pins stay on the spare flop's nets, and each pin of a gate. Each net
# whose pins change is kept in touched.
proc connect_edits {} {
  global block connections instances registers nets touched signal_layers clock_layers layer_adjustments
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set touched {}
  foreach connection $connections {
    lassign $connection name pin net_name
    set inst [dict get $instances $name]
    if {[lsearch -exact $registers $name] >= 0 && $pin ne "D"} {
      continue
    }
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block $net_name]
    }
    set net [dict get $nets $net_name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$old getName] eq [$net getName]} {
        continue
      }
      $iterm disconnect
      dict set touched [$old getName] $old
    }
    $iterm connect $net
    dict set touched [$net getName] $net
  }
}

# ROUTING
# Only the touched nets are routed again. Repair can remove a buffer and with
# it a net collected before, so each net is found again by name.
proc route_touched {} {
  global block touched results eco_stage
  dict for {name net} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      dict unset touched $name
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $results/${eco_stage}_congestion.rpt
  detailed_route -output_drc $results/${eco_stage}_drc.rpt -verbose 1
  puts "nets rerouted: [dict size $touched]"
}

# RESULTS
# The database, DEF and netlist of the stage, and its timing on the wires
# extracted again.
proc write_results {label} {
  global results eco_stage platform taken_flops
  write_db $results/$eco_stage.odb

  # The frozen check of the revision's configuration must exempt exactly
  # these base instances, the spare flops renamed in place.
  set out [open $results/${eco_stage}_flops.txt w]
  puts $out [join [lsort $taken_flops] \n]
  close $out

  write_def $results/$eco_stage.def
  write_verilog $results/$eco_stage.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$eco_stage.spef
  read_spef $results/$eco_stage.spef
  issue_slack $label
  corner_summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/${eco_stage}_base.spef
read_spef $results/${eco_stage}_base.spef
issue_slack "base"
