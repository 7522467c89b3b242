# -----------------------------------------------------------------------------
# clock_balance.tcl: clock gates and leaf buffers moved between taps
# -----------------------------------------------------------------------------
# The tree builder balances the clock gates coarsely: the flops behind small
# gates arrived up to 0.4 ns after those behind the large ones. Each gate, or
# leaf buffer, whose flops miss the median is moved to a tap of its tree that
# arrives earlier or later by the difference.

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
# arrival and place. Only buffer outputs are taps: a clock gate (drive 1)
# or the port takes no further load.
proc ungated_taps {port_net} {
  set taps {}
  set queue [list $port_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [net_driver $net]
    if {$driver ne "NULL" && [is_tree_buffer [$driver getInst]]} {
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
# Balance
# =============================================================================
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

# Moves one tree input (a clock gate's CLK or a leaf buffer's A) to the tap
# of its tree that makes up the error of the flops behind it. A move must
# gain at least half the tolerance.
proc move_input {taps_name pin times target exclude} {
  upvar $taps_name taps
  set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
  set error [expr {[mean $times] - $target}]
  if {abs($error) <= $tolerance} {
    return 0
  }
  set inst   [$pin getInst]
  set wanted [expr {[clock_arrival $inst [[$pin getMTerm] getName]] - $error}]
  lassign [pin_point $pin] x y
  set net [best_tap $taps $wanted $x $y $::env(CLOCK_BALANCE_REACH) $::env(CLOCK_BALANCE_WIRE_COST) $exclude]
  if {$net eq ""} {
    return 0
  }
  set tap_time [lindex [dict get $taps $net] 0]
  if {abs($error) - abs($tap_time - $wanted) < $tolerance / 2} {
    return 0
  }
  utl::info FLW 946 [format "%s: %d flops at %.3f ns, input at %.3f ns moved to a tap at %.3f ns" \
    [$inst getName] [llength $times] [mean $times] [clock_arrival $inst [[$pin getMTerm] getName]] $tap_time]
  retap $pin $net
  dict set taps $net [lreplace [dict get $taps $net] 3 3 [expr {[lindex [dict get $taps $net] 3] + 1}]]
  return 1
}

# Clock gates move within the ungated tree. With an estimate command, the
# wires are estimated again each round; with extracted wires there is one
# round, since a moved pin has no parasitics until it is routed.
proc balance_gates {port_net rounds estimate} {
  for {set round 0} {$round < $rounds} {incr round} {
    if {$estimate ne ""} {
      {*}$estimate
    }
    lassign [flop_target $port_net] target earliest latest
    utl::info FLW 940 [format "gate balance round %d: flops %.3f to %.3f ns, median %.3f ns" \
      $round $earliest $latest $target]
    set taps  [ungated_taps $port_net]
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_clock_gate $inst]} {
        continue
      }
      set times [flop_arrivals [[$inst findITerm GCLK] getNet]]
      if {[llength $times]} {
        set pin [$inst findITerm CLK]
        incr moved [move_input taps $pin $times $target [list [$pin getNet]]]
      }
    }
    utl::info FLW 941 "gate balance round $round: $moved clock gates moved"
    if {!$moved} {
      break
    }
  }
}

# Leaf buffers move within the tree they are in, so that their flops stay
# behind the same clock gate.
proc leaf_buffers {root_net} {
  set leaves {}
  dict for {net tap} [ungated_taps $root_net] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      continue
    }
    set flops 0
    set others 0
    foreach load [net_loads $net] {
      set inst [$load getInst]
      if {[is_tree_buffer $inst] || [is_clock_gate $inst] || [is_bank $inst]} {
        incr others
      } elseif {[[$inst getMaster] isSequential]} {
        incr flops
      }
    }
    if {$flops && !$others} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

proc balance_leaves {port_net} {
  lassign [flop_target $port_net] target earliest latest
  utl::info FLW 944 [format "leaf balance: flops %.3f to %.3f ns, median %.3f ns" $earliest $latest $target]
  set roots [list $port_net]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $inst]} {
      lappend roots [[$inst findITerm GCLK] getNet]
    }
  }
  set moved 0
  foreach root $roots {
    set taps [ungated_taps $root]
    foreach inst [leaf_buffers $root] {
      set output [[$inst findITerm X] getNet]
      set times  [flop_arrivals $output]
      if {[llength $times]} {
        set pin [$inst findITerm A]
        incr moved [move_input taps $pin $times $target [list [$pin getNet] $output]]
      }
    }
  }
  utl::info FLW 945 "leaf balance: $moved leaf buffers moved"
}
