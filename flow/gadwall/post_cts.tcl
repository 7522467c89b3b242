# -----------------------------------------------------------------------------
# post_cts.tcl: trunk delays trimmed, then timing repair on the tree
# -----------------------------------------------------------------------------
source $::env(TOP_FLOW)/trunk_procs.tcl
set block  [ord::get_db_block]
set chain  $::env(TRUNK_CHAIN_BUFFER)
set corner $::env(TRUNK_CORNER)
set step   $::env(TRUNK_STEP_ESTIMATE)
set groups [[odb::dbStringProperty_find $block trunk_groups] getValue]

# =============================================================================
# Trunk objects
# =============================================================================
set gate_pins {}
set partition_ports {}
foreach iterm [[$block findNet trunk_root] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
  lappend gate_pins $iterm
  foreach load [::trunk::sinks [[$inst findITerm GCLK] getNet]] {
    if {[[[$load getInst] getMaster] getName] eq $::env(PARTITION_MASTER)} { lappend partition_ports $load }
  }
}
# Each partition's regional gate with the partition's clock port
set branch_pairs {}
foreach gate $gate_pins {
  foreach load [::trunk::sinks [[[$gate getInst] findITerm GCLK] getNet]] {
    if {[[[$load getInst] getMaster] getName] eq $::env(PARTITION_MASTER)} { lappend branch_pairs [list $gate $load] }
  }
}
set leaves {}
dict for {name domain} $groups {
  dict set leaves $name [::trunk::sinks [$block findNet $name]]
}
set internal [::trunk::partition_latency $::env(PARTITION_SLOW_LIB) $::env(TRUNK_PARTITION_LATENCY)]

# Sets the number of chain buffers in front of a pin, removing those that a
# round before put there.
proc front_chain {prefix iterm master count} {
  set block [ord::get_db_block]
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [string match "${prefix}_*" [[$pin getInst] getName]]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} break
    set upstream [[::trunk::input_pin $driver] getNet]
    $iterm disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $iterm connect $upstream
  }
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    ::trunk::buffer_loads "${prefix}_$index" $master [$iterm getNet] [list $iterm] $x $y "${prefix}_${index}_out"
  }
}

proc front_length {prefix iterm} {
  set length 0
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [string match "${prefix}_*" [[$pin getInst] getName]]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { return $length }
    incr length
    set net [[::trunk::input_pin $driver] getNet]
  }
}

proc trunk_cells {locked} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match trunk_* [$inst getName]]} continue
    $inst setDoNotTouch $locked
    $inst setPlacementStatus [expr {$locked ? "LOCKED" : "PLACED"}]
  }
  foreach net [::trunk_rc::trunk_nets] { $net setDoNotTouch $locked }
}

# =============================================================================
# Fanout of the tree's inner buffers
# =============================================================================
# The tree builder clusters leaves by eight but gave the two inner buffers of
# the clk_cfg tree sixteen loads each, against the kit's fanout limit of
# eight (R12). Loads over the limit are split, in order of place, behind
# new buffers of the driver's master at each group's centroid. Every leaf
# of such a buffer then gains one level, and the delay trim below sets the
# group's chain again.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "" || [llength $loads] <= $::env(CTS_CLUSTER_SIZE)} continue
  set master [[$driver getInst] getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    utl::warn FLW 951 "post_cts: [$net getName] keeps [llength $loads] loads behind [$master getName]"
    continue
  }
  set loads [lsort -command {apply {{a b} {
    lassign [$a getAvgXY] - ax ay
    lassign [$b getAvgXY] - bx by
    expr {$ax == $bx ? ($ay < $by ? -1 : $ay > $by) : ($ax < $bx ? -1 : 1)}
  }}} $loads]
  set parts [expr {([llength $loads] + $::env(CTS_CLUSTER_SIZE) - 1) / $::env(CTS_CLUSTER_SIZE)}]
  set size [expr {([llength $loads] + $parts - 1) / $parts}]
  for {set index 0} {$index < $parts} {incr index} {
    set part [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set buffer "clkbuf_split_[incr split]"
    ::trunk::buffer_loads $buffer [$master getName] $net $part {*}[::trunk::centroid $part] ${buffer}_out
  }
}
utl::info FLW 952 "$split tree buffers added where a net had more than $::env(CTS_CLUSTER_SIZE) loads"

# =============================================================================
# Spread of the tree's leaf nets
# =============================================================================
# Where a domain has few flops, the tree builder clustered flops up to 1.7 mm
# apart on one leaf net: read_pointer_sync_q by the FIFO and free_words by the
# register file shared a clk_smp leaf, whose far pins missed the clock slew
# limit (R15). Loads that lie further than CLOCK_LEAF_SPAN (um) from every
# other group get a buffer of the driver's master of their own.
set spread 0
set span [ord::microns_to_dbu $::env(CLOCK_LEAF_SPAN)]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "" || [llength $loads] < 2} continue
  set master [[$driver getInst] getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} continue
  set leaf 1
  foreach load $loads {
    if {![[[$load getInst] getMaster] isSequential]} { set leaf 0 }
  }
  if {!$leaf} continue
  set clusters {}
  foreach load $loads {
    lassign [$load getAvgXY] - x y
    set home -1
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      foreach member [lindex $clusters $index] {
        lassign [$member getAvgXY] - mx my
        if {abs($x - $mx) + abs($y - $my) <= $span} { set home $index; break }
      }
      if {$home >= 0} break
    }
    if {$home < 0} {
      lappend clusters [list $load]
    } else {
      lset clusters $home [concat [lindex $clusters $home] [list $load]]
    }
  }
  if {[llength $clusters] < 2} continue
  foreach part $clusters {
    set buffer "clkbuf_spread_[incr spread]"
    ::trunk::buffer_loads $buffer [$master getName] $net $part {*}[::trunk::centroid $part] ${buffer}_out
  }
}
if {$split || $spread} {
  global_connect
  source $::env(TOP_FLOW)/region_members.tcl
  detailed_placement
}
utl::info FLW 954 "$spread tree buffers added where a net's loads lay over $::env(CLOCK_LEAF_SPAN) um apart"

