source flow/settings.tcl
source flow/common.tcl

open_stage $::env(CHECK_STAGE)

# The router's pin-access step, then every signal pin of every macro must have
# an access point of its own.
catch {pin_access} message
set pins 0
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    incr pins
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      lappend missing [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    }
  }
}
puts "[expr {$pins - [llength $missing]}] of $pins macro pins have an access point"
if {[llength $missing] || $pins == 0} {
  puts "FAIL pin_access: [join [lrange $missing 0 4] {, }]"
  exit 1
}
puts "PASS pin_access"
