# -----------------------------------------------------------------------------
# clock_balance.tcl: clock gate taps and bank clocks after the tree
# -----------------------------------------------------------------------------
# The tree builder balances the clock gates coarsely: the flops behind small
# gates arrive up to 0.4 ns after those behind the large ones. Each gate
# whose flops miss the target is moved to a tap of the ungated tree that
# arrives earlier or later by the difference. The banks' clock pins were
# taken off the net before the tree, and each bank now gets one buffer fed
# from the tap that clocks it a set lead before the flops.

# =============================================================================
# Tree queries
# =============================================================================
proc clock_arrival {inst term} {
  set pin [sta::find_pin "[$inst getName]/$term"]
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
    return ""
  }
  return $time
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  return $loads
}

proc is_clock_gate {inst} {
  return [string match $::env(CLOCK_GATE_CELL) [[$inst getMaster] getName]]
}

proc is_tree_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc is_bank {inst} {
  return [expr {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)}]
}

proc pin_point {pin} {
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    set box [[$pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Nets of a tree down to the clock gates, each with its driver's output
# arrival and place.
proc ungated_taps {port_net} {
  set taps {}
  set queue [list $port_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      set time [clock_arrival [$driver getInst] [[$driver getMTerm] getName]]
      if {$time ne ""} {
        dict set taps $net [list $time {*}[pin_point $driver] [llength [net_loads $net]]]
      }
    }
    foreach load [net_loads $net] {
      set inst [$load getInst]
      if {[is_tree_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $taps
}

# Flop clock pins below a net, through buffers only.
proc flop_arrivals {net} {
  set times {}
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if {[is_tree_buffer $inst]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend times {*}[flop_arrivals $output]
      }
    } elseif {[[$inst getMaster] isSequential] && ![is_clock_gate $inst] && ![is_bank $inst]} {
      set time [clock_arrival $inst [[$load getMTerm] getName]]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# The tap nearest in time to a wanted arrival, within reach of a point.
# Each micron of distance counts as the given delay, and nets already at
# the fanout limit are passed over.
proc best_tap {taps wanted x y reach cost_per_um {exclude {}}} {
  set best ""
  set best_cost 1e9
  dict for {net tap} $taps {
    lassign $tap time tap_x tap_y loads
    if {$loads >= $::env(CTS_CLUSTER_SIZE) || $net in $exclude} {
      continue
    }
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set distance [ord::dbu_to_microns $distance]
    if {$distance > $reach} {
      continue
    }
    set cost [expr {abs($time - $wanted) + $distance * $cost_per_um}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

# A tree buffer left without loads goes, and so does its driver in turn.
proc prune {net} {
  while {$net ne "NULL" && ![llength [net_loads $net]] && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![is_tree_buffer $inst]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc retap {pin net} {
  set old [$pin getNet]
  $pin disconnect
  $pin connect $net
  prune $old
}

# =============================================================================
# Clock gate taps
# =============================================================================
set block      [ord::get_db_block]
set port_net   [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set tolerance  $::env(CLOCK_BALANCE_TOLERANCE)
set reach      $::env(CLOCK_BALANCE_REACH)
set wire_cost  $::env(CLOCK_BALANCE_WIRE_COST)

proc flop_target {port_net} {
  set times {}
  foreach net [dict keys [ungated_taps $port_net]] {
    foreach load [net_loads $net] {
      set inst [$load getInst]
      if {[[$inst getMaster] isSequential] && ![is_clock_gate $inst] && ![is_bank $inst]} {
        set time [clock_arrival $inst [[$load getMTerm] getName]]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $inst]} {
      lappend times {*}[flop_arrivals [[$inst findITerm GCLK] getNet]]
    }
  }
  return [list [median $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  lassign [flop_target $port_net] target earliest latest
  utl::info FLW 940 [format "clock balance round %d: flops %.3f to %.3f ns, median %.3f ns" \
    $round $earliest $latest $target]
  set taps  [ungated_taps $port_net]
  set moved 0
  foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} {
      continue
    }
    set times [flop_arrivals [[$inst findITerm GCLK] getNet]]
    if {![llength $times]} {
      continue
    }
    set error [expr {[mean $times] - $target}]
    if {abs($error) <= $tolerance} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set wanted [expr {[clock_arrival $inst CLK] - $error}]
    lassign [pin_point $clock_pin] x y
    set net [best_tap $taps $wanted $x $y $reach $wire_cost [list [$clock_pin getNet]]]
    if {$net eq ""} {
      continue
    }

    # a move must gain at least half the tolerance
    set gain [expr {abs($error) - abs([lindex [dict get $taps $net] 0] - $wanted)}]
    if {$gain < $tolerance / 2} {
      continue
    }
    utl::info FLW 946 [format "%s: %d flops at %.3f ns, gate %.3f ns moved to a tap at %.3f ns" \
      [$inst getName] [llength $times] [mean $times] [clock_arrival $inst CLK] [lindex [dict get $taps $net] 0]]
    retap $clock_pin $net
    dict set taps $net [lreplace [dict get $taps $net] 3 3 [expr {[lindex [dict get $taps $net] 3] + 1}]]
    incr moved
  }
  utl::info FLW 941 "clock balance round $round: $moved clock gates moved"
  if {!$moved} {
    break
  }
}

# =============================================================================
# Bank clocks
# =============================================================================
# One buffer for each bank beside its clock pins, fed from the tap whose
# arrival plus the buffer's delay gives the wanted lead.
estimate_parasitics -placement
lassign [flop_target $port_net] target earliest latest
set bank_time [expr {max($target - $::env(SRAM_CLOCK_LEAD), $latest - $::env(SRAM_CLOCK_SKEW))}]
set buffer    [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set taps      [ungated_taps $port_net]
set banks     {}

foreach entry $::bank_clock_pins {
  lassign $entry pin net
  dict lappend banks [$pin getInst] $pin
}

dict for {bank pins} $banks {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_point $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([mean $xs])}]
  set y [expr {round([mean $ys]) - [ord::microns_to_dbu 8.0]}]
  set name  "[$bank getName]_clock"
  set inst  [odb::dbInst_create $block $buffer "${name}_buffer"]
  set local [odb::dbNet_create $block $name]
  $local setSigType CLOCK
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm X] connect $local
  foreach pin $pins {
    $pin connect $local
  }
  set wanted [expr {$bank_time - $::env(SRAM_CLOCK_BUFFER_DELAY)}]
  set tap [best_tap $taps $wanted $x $y $reach $wire_cost]
  if {$tap eq ""} {
    utl::error FLW 942 "no clock tap within $reach um of [$bank getName]"
  }
  [$inst findITerm A] connect $tap
  dict set taps $tap [lreplace [dict get $taps $tap] 3 3 [expr {[lindex [dict get $taps $tap] 3] + 1}]]
}
global_connect
estimate_parasitics -placement

set bank_times {}
dict for {bank pins} $banks {
  foreach pin $pins {
    lappend bank_times [clock_arrival $bank [[$pin getMTerm] getName]]
  }
}
lassign [flop_target $port_net] target earliest latest
utl::info FLW 943 [format "clock after balance: flops %.3f to %.3f ns (median %.3f), banks %.3f to %.3f ns, bank target %.3f ns" \
  $earliest $latest $target [tcl::mathfunc::min {*}$bank_times] [tcl::mathfunc::max {*}$bank_times] $bank_time]
