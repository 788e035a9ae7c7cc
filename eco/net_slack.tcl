# Setup slack at the driver of every net of the routed base, on its
# extracted wires. The gate script reads it to choose among nets that carry
# one term.
source flow/settings.tcl
source flow/common.tcl

read_corner_libraries
read_db $::env(ECO_BASE)
read_timing
set_thread_count $threads
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SLACK).spef
read_spef $::env(ECO_SLACK).spef

set out [open $::env(ECO_SLACK).new w]
set count 0
foreach net [[ord::get_db_block] getNets] {
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set name [string map {\\ {}} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set slack [get_property [get_pins $name] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    continue
  }
  puts $out "[$net getName] [format %.1f $slack]"
  incr count
}
close $out
if {$count == 0} {
  error "no net of the base has a setup slack"
}
file rename -force $::env(ECO_SLACK).new $::env(ECO_SLACK)
puts "setup slack written for $count nets"
