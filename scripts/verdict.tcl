# Each item of a check prints PASS or FAIL with its name, and failures counts
# the items that failed, for the check's exit status.
set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}
