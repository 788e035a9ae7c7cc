lassign $argv netlist stages folder
set libraries [lrange $argv 3 end]

# The candidate without its scan outputs, which the reference lacks.
set in [open $netlist]
set text [read $in]
close $in
regsub {,\s*scan_out\);} $text {);} text
regsub {\n\s*output \[7:0\] scan_out;} $text "\n wire \[7:0\] scan_out;" text
file mkdir $folder/in
set out [open $folder/in/netlist.v w]
puts -nonewline $out $text
close $out

# Synthesis stages guide the search from the RTL to the mapped netlist.
file delete -force $folder/in/stages
set hints [file isdirectory $stages]
if {$hints} {
    file copy $stages $folder/in/stages
}

set in [open $folder/in/findings.txt]
set findings [read $in]
close $in
set golden_x [expr {[regexp -line {^(x|undriven|full_case|parallel_case)\s} $findings] ? "dont_care" : "free"}]

set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: 'bokaro'"
puts $job "verilog_design2_top: 'bokaro'"
puts $job "liberty_files: \[[join [lmap lib $libraries { string cat ' [file normalize $lib] ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['core_clk', 'fabric_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "reset: {core_rst_n: 0, fabric_rst_n: 0}"
puts $job "reset_cycles: 4"
if {$hints} {
    puts $job "hints: \['in/stages'\]"
}
puts $job "budget_wall_s: 1800"
puts $job "threads: 8"
puts $job "report_json: report.json"
close $job
