source flow/settings.tcl
source flow/common.tcl

source scripts/verdict.tcl

set name $::env(VIEW_NAME)
set views $::env(VIEW_DIR)

# NETLIST
read_libraries
read_verilog $views/$name.v
link_design bokaro
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
puts "netlist $name.v: [dict size $ports] ports"

proc compare_ports {view found} {
  global ports
  set missing {}
  set extra {}
  set turned {}
  dict for {port direction} $ports {
    if {![dict exists $found $port]} {
      lappend missing $port
    } elseif {[dict get $found $port] ne $direction} {
      lappend turned $port
    }
  }
  dict for {port direction} $found {
    if {![dict exists $ports $port]} {
      lappend extra $port
    }
  }
  verdict ${view}_ports [expr {[llength $missing] + [llength $extra] + [llength $turned] == 0}] \
    "missing [llength $missing] [lrange $missing 0 2], extra [llength $extra] [lrange $extra 0 2],\
 other direction [llength $turned] [lrange $turned 0 2]"
}

# ABSTRACT
read_lef $views/$name.lef
set master [[ord::get_db] findMaster bokaro]
set found {}
if {$master ne "NULL"} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set found [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  verdict lef_size [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
    "$width x $height um against the frozen die of $die_width x $die_height um"
}
compare_ports lef $found

# LIBERTY
foreach corner {slow typical fast} {
  read_liberty $views/${name}_$corner.lib
  set found {}
  foreach pin [get_lib_pins ${name}_$corner/bokaro/*] {
    dict set found [get_name $pin] [get_property $pin direction]
  }
  compare_ports liberty_$corner $found
}

# TIMING
# The netlist with the functional constraints and the slow parasitics that
# are handed over, at the slow corner.
read_sdc $views/${name}_func.sdc
read_spef $views/${name}_slow.spef
set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "worst setup slack at slow, func: %.1f ps" $slack]
verdict setup_slow [expr {$slack >= 0}] [format "%.1f ps" $slack]

if {$failures} {
  puts "$failures view checks failed"
  exit 1
}
