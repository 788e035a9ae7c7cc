source flow/settings.tcl
source flow/common.tcl

read_libraries
read_db $results/$::env(CHECK_STAGE).odb

# Every pattern in an object query of the constraints must find something.
# Queries by -of_objects or -filter are judged as a whole.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if {"-of_objects" in $args || "-filter" in $args} {
      if {[llength $found] == 0} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }
    foreach pattern [lindex $args end] {
      if {[llength [checked_QUERY {*}[lrange $args 0 end-1] $pattern]] == 0} {
        lappend ::unmatched "QUERY $pattern"
      }
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename checked_$query $query
}

set failures 0
if {[llength $unmatched]} {
  puts "FAIL constraint_matches: [join $unmatched {; }]"
  incr failures
} else {
  puts "PASS constraint_matches"
}

# Every endpoint timed, every register clocked, no combinational loop. Ports
# without a delay are left out, since the asynchronous resets have none.
source $platform/setRC.tcl
set report $results/$::env(CHECK_STAGE).check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set in [open $report]
set findings [string trim [read $in]]
close $in
if {$findings ne ""} {
  puts "FAIL timing_setup: [lindex [split $findings \n] 0]"
  incr failures
} else {
  puts "PASS timing_setup"
}

if {$failures} {
  exit 1
}