# =============================================================================
# Delay trim
# =============================================================================
# The root chain holds the regional gates at their target. Each group's
# chain then brings the mean of its leaves to the partitions' flops (clk_smp
# and clk_cfg) or to the latest clk_mem group, one buffer a step. The
# trimmed trunk is saved before repair.
set_propagated_clock [all_clocks]
trunk_cells 0
for {set round 0} {$round < 5} {incr round} {
  trunk_estimate
  sta::worst_slack_cmd max
  set changed 0

  set gate_latency [::trunk::mean_arrival $gate_pins $corner]
  set delta [expr {round(($::env(TRUNK_GATE_LATENCY) - $gate_latency) / $step)}]
  if {$delta != 0 && [::trunk::resize_chain trunk_root trunk_root $chain $delta] != 0} { set changed 1 }

  # The partition clock ports meet at the latest of them: the branches
  # differ by up to 1.4 mm of wire, which spread the ports over 0.146 ns
  # (R12). Chain buffers in front of the earlier branches' gates make up
  # the difference, and the gates stay inside their window.
  set unchained {}
  set latest -1e30
  foreach pair $branch_pairs {
    lassign $pair gate port
    set prefix "trunk_branch[lsearch -exact $branch_pairs $pair]"
    set length [front_length $prefix $gate]
    set free [expr {[::trunk::arrival $port $corner] - $length * $step}]
    lappend unchained $prefix $gate $length $free
    set latest [expr {max($latest, $free)}]
  }
  foreach {prefix gate length free} $unchained {
    set wanted [expr {round(($latest - $free) / $step)}]
    if {$wanted != $length} {
      front_chain $prefix $gate $chain $wanted
      set changed 1
    }
  }

  # clk_mem groups meet at the latest of them with its chain at its
  # shortest, one buffer each.
  set means {}
  set mem_target 0.0
  dict for {name domain} $groups {
    dict set means $name [::trunk::mean_arrival [dict get $leaves $name] $corner]
    if {$domain ne "smp"} {
      set length [llength [::trunk::chain trunk_$name $name]]
      set mem_target [expr {max($mem_target, [dict get $means $name] - ($length - 1) * $step)}]
    }
  }
  set smp_target [expr {[::trunk::mean_arrival $partition_ports $corner] + $internal}]
  set summary [format "regional gates %.3f ns, partition flops %.3f ns, clk_mem %.3f ns" \
                 $gate_latency $smp_target $mem_target]
  foreach pair $branch_pairs {
    append summary [format ", port %s %.3f" [[[lindex $pair 1] getInst] getName] [::trunk::arrival [lindex $pair 1] $corner]]
  }
  dict for {name domain} $groups {
    set mean [dict get $means $name]
    set target [expr {$domain eq "smp" ? $smp_target : $mem_target}]
    set delta [expr {round(($target - $mean) / $step)}]
    append summary [format ", %s %.3f" $name $mean]
    if {$delta != 0 && [::trunk::resize_chain trunk_$name $name $chain $delta] != 0} { set changed 1 }
  }
  utl::info FLW 950 "trunk round $round: $summary"
  if {!$changed} break
  source $::env(TOP_FLOW)/region_members.tcl
  detailed_placement
}
global_connect
trunk_cells 1
trunk_estimate
write_db $::env(RESULTS_DIR)/4_1_trunk.odb

# Group means at the fast corner, for the record: the trim holds the slow
# corner only, and wire-heavy branches lag the others at the fast one.
sta::worst_slack_cmd max
foreach report_corner [lsearch -all -inline -not [sta::scenes] $corner] {
  set summary [format "regional gates %.3f ns" [::trunk::mean_arrival $gate_pins $report_corner]]
  foreach pair $branch_pairs {
    append summary [format ", port %s %.3f" [[[lindex $pair 1] getInst] getName] [::trunk::arrival [lindex $pair 1] $report_corner]]
  }
  dict for {name domain} $groups {
    append summary [format ", %s %.3f" $name [::trunk::mean_arrival [dict get $leaves $name] $report_corner]]
  }
  utl::info FLW 953 "trunk at the $report_corner corner: $summary"
}

# =============================================================================
# Timing repair
# =============================================================================
# The port budgets follow the tree once it is built, so the SDC is read
# again before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
trunk_estimate
repair_timing_helper -setup

# Hold at a partition's inputs is met by the partition's own input hold
# cells, which its view will carry. Those nets, and the port nets in front
# of their port buffers, are kept from hold repair, which would otherwise
# string delay cells along the north edge.
set partition_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk_smp"} continue
    set net [$iterm getNet]
    lappend partition_inputs $net
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach pin [[$driver getInst] getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getBTerms]]} {
          lappend partition_inputs [$pin getNet]
        }
      }
    }
  }
}
set partition_inputs [lsort -unique $partition_inputs]
foreach net $partition_inputs { $net setDoNotTouch 1 }
repair_timing_helper -hold
foreach net $partition_inputs { $net setDoNotTouch 0 }

# Repair buffers inside a region join it before legalization, which would
# otherwise carry them out of every region. The drivers are then sized again
# for the wires that legalization left them, with no new buffer.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(TOP_FLOW)/region_members.tcl
detailed_placement
trunk_estimate
repair_timing_helper -setup -sequence "sizeup,swap"
detailed_placement
check_placement -verbose
global_connect
trunk_estimate

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
