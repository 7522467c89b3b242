# -----------------------------------------------------------------------------
# post_cts.tcl: early bank clocks, then timing repair on the tree
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(CHANNEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block  [ord::get_db_block]
set corner $::env(SRAM_CLOCK_CORNER)
set lead   $::env(SRAM_CLOCK_LEAD)
set skew   $::env(SRAM_CLOCK_SKEW)
set step   $::env(SRAM_CLOCK_STEP)

# =============================================================================
# Bank clock lead
# =============================================================================
# The tree builder balances the banks' clock pins with the flops. Each bank
# is clocked early instead, a given lead before the flops' mean at the slow
# corner but within the skew limit of the latest flop, which eases the banks'
# large hold times on port B and gives the read path more time. Delay buffers
# that serve bank clock pins alone are taken out, one on each late bank a
# round, while that leaves the bank within half a buffer of its target.
proc clock_times {corner} {
  set flops {}
  set banks {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_smp] {
    set time [sta::time_sta_ui [dict get $corners $corner]]
    if {[[[$pin instance] cell] name] eq $::env(SRAM_MASTER)} {
      dict set banks $pin $time
    } else {
      lappend flops $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  return [list $mean [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] $banks]
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc only_bank_clocks {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
      continue
    }
    if {![string match *delaybuf* [$inst getName]] && ![string match *clkbuf* [$inst getName]]} {
      return 0
    }
    if {![only_bank_clocks [[$inst findITerm X] getNet]]} {
      return 0
    }
  }
  return 1
}

# The nearest delay buffer above a bank pin whose fanout is bank clocks only.
proc removable_above {pin} {
  set net [$pin getNet]
  while {[set driver [net_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match *delaybuf* [$inst getName]] && [only_bank_clocks $net]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

proc bypass {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach pin [$output getITerms] {
    if {[$pin getInst] ne $inst} {
      lappend loads $pin
    }
  }
  odb::dbInst_destroy $inst
  foreach pin $loads {
    $pin disconnect
    $pin connect $input
  }
  odb::dbNet_destroy $output
}

set removed 0
for {set round 0} {$round < $::env(SRAM_CLOCK_ROUNDS)} {incr round} {
  lassign [clock_times $corner] mean earliest latest banks
  set target [expr {max($mean - $lead, $latest - $skew)}]
  set doomed {}
  dict for {pin time} $banks {
    if {$time <= $target + $step / 2} {
      continue
    }
    set inst [removable_above [lindex [sta::sta_to_db_pin $pin] 0]]
    if {$inst ne "NULL" && $inst ni $doomed} {
      lappend doomed $inst
    }
  }
  utl::info FLW 930 [format "bank clocks round %d: flops %.3f to %.3f, mean %.3f ns, banks %.3f to %.3f ns, target %.3f ns" \
    $round $earliest $latest $mean [tcl::mathfunc::min {*}[dict values $banks]] \
    [tcl::mathfunc::max {*}[dict values $banks]] $target]
  if {![llength $doomed]} {
    break
  }
  foreach inst $doomed {
    bypass $inst
    incr removed
  }
  estimate_parasitics -placement
}
utl::info FLW 931 "$removed delay buffers taken out of the bank clocks"

# =============================================================================
# Timing repair
# =============================================================================
repair_timing_helper -setup
repair_timing_helper -hold

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

lassign [clock_times $corner] mean earliest latest banks
utl::info FLW 932 [format "clock at the slow corner: flops %.3f to %.3f ns (mean %.3f, skew %.3f), banks %.3f to %.3f ns" \
  $earliest $latest $mean [expr {$latest - $earliest}] \
  [tcl::mathfunc::min {*}[dict values $banks]] [tcl::mathfunc::max {*}[dict values $banks]]]
report_worst_slack -max
report_worst_slack -min
report_tns
