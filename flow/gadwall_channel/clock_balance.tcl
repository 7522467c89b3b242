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

proc clock_slew {inst term} {
  return [get_property [sta::find_pin "[$inst getName]/$term"] slew_max]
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

proc is_flop {inst} {
  return [expr {[[$inst getMaster] isSequential] && ![is_clock_gate $inst] && ![is_bank $inst]}]
}

proc flop_loads {net} {
  set pins {}
  foreach pin [net_loads $net] {
    if {[is_flop [$pin getInst]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock gates and buffers that drive on. The tree's dummy loads, buffers
# and inverters with a free output, do not count.
proc branch_loads {net} {
  set count 0
  foreach pin [net_loads $net] {
    set inst [$pin getInst]
    if {[is_clock_gate $inst]} {
      incr count
    } elseif {[is_tree_buffer $inst]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [llength [net_loads $output]]} {
        incr count
      }
    }
  }
  return $count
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

# Clock arrivals are read on global routes. The router takes clock nets on
# Metal4 round the banks rather than over them, which doubled the wire of
# some tree nets against the placement estimate. The platform's Metal5
# capacitance is half of what extraction gives on those nets, so the
# clock layers are priced at the fitted values here.
proc clock_parasitics {} {
  foreach {layer capacitance} $::env(CLOCK_BALANCE_CAPACITANCE) {
    set_layer_rc -layer $layer -capacitance $capacitance
  }
  set_routing_layers -clock [join $::env(CLOCK_ROUTING_LAYERS) -]
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Nets of a tree down to the clock gates, each with its driver's output
# arrival and place, its load and flop counts, the place and arrival of
# the driver and of every load, and the worst slew at a load.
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
        set points [list [list {*}[pin_point $driver] $time]]
        set slew 0
        foreach load [net_loads $net] {
          set arrival [clock_arrival [$load getInst] [[$load getMTerm] getName]]
          if {$arrival ne ""} {
            lappend points [list {*}[pin_point $load] $arrival]
          }
          set slew [expr {max($slew, [clock_slew [$load getInst] [[$load getMTerm] getName]])}]
        }
        dict set taps $net [list $time {*}[pin_point $driver] [llength [net_loads $net]] \
                              [llength [flop_loads $net]] $points $slew]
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
    } elseif {[is_flop $inst]} {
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

# The tap nearest in time to a wanted arrival, with its driver within
# reach of a point, and the arrival expected there. A tap's arrival is
# read at its pin nearest to the point, since the router takes some tree
# nets far round the banks. Each micron to that pin counts as the given
# delay. Nets already at the fanout limit or over the given slew are
# passed over, and so are nets with flops on them, which the router keeps
# off the clock layers.
proc best_tap {taps wanted x y reach cost_per_um max_slew {exclude {}}} {
  set best ""
  set best_cost 1e9
  dict for {net tap} $taps {
    lassign $tap time tap_x tap_y loads flops points slew
    if {$loads >= $::env(CTS_CLUSTER_SIZE) || $flops || $slew > $max_slew || $net in $exclude} {
      continue
    }
    if {[ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]] > $reach} {
      continue
    }
    set distance 1e9
    foreach point $points {
      lassign $point point_x point_y point_time
      set span [ord::dbu_to_microns [expr {abs($point_x - $x) + abs($point_y - $y)}]]
      if {$span < $distance} {
        set distance $span
        set expected $point_time
      }
    }
    set cost [expr {abs($expected - $wanted) + $distance * $cost_per_um}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $expected]
    }
  }
  return $best
}

# A tree buffer left without loads goes, and so does its driver in turn.
# The nets removed are returned.
proc prune {net} {
  set removed {}
  while {$net ne "NULL" && ![llength [net_loads $net]] && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      lappend removed $net
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    if {![is_tree_buffer $inst]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    lappend removed $net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
  return $removed
}

proc retap {pin net} {
  set old [$pin getNet]
  $pin disconnect
  $pin connect $net
  return [prune $old]
}

# =============================================================================
# Leaf nets
# =============================================================================
# The global router keeps a clock net on the clock layers only when no flop
# hangs on it. The tree builder leaves single flops on its branch nets, and
# those nets then ran 400 to 900 um on Metal2 and Metal3, priced at Metal4
# and Metal5, and reached their pins at up to 0.46 ns of slew. Flops on a
# branch net, or on a net longer than the leaf span, are therefore grouped
# by the tree's own cluster size and diameter, each group behind a buffer of
# its own.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    lassign [pin_point $pin] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [ord::dbu_to_microns [expr {$dx + $dy}]]
}

# Groups of at most size pins, each within the diameter of its first pin,
# taken from west to east.
proc pin_groups {pins size diameter} {
  set placed {}
  foreach pin $pins {
    lappend placed [list $pin {*}[pin_point $pin]]
  }
  set placed [lsort -integer -index 1 $placed]
  set groups {}
  while {[llength $placed]} {
    lassign [lindex $placed 0] seed seed_x seed_y
    set near {}
    foreach entry $placed {
      lassign $entry pin x y
      lappend near [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $entry]
    }
    set group {}
    set rest {}
    foreach item [lsort -integer -index 0 $near] {
      lassign $item distance entry
      if {[llength $group] < $size && $distance <= $diameter} {
        lappend group [lindex $entry 0]
      } else {
        lappend rest $entry
      }
    }
    lappend groups $group
    set placed [lsort -integer -index 1 $rest]
  }
  return $groups
}

proc centre {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_point $pin] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
}

proc leaf_buffer {master input pins name} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block $master "${name}_buffer"]
  set local [odb::dbNet_create $block "${name}_net"]
  $local setSigType CLOCK
  $inst setLocation {*}[centre $pins]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $local
  foreach pin $pins {
    $pin disconnect
    $pin connect $local
  }
}

# A chain of delay buffers in front of a clock input, placed at its cell
proc delay_pin {pin count} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  for {set step 0} {$step < $count} {incr step} {
    set name  "clock_delay_[incr ::clock_delays]"
    set inst  [odb::dbInst_create $block $master "${name}_buffer"]
    set local [odb::dbNet_create $block "${name}_net"]
    $local setSigType CLOCK
    $inst setLocation {*}[[$pin getInst] getLocation]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$pin getNet]
    $pin disconnect
    $pin connect $local
    [$inst findITerm X] connect $local
  }
}
set ::clock_delays 0

