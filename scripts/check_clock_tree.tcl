source flow/settings.tcl
source flow/common.tcl

source scripts/verdict.tcl

set stage $::env(CHECK_STAGE)
set corner $::env(CHECK_CORNER)
set max_skew $::env(MAX_SKEW)
set max_insertion $::env(MAX_INSERTION)

# ONE CORNER ON EXTRACTED WIRES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
read_db $results/$stage.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/${stage}_clock_$corner.spef
read_spef $results/${stage}_clock_$corner.spef

# SINKS
# Register clock pins and macro clock pins, each traced through buffers and
# clock gates to its port. Clock gates are nodes of the tree, not sinks.
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

set arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pins $macro_clock_pins
  } elseif {[$inst findITerm GCLK] eq "NULL"} {
    set pins CLK
  } else {
    continue
  }
  foreach name $pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set clock [clock_port [$iterm getNet]]
    if {$clock eq ""} {
      continue
    }
    set pin [get_pins [$inst getName]/$name]
    dict lappend arrivals $clock [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}

# SKEW AND INSERTION DELAY
# Late arrivals of the rising edge, so that every sink carries the same
# derate and the spread is the tree's own.
foreach clock {core_clk fabric_clk} {
  if {![dict exists $arrivals $clock]} {
    verdict ${clock}_sinks 0 "no sink traced to $clock"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  lassign [lindex $sorted 0] first first_pin
  lassign [lindex $sorted end] last last_pin
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $sorted { lindex $entry 0 }]] / [llength $sorted]}]
  set skew [expr {$last - $first}]
  puts [format "%s at %s: %d sinks, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
    $clock $corner [llength $sorted] $first $last $mean $skew]
  puts "  earliest $first_pin, latest $last_pin"
  verdict ${clock}_skew_$corner [expr {$skew <= $max_skew}] [format "%.1f ps, over the bar of %s ps" $skew $max_skew]
  verdict ${clock}_insertion_$corner [expr {$last <= $max_insertion}] [format "%.1f ps, over the bar of %s ps" $last $max_insertion]
}

exit [expr {$failures > 0}]
