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
set leaves {}
dict for {name domain} $groups {
  dict set leaves $name [::trunk::sinks [$block findNet $name]]
}
set internal [::trunk::partition_latency $::env(PARTITION_SLOW_LIB) $::env(TRUNK_PARTITION_LATENCY)]

proc trunk_cells {locked} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match trunk_* [$inst getName]]} continue
    $inst setDoNotTouch $locked
    $inst setPlacementStatus [expr {$locked ? "LOCKED" : "PLACED"}]
  }
  foreach net [::trunk_rc::trunk_nets] { $net setDoNotTouch $locked }
}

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
