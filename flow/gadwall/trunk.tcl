# -----------------------------------------------------------------------------
# trunk.tcl: clock trunk, taps and delay chains ahead of the tree
# -----------------------------------------------------------------------------
source $::env(TOP_FLOW)/trunk_procs.tcl
set block  [ord::get_db_block]
set row    [[[lindex [$block getRows] 0] getSite] getHeight]
set chain  $::env(TRUNK_CHAIN_BUFFER)
set tap    $::env(TRUNK_TAP_BUFFER)
set head   $::env(TRUNK_HEAD_BUFFER)
set corner $::env(TRUNK_CORNER)

# =============================================================================
# Non-default rule
# =============================================================================
# Trunk wires run at double width and spacing, and stay under 5 um on
# TopMetal2 so that the wide-metal spacing rule never applies.
create_ndr -name trunk \
  -width   [list {*}$::env(TRUNK_NDR_WIDTH)] \
  -spacing [list {*}$::env(TRUNK_NDR_SPACING)]
set ndr [$block findNonDefaultRule trunk]

proc trunk_wire {net} {
  upvar ndr ndr
  $net setNonDefaultRule $ndr
  $net setSigType CLOCK
  lappend ::trunk_nets $net
}
set ::trunk_nets {}

# =============================================================================
# Clock loads
# =============================================================================
# A regional gate is a clock gate whose output drives the sg13g2_buf_16 of
# gadwall_clock_gate. Its branch serves a partition, or else the packer.
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL"} { error "trunk: port $name has no net" }
  return $net
}

set regional {}
set branches {}
set packer_drive ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set drive [$iterm getInst]
    if {![$iterm isInputSignal] || [[$drive getMaster] getName] ne $::env(TRUNK_GATE_DRIVER)} continue
    lappend regional $inst
    set reaches_partition 0
    foreach load [[[::trunk::output_pin $drive] getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] eq $::env(PARTITION_MASTER)} { set reaches_partition 1 }
    }
    if {$reaches_partition} {
      lappend branches [[::trunk::output_pin $drive] getNet]
    } else {
      set packer_drive $drive
    }
  }
}
if {[llength $regional] != 5 || [llength $branches] != 4 || $packer_drive eq ""} {
  error "trunk: found [llength $regional] regional gates and [llength $branches] partition branches"
}

# Loads of a net by kind (regional gates, inferred gates, macros, the rest),
# and by side of a line where one is given.
proc split_loads {net {east_of ""}} {
  upvar regional regional
  set groups [dict create direct {} gates {} regional {} macros {}]
  if {$east_of ne ""} {
    set groups {}
    foreach side {west east} {
      foreach kind {direct gates regional macros} { dict set groups ${side}_$kind {} }
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst in $regional} {
      set kind regional
    } elseif {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
      set kind gates
    } elseif {[[$inst getMaster] isBlock]} {
      set kind macros
    } else {
      set kind direct
    }
    if {$east_of ne ""} {
      lassign [$inst getLocation] x y
      set kind "[expr {$x > $east_of ? "east" : "west"}]_$kind"
    }
    dict lappend groups $kind $iterm
  }
  return $groups
}

# A tap buffer in front of a group of loads, at their centroid. The group is
# named after the net that the tap drives.
proc tap_group {prefix master net loads {place ""}} {
  if {![llength $loads]} { return "" }
  if {$place eq ""} { set place [::trunk::centroid $loads] }
  regsub {^trunk_} $prefix "" group
  ::trunk::buffer_loads "${prefix}_0" $master $net $loads {*}$place $group
  return $group
}

# A chain of its own in front of each inferred clock gate, at the gate, so
# that the gates' unequal trees can each be brought to the target.
proc gate_groups {prefix net loads domain} {
  set found {}
  set index 0
  foreach load $loads {
    set box [[$load getInst] getBBox]
    set place [list [$box xMin] [$box yMin]]
    lappend found [tap_group ${prefix}_gate$index $::env(TRUNK_CHAIN_BUFFER) $net [list $load] $place] $domain
    incr index
  }
  return $found
}

# =============================================================================
# clk_smp spine, root and ungated branch
# =============================================================================
# The spine runs from the north pin down channel 1-2 to the root, which
# stands below the partition row under the pin. The root chain drives the
# five regional gates and the head of the ungated branch, which feeds the
# branch's flops and each inferred gate apart, so that each can be delayed
# on its own and no net has more than eight loads.
set smp_net [port_net clk_smp]
set partition_bottom 1e30
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set partition_bottom [expr {min($partition_bottom, [[$inst getBBox] yMin])}]
  }
}
set spine_x [[[lindex [[$block findBTerm clk_smp] getBPins] 0] getBBox] xMin]
set root_place [list $spine_x [expr {$partition_bottom - 5 * $row}]]

