source flow/settings.tcl
source flow/common.tcl

source scripts/verdict.tcl

open_stage $::env(CHECK_STAGE)
set block [ord::get_db_block]

# SCAN CHAINS
proc clock_source {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      return [clock_source [$input getNet]]
    }
  }
  return ""
}

proc first_stage {inst clock} {
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"} {
      return [expr {[clock_source [[[$iterm getInst] findITerm CLK] getNet]] ne $clock}]
    }
  }
  return 0
}

# The scan input or port that a net reaches, through buffers and inverters
# that repair may have put in the chain. A scan input wins over a port,
# since a flop that drives an output port also feeds the next flop's SI, and
# after routing both sit behind buffers of their own.
proc next_on_chain {net} {
  set nets [list $net]
  set port {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && $port eq ""} {
        set port [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $port
}

set on_chain {}
set lengths {}
for {set k 0} {$k < 8} {incr k} {
  set clock [expr {$k == 0 ? "fabric_clk" : "core_clk"}]
  set net [[$block findBTerm scan_in\[$k\]] getNet]
  set length 0
  set wrong_clock 0
  set last ""
  set end ""
  while {$net ne "NULL"} {
    lassign [next_on_chain $net] kind next
    if {$kind ne "flop"} {
      set end $next
      break
    }
    if {[dict exists $on_chain $next]} {
      break
    }
    dict set on_chain $next $k
    if {[clock_source [[$next findITerm CLK] getNet]] ne $clock} {
      incr wrong_clock
    }
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  verdict chain_$k [expr {$end eq "scan_out\[$k\]" && $wrong_clock == 0 && $length > 0 && ![first_stage $last $clock]}] \
    "$length flops ending at '$end', $wrong_clock off $clock"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
verdict chains_complete [expr {[dict size $on_chain] == $scan_flops}] "[dict size $on_chain] of $scan_flops scan flops on the chains"
set core_lengths [lrange $lengths 1 end]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict chains_balanced [expr {$spread <= 1}] "core chains of $core_lengths flops"

if {$failures} {
  puts "$failures scan checks failed"
  exit 1
}
