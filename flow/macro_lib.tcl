lassign $argv source target

# The specification gives each macro's power for IR analysis as a fixed
# figure, which sign-off adds to the power that the view itself reports. The
# kit's placeholder views carry their own internal and leakage power (5.2 mW
# for a staging RAM against 0.6 mW), so the copy drops both and keeps every
# timing arc as it is.
set in [open $source]
set out [open $target w]
set depth 0
while {[gets $in line] >= 0} {
  if {$depth > 0} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  if {[regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
    set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  regsub {cell_leakage_power : [0-9.]+;} $line {cell_leakage_power : 0;} line
  puts $out $line
}
close $in
close $out