set smp_loads [split_loads $smp_net]
set root_loads [concat {*}[dict values $smp_loads]]
::trunk::buffer_loads trunk_root_0 $::env(TRUNK_ROOT_BUFFER) $smp_net $root_loads {*}$root_place trunk_root
set root_net [$block findNet trunk_root]
trunk_wire $smp_net
trunk_wire $root_net

set ungated_loads [concat [dict get $smp_loads direct] [dict get $smp_loads gates] [dict get $smp_loads macros]]
::trunk::buffer_loads trunk_smp_head_0 $tap $root_net $ungated_loads {*}$root_place clk_smp_ungated
set ungated_net [$block findNet clk_smp_ungated]

set groups {}
lappend groups [tap_group trunk_clk_smp_direct $tap $ungated_net [dict get $smp_loads direct] $root_place] smp
lappend groups {*}[gate_groups trunk_clk_smp $ungated_net [dict get $smp_loads gates] smp]
lappend groups [tap_group trunk_clk_smp_macros $chain $ungated_net [dict get $smp_loads macros]] smp

# =============================================================================
# Partition branches and packer branch
# =============================================================================
# Each partition branch is the regional gate's buf_16 net itself. The packer
# branch carries the packer gate's clock to taps at the packer's loads.
foreach net $branches { trunk_wire $net }

set packer_net [[::trunk::output_pin $packer_drive] getNet]
set packer_loads [split_loads $packer_net]
set packer_place [::trunk::centroid [concat [dict get $packer_loads direct] [dict get $packer_loads gates]]]
lappend groups [tap_group trunk_clk_packer_direct $tap $packer_net [dict get $packer_loads direct] $packer_place] smp
lappend groups {*}[gate_groups trunk_clk_packer $packer_net [dict get $packer_loads gates] smp]
lappend groups [tap_group trunk_clk_packer_macros $chain $packer_net [dict get $packer_loads macros]] smp
trunk_wire $packer_net

# =============================================================================
# clk_cfg
# =============================================================================
set cfg_net [port_net clk_cfg]
set cfg_loads [split_loads $cfg_net]
lappend groups [tap_group trunk_clk_cfg_direct $tap $cfg_net [dict get $cfg_loads direct]] smp
lappend groups {*}[gate_groups trunk_clk_cfg $cfg_net [dict get $cfg_loads gates] smp]
lappend groups [tap_group trunk_clk_cfg_macros $chain $cfg_net [dict get $cfg_loads macros]] smp

# =============================================================================
# clk_mem west and east clusters
# =============================================================================
# A head buffer at the west pin drives the taps of the west cluster and a
# chain of repeaters that carries the east branch across the block to the
# east cluster's taps. Unrepeated, that branch ran 5.7 mm on Metal5 and
# reached its taps at 2.67 ns of slew (R12): the router does not keep the
# trunk on the top metals.
set mem_net [port_net clk_mem]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set mem_loads [split_loads $mem_net $middle]
set mem_pin [[lindex [[$block findBTerm clk_mem] getBPins] 0] getBBox]
set core [$block getCoreArea]
set head_place [list [expr {[$core xMin] + 4 * $row}] [$mem_pin yMin]]
set all_mem [concat {*}[dict values $mem_loads]]
::trunk::buffer_loads trunk_mem_head_0 $head $mem_net $all_mem {*}$head_place clk_mem_trunk
set mem_trunk [$block findNet clk_mem_trunk]
trunk_wire $mem_trunk

set east_mem [concat [dict get $mem_loads east_direct] [dict get $mem_loads east_gates] [dict get $mem_loads east_macros]]
set east_place [::trunk::centroid $east_mem]
lassign $head_place head_x head_y
lassign $east_place east_x east_y
set spacing [ord::microns_to_dbu $::env(TRUNK_REPEATER_SPACING)]
set repeaters [expr {max(1, int(ceil((abs($east_x - $head_x) + abs($east_y - $head_y)) / double($spacing))))}]
set loads $east_mem
set east_net_name clk_mem_east
for {set index $repeaters} {$index >= 1} {incr index -1} {
  set fraction [expr {double($index) / $repeaters}]
  set x [expr {$head_x + $fraction * ($east_x - $head_x)}]
  set y [expr {$head_y + $fraction * ($east_y - $head_y)}]
  set name [expr {$index == $repeaters ? "clk_mem_east" : "clk_mem_east_$index"}]
  set repeater [::trunk::buffer_loads trunk_mem_east_$index $::env(TRUNK_REPEATER_BUFFER) $mem_trunk $loads $x $y $name]
  trunk_wire [$block findNet $name]
  set loads [list [::trunk::input_pin $repeater]]
}
set mem_east [$block findNet clk_mem_east]
utl::info FLW 944 "trunk: clk_mem east branch with $repeaters repeaters"

