package require json

lassign $argv report status

if {![file exists $report]} {
    puts "FAIL equivalence: no report ($report), exit $status"
    exit 1
}
set in [open $report]
set result [json::json2dict [read $in]]
close $in

# POINT COUNTS
# A point counts as proved only under a full pass. Points that were never
# compared, or that stay open in either design, are undecided. A run that
# ends without an answer reports no comparable points, so the golden's own
# count is the total.
set verdict [dict get $result verdict]
set comparison [dict get $result comparison]
set comparable [dict get $comparison compare_points_comparable]
set compared [dict get $comparison compare_points_compared]
set failed [dict get $comparison differences_found]
set open 0
foreach design [dict get $result designs] {
    set points [dict get $design compare_points]
    if {[dict get $design role] eq "golden"} {
        set comparable [expr {max($comparable, [dict get $points common])}]
    }
    incr open [expr {[dict get $points open] + [dict get $points agreed_open] + [dict get $points broken]}]
    dict for {cause count} [dict get $points skipped] {
        incr open $count
    }
}
set pass [expr {$status == 0 && $verdict eq "EQUIVALENT" && [dict get $result end] eq "pass"
                && [llength [dict get $result reasons]] == 0}]

# A claim that rests on random cycles is no proof.
if {[regexp -nocase {random|simulat} [dict get $result claim]]} {
    set pass 0
}
if {$pass} {
    set proved [expr {$compared - $failed - $open}]
    set undecided [expr {$comparable - $compared + $open}]
} else {
    set proved 0
    set undecided [expr {max($comparable - $failed, $open)}]
}

if {$pass && $failed == 0 && $undecided == 0 && $proved > 0} {
    puts "PASS equivalence: $proved proved, $failed failed, $undecided undecided ($verdict, exit $status)"
    exit 0
}
puts "FAIL equivalence: $proved proved, $failed failed, $undecided undecided ($verdict, exit $status)"

# POINTS NOT PROVED
foreach reason [dict get $result reasons] {
    puts "  reason: $reason"
}
foreach difference [dict get $comparison differences] {
    puts "  differs: $difference"
}
puts "  claim: [dict get $result claim]"
exit 1