set block       [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]
set diameter    [ord::microns_to_dbu $::env(CTS_CLUSTER_DIAMETER)]
set split       {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [net_driver $net] eq "NULL"} {
    continue
  }
  set flops [flop_loads $net]
  if {![llength $flops]} {
    continue
  }

  set branches [branch_loads $net]
  if {$branches || [net_span $net] > $::env(CLOCK_LEAF_SPAN)} {
    lappend split $net $flops $branches
  }
}

# On a branch net, and below a clock gate, each group gets a leaf buffer.
# A long leaf net of a tree buffer keeps its first group, and the others
# go to copies of that buffer on the same parent net, so that they stay at
# the depth of their neighbours. Below a parent at the fanout limit, such a
# net stays as it is, since one more buffer in its flops' path cost them
# 0.1 ns against their neighbours.
set leaf_count 0
set copies 0
set moved 0
foreach {net flops branches} $split {
  set groups [pin_groups $flops $::env(CTS_CLUSTER_SIZE) $diameter]
  set source [[net_driver $net] getInst]
  if {!$branches && [is_tree_buffer $source]} {
    set parent [[$source findITerm A] getNet]
    set room [expr {$::env(CTS_CLUSTER_SIZE) - [llength [net_loads $parent]]}]
    if {[llength $groups] - 1 > $room} {
      continue
    }
    if {[$source getGroup] ne "NULL"} {
      [$source getGroup] removeInst $source
    }
    $source setLocation {*}[centre [lindex $groups 0]]
    foreach group [lrange $groups 1 end] {
      incr leaf_count
      leaf_buffer [$source getMaster] $parent $group "clock_leaf_$leaf_count"
      incr copies
      incr moved [llength $group]
    }
    continue
  }
  foreach group $groups {
    incr leaf_count
    leaf_buffer $leaf_master $net $group "clock_leaf_$leaf_count"
    incr moved [llength $group]
  }
}
global_connect
detailed_placement
utl::info FLW 947 "[expr {[llength $split] / 3}] clock nets split, $moved flops moved to $leaf_count leaf buffers, $copies of them beside their tree buffer"