set west_place [::trunk::centroid [concat [dict get $mem_loads west_direct] [dict get $mem_loads west_gates] [dict get $mem_loads west_macros]]]
lappend groups [tap_group trunk_clk_mem_west_direct $tap $mem_trunk [dict get $mem_loads west_direct] $west_place] mem
lappend groups {*}[gate_groups trunk_clk_mem_west $mem_trunk [dict get $mem_loads west_gates] mem]
lappend groups [tap_group trunk_clk_mem_west_macros $chain $mem_trunk [dict get $mem_loads west_macros]] mem
lappend groups [tap_group trunk_clk_mem_east_direct $tap $mem_east [dict get $mem_loads east_direct]] mem
lappend groups {*}[gate_groups trunk_clk_mem_east $mem_east [dict get $mem_loads east_gates] mem]
lappend groups [tap_group trunk_clk_mem_east_macros $chain $mem_east [dict get $mem_loads east_macros]] mem

set ::trunk_groups {}
foreach {name domain} $groups {
  if {$name ne ""} { lappend ::trunk_groups $name $domain }
}
utl::info FLW 940 "trunk: groups [dict keys $::trunk_groups]"

# =============================================================================
# Latency at the regional gates
# =============================================================================
# The root chain is sized so that the gates' clock pins are reached at the
# target latency at the slow corner, as far as the placement estimate goes.
set_propagated_clock [all_clocks]
set gate_pins [lmap gate $regional { $gate findITerm CLK }]
set step $::env(TRUNK_STEP_ESTIMATE)
for {set round 0} {$round < 4} {incr round} {
  trunk_estimate
  sta::worst_slack_cmd max
  set latency [::trunk::mean_arrival $gate_pins $corner]
  set delta [expr {round(($::env(TRUNK_GATE_LATENCY) - $latency) / $step)}]
  utl::info FLW 941 [format "trunk: regional gates at %.3f ns, root chain %+d" $latency $delta]
  if {$delta == 0} break
  ::trunk::resize_chain trunk_root trunk_root $chain $delta
}

# =============================================================================
# Delay chains, first estimate
# =============================================================================
# clk_smp and clk_cfg leaves are aimed at the partitions' flops, which are
# reached at the partition port plus the partition's internal latency. The
# tree below each tap is not built yet, so a planned figure stands in for
# it, and the chains are trimmed again once the tree is built. The clk_mem
# chains wait for the tree, which sets their balance.
set partition_ports {}
foreach net $branches {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend partition_ports $iterm }
  }
}
trunk_estimate
sta::worst_slack_cmd max
set internal [::trunk::partition_latency $::env(PARTITION_SLOW_LIB) $::env(TRUNK_PARTITION_LATENCY)]
set smp_target [expr {[::trunk::mean_arrival $partition_ports $corner] + $internal}]

dict for {name domain} $::trunk_groups {
  if {$domain ne "smp"} continue
  set estimate [expr {$::env(TRUNK_TREE_ESTIMATE) + ([string match *_gate* $name] ? $::env(TRUNK_GATE_ESTIMATE) : 0)}]
  set out [lindex [lmap iterm [[$block findNet $name] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set target [expr {$smp_target - $estimate}]
  set latency [::trunk::arrival $out $corner]
  set delta [expr {max(0, round(($target - $latency) / $step))}]
  ::trunk::resize_chain trunk_$name $name $chain $delta
  utl::info FLW 942 [format "trunk: %-22s at %.3f ns, aimed at %.3f ns, %d buffers added" $name $latency $target $delta]
}

# =============================================================================
# Placement of the trunk
# =============================================================================
# New cells take their supplies, join the region they stand in, are
# legalized, and then stay where they are and as they are through the tree,
# repair and detailed placement.
global_connect
source $::env(TOP_FLOW)/region_members.tcl
detailed_placement
set ::trunk_cells {}
foreach inst [$block getInsts] {
  if {![string match trunk_* [$inst getName]]} continue
  lappend ::trunk_cells $inst
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
}
foreach net $::trunk_nets { $net setDoNotTouch 1 }
trunk_estimate

# =============================================================================
# Tree nets
# =============================================================================
# The tree is built on the nets below the taps and below every inferred
# clock gate, and on nothing above them, so that the trunk is not buffered
# again. The IHP fanout limit of 8 binds the leaves.
set tree_nets [lsearch -all -inline -not [dict keys $::trunk_groups] *_gate*]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL) && $inst ni $regional} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_TREE_BUFFERS) \
  -clk_nets [join $tree_nets " "]]
utl::info FLW 943 "trunk: [llength $::trunk_cells] trunk cells, tree on [llength $tree_nets] nets"

# The groups travel to the hook after the tree in the database.
odb::dbStringProperty_create $block trunk_groups $::trunk_groups