# =============================================================================
# Balance target
# =============================================================================
set port_net   [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set tolerance  $::env(CLOCK_BALANCE_TOLERANCE)
set reach      $::env(CLOCK_BALANCE_REACH)
set wire_cost  $::env(CLOCK_BALANCE_WIRE_COST)

# Ungated flops' arrivals, and the leaf buffers of the ungated tree
proc ungated_flops {port_net} {
  set times {}
  foreach net [dict keys [ungated_taps $port_net]] {
    foreach load [flop_loads $net] {
      set time [clock_arrival [$load getInst] [[$load getMTerm] getName]]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  return [lsort -real $times]
}

proc ungated_leaves {port_net} {
  set leaves {}
  foreach net [dict keys [ungated_taps $port_net]] {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [is_tree_buffer [$driver getInst]] && [llength [flop_loads $net]] &&
        ![branch_loads $net]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# The gates are brought to the ungated flops' median, since delay buffers
# have packed those towards their late end. The earliest and latest flop
# of all are returned with it.
proc flop_target {port_net} {
  set ungated [ungated_flops $port_net]
  set times $ungated
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $inst]} {
      lappend times {*}[flop_arrivals [[$inst findITerm GCLK] getNet]]
    }
  }
  return [list [lindex $ungated [expr {[llength $ungated] / 2}]] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# =============================================================================
# Ungated leaves
# =============================================================================
# The router takes the tree's nets into the bank channels round the banks,
# and the ungated flops there arrived 0.3 ns after the others once
# extracted. No tap near them is earlier, so the other ungated leaves are
# delayed instead. Each round, a leaf buffer earlier than the given
# quantile of the ungated flops, as the tree built them, by more than half
# a delay step gets one more delay buffer in front of it.
clock_parasitics
set ungated [ungated_flops $port_net]
set late [lindex $ungated [expr {int($::env(CLOCK_DELAY_QUANTILE) * ([llength $ungated] - 1))}]]
for {set round 0} {$round < $::env(CLOCK_DELAY_ROUNDS)} {incr round} {
  if {$round} {
    clock_parasitics
    set ungated [ungated_flops $port_net]
  }
  set added 0
  foreach leaf [ungated_leaves $port_net] {
    set times [flop_arrivals [[$leaf findITerm X] getNet]]
    if {[mean $times] > $late - $::env(CLOCK_DELAY_STEP) / 2} {
      continue
    }
    delay_pin [$leaf findITerm A] 1
    incr added
  }
  utl::info FLW 949 [format "ungated round %d: flops %.3f to %.3f ns, %d leaves delayed towards %.3f ns" \
    $round [lindex $ungated 0] [lindex $ungated end] $added $late]
  if {!$added} {
    break
  }
}
global_connect
detailed_placement

# =============================================================================
# Useful skew
# =============================================================================
# A gate group whose flops end, or start, paths within the given slack is
# aimed later, or earlier, than the target by half the difference between
# its worst starting and ending slack, up to the skew limit. The slacks are
# read once, as they would be with the group on the target.
proc group_flops {net} {
  set flops {}
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if {[is_tree_buffer $inst]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend flops {*}[group_flops $output]
      }
    } elseif {[is_flop $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc pin_slack {inst term} {
  set pin [sta::find_pin "[$inst getName]/$term"]
  if {$pin eq ""} {
    return Inf
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return Inf
  }
  return $slack
}

clock_parasitics
lassign [flop_target $port_net] target earliest latest
set ::gate_skews {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  set flops [group_flops [[$inst findITerm GCLK] getNet]]
  if {![llength $flops]} {
    continue
  }
  set ending   Inf
  set starting Inf
  set times    {}
  foreach flop $flops {
    set ending   [expr {min($ending, [pin_slack $flop D])}]
    set starting [expr {min($starting, [pin_slack $flop Q])}]
    lappend times [clock_arrival $flop CLK]
  }
  set error    [expr {[mean $times] - $target}]
  set ending   [expr {$ending - $error}]
  set starting [expr {$starting + $error}]
  if {min($ending, $starting) >= $::env(CLOCK_SKEW_SLACK)} {
    continue
  }
  set skew [expr {max(-$::env(CLOCK_SKEW_LIMIT), min($::env(CLOCK_SKEW_LIMIT), ($starting - $ending) / 2))}]
  dict set ::gate_skews [$inst getName] $skew
  utl::info FLW 945 [format "%s: paths end at %.3f ns and start at %.3f ns of slack, aimed %+.3f ns off the target" \
    [$inst getName] $ending $starting $skew]
}

# =============================================================================
# Clock gate taps
# =============================================================================
# One round over the gates on fresh global routes. A gate over the slew
# limit moves even when it is on time, since the ECO would put a buffer in
# front of it. The number of gates moved is returned.
proc gate_round {port_net round} {
  set block     [ord::get_db_block]
  set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
  clock_parasitics
  lassign [flop_target $port_net] target earliest latest
  utl::info FLW 940 [format "clock balance round %d: flops %.3f to %.3f ns, target %.3f ns" \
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
    set aim   [expr {$target + ([dict exists $::gate_skews [$inst getName]] ? [dict get $::gate_skews [$inst getName]] : 0)}]
    set error [expr {[mean $times] - $aim}]
    set slow  [expr {[clock_slew $inst CLK] > $::env(CLOCK_BALANCE_SLEW)}]
    if {abs($error) <= $tolerance && !$slow} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set wanted [expr {[clock_arrival $inst CLK] - $error}]
    lassign [pin_point $clock_pin] x y
    set choice [best_tap $taps $wanted $x $y $::env(CLOCK_BALANCE_REACH) $::env(CLOCK_BALANCE_WIRE_COST) \
                  $::env(CLOCK_BALANCE_SLEW) [list [$clock_pin getNet]]]
    lassign [concat $choice {{} 0}] net expected
    set miss [expr {abs($expected - $wanted)}]

    # A move must gain at least half the tolerance and leave the group no
    # later than the tolerance, or take a slow gate to a tap within the
    # tolerance. A late group cannot be mended afterwards, while an early
    # one, and an early gate without such a tap, gets delay buffers in front
    # of the gate, which also leave it on a short net.
    set late [expr {$expected - $wanted > $tolerance}]
    if {$net eq "" || ($slow ? $miss > $tolerance : $late || abs($error) - $miss < $tolerance / 2)} {
      if {$error < -$tolerance || $slow} {
        set count [expr {max(1, round(-$error / $::env(CLOCK_DELAY_STEP)))}]
        utl::info FLW 946 [format "%s: %d flops at %.3f ns, %d delay buffers in front of the gate" \
          [$inst getName] [llength $times] [mean $times] $count]
        delay_pin $clock_pin $count
        incr moved
      }
      continue
    }
    utl::info FLW 946 [format "%s: %d flops at %.3f ns, gate %.3f ns moved to a tap at %.3f ns" \
      [$inst getName] [llength $times] [mean $times] [clock_arrival $inst CLK] $expected]

    # Pruning can take out buffers that are taps in this round.
    dict set taps $net [lreplace [dict get $taps $net] 3 3 [expr {[lindex [dict get $taps $net] 3] + 1}]]
    foreach removed [retap $clock_pin $net] {
      dict unset taps $removed
    }
    incr moved
  }
  utl::info FLW 941 "clock balance round $round: $moved clock gates moved"
  return $moved
}

for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  if {![gate_round $port_net $round]} {
    break
  }
}

# =============================================================================
# Bank clocks
# =============================================================================
# One buffer for each bank beside its clock pins, fed from the tap whose
# arrival plus the buffer's delay gives the wanted lead.
clock_parasitics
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
  set tap [lindex [best_tap $taps $wanted $x $y $reach $wire_cost Inf] 0]
  if {$tap eq ""} {
    utl::error FLW 942 "no clock tap within $reach um of [$bank getName]"
  }
  [$inst findITerm A] connect $tap
  dict set taps $tap [lreplace [dict get $taps $tap] 3 3 [expr {[lindex [dict get $taps $tap] 3] + 1}]]
}
global_connect
detailed_placement

# The first taps count on the buffer's nominal delay and on the tap's wire
# as far as its nearest pin. A bank that then misses its time by more than
# the tolerance is moved again, as the gates are.
for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  clock_parasitics
  set taps  [ungated_taps $port_net]
  set moved 0
  dict for {bank pins} $banks {
    set times {}
    foreach pin $pins {
      lappend times [clock_arrival $bank [[$pin getMTerm] getName]]
    }
    set error [expr {[mean $times] - $bank_time}]
    if {abs($error) <= $tolerance} {
      continue
    }
    set inst   [$block findInst "[$bank getName]_clock_buffer"]
    set input  [$inst findITerm A]
    set wanted [expr {[clock_arrival $inst A] - $error}]
    lassign [pin_point $input] x y
    set choice [best_tap $taps $wanted $x $y $reach $wire_cost Inf \
                  [list [$input getNet] [[$inst findITerm X] getNet]]]
    if {$choice eq ""} {
      continue
    }
    lassign $choice net expected
    set miss [expr {abs($expected - $wanted)}]
    if {$miss > abs($error) / 2 || abs($error) - $miss < $tolerance / 2} {
      continue
    }
    utl::info FLW 948 [format "%s: clock at %.3f ns, buffer %.3f ns moved to a tap at %.3f ns" \
      [$bank getName] [mean $times] [clock_arrival $inst A] $expected]
    dict set taps $net [lreplace [dict get $taps $net] 3 3 [expr {[lindex [dict get $taps $net] 3] + 1}]]
    foreach removed [retap $input $net] {
      dict unset taps $removed
    }
    incr moved
  }
  if {!$moved} {
    break
  }
}

# A bank still early with no later tap within reach gets delay buffers in
# front of its clock buffer, as an early gate does, since the skew targets
# count the banks' clock pins with the flops.
clock_parasitics
dict for {bank pins} $banks {
  set times {}
  foreach pin $pins {
    lappend times [clock_arrival $bank [[$pin getMTerm] getName]]
  }
  set error [expr {[mean $times] - $bank_time}]
  if {$error >= -$tolerance} {
    continue
  }
  set count [expr {max(1, round(-$error / $::env(CLOCK_DELAY_STEP)))}]
  utl::info FLW 913 [format "%s: clock at %.3f ns, %d delay buffers in front of its clock buffer" \
    [$bank getName] [mean $times] $count]
  delay_pin [[$block findInst "[$bank getName]_clock_buffer"] findITerm A] $count
}

# Bank buffers load the taps they join, so the gates get one more round.
# A gate still over the gate slew after it gets a delay buffer of its own,
# since the ECO would put one there anyway.
gate_round $port_net $::env(CLOCK_BALANCE_ROUNDS)
clock_parasitics
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst] && [clock_slew $inst CLK] > $::env(CLOCK_GATE_SLEW)} {
    utl::info FLW 946 [format "%s: clock slew %.3f ns, a delay buffer in front of the gate" \
      [$inst getName] [clock_slew $inst CLK]]
    delay_pin [$inst findITerm CLK] 1
  }
}
global_connect
detailed_placement

clock_parasitics
set bank_times {}
dict for {bank pins} $banks {
  foreach pin $pins {
    lappend bank_times [clock_arrival $bank [[$pin getMTerm] getName]]
  }
}
lassign [flop_target $port_net] target earliest latest
utl::info FLW 943 [format "clock after balance: flops %.3f to %.3f ns (target %.3f), banks %.3f to %.3f ns, bank target %.3f ns" \
  $earliest $latest $target [tcl::mathfunc::min {*}$bank_times] [tcl::mathfunc::max {*}$bank_times] $bank_time]

# Repair on the tree runs on placement estimates, since the buffers it adds
# have no global route.
estimate_parasitics -placement
