# -----------------------------------------------------------------------------
# place.tcl: new cells placed, clocked and stitched into scan
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_netlist.odb eco_0_start.sdc
source [file join [file dirname [info script]] trunk_hold.tcl]
set block [ord::get_db_block]

proc read_names {path} {
  set stream [open $path]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  return $names
}

set cells {}
foreach name [read_names $::env(ECO_RESULTS)/eco_1_cells.txt] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 830 "no new cell $name" }
  lappend cells $inst
}
set touched {}
foreach name [read_names $::env(ECO_RESULTS)/eco_1_nets.txt] { dict set touched $name 1 }

# =============================================================================
# Fanout of the new loads
# =============================================================================
# Nets that the ECO keeps are timed on the released extraction, and a new
# net carries its pins' load alone.
source [file join [file dirname [info script]] .. flow common corner_spef.tcl]
set_propagated_clock [all_clocks]
read_corner_spef $::env(ECO_RESULTS)/eco_0_start.spef

set repair_lines {}
set serial 0

proc module_of {inst} {
  set name [$inst getName]
  return [expr {[string first / $name] < 0 ? "" : "[file dirname $name]/"}]
}

# A new cell between a net and some of its loads
proc split_net {net loads master kind} {
  set module [module_of [[lindex $loads 0] getInst]]
  incr ::serial
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] "${module}eco_${kind}_$::serial"]
  set inner [odb::dbNet_create $::block "${module}eco_${kind}_net_$::serial"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $inner
  lappend ::cells $inst
  dict set ::new [$inst getName] 1
  dict set ::touched [$net getName] 1
  dict set ::touched [$inner getName] 1
  return $inst
}

# Antenna diodes count as capacitance, not as fanout.
proc input_loads {net} {
  return [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" ? $iterm : [continue]}
  }]
}

# A released net that the new loads take past the Liberty fanout limit
# keeps its released loads, and the new ones move behind a buffer.
set new_cells {}
foreach inst $cells { dict set new_cells [$inst getName] 1 }
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set loads [input_loads $net]
  if {[llength $loads] + [llength [$net getBTerms]] <= $::env(ECO_MAX_FANOUT)} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [dict exists $new_cells [$driver getName]]} continue
  set moved [lmap iterm $loads { expr {[dict exists $new_cells [[$iterm getInst] getName]] ? $iterm : [continue]} }]
  if {![llength $moved]} continue
  set buffer [split_net $net $moved $::env(ECO_FANOUT_BUFFER) fanout]
  lappend repair_lines [format "fanout %-44s %d loads, %d new behind %s" $name [llength $loads] [llength $moved] [$buffer getName]]
}

# =============================================================================
# Start places
# =============================================================================
# Each new cell starts at the mean of the centres of its nets, a net's
# centre taken over its placed pins. Nets of more than ECO_NET_PINS pins
# (enables, resets) are left out, so that they do not pull the cells apart.
proc placed {inst} {
  return [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
}

set new {}
foreach inst $cells { dict set new [$inst getName] 1 }
set position {}

proc net_centre {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $::position $name]} {
      lassign [dict get $::position $name] x y
    } elseif {[placed $inst] && ![dict exists $::new $name]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    } else {
      continue
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  return [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {}}]
}

proc spread {cells rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $::env(ECO_NET_PINS)} continue
        set centre [net_centre $net]
        if {![llength $centre]} continue
        set sum_x [expr {$sum_x + [lindex $centre 0]}]
        set sum_y [expr {$sum_y + [lindex $centre 1]}]
        incr count
      }
      if {$count} {
        dict set ::position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

spread $cells 20

# =============================================================================
# Clock leaves
# =============================================================================
# A new flop is clocked from the nearest leaf net of its module's flops that
# has room under the Liberty fanout limit. A leaf is a net on the clock pins
# of released flops, driven by a buffer of the tree. The leaf then pulls the
# flop's start place like its other nets.
set flops [lmap inst $cells { expr {[[$inst getMaster] isSequential] ? $inst : [continue]} }]
set leaves {}
foreach inst [$block getInsts] {
  if {[dict exists $new [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set module [file dirname [$inst getName]]
  dict set leaves $module [[$clock getNet] getName] 1
}
proc load_count {net} {
  return [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set clock_lines {}
foreach inst $flops {
  set module [file dirname [$inst getName]]
  if {![dict exists $leaves $module]} { utl::error FLW 835 "no clock leaf among the flops of $module" }
  lassign [dict get $position [$inst getName]] x y
  set best ""
  set best_distance 1e18
  foreach name [dict keys [dict get $leaves $module]] {
    set net [$block findNet $name]
    set source [driver $net]
    if {$source eq "" || [[$source getMaster] isSequential] || [$source findITerm GCLK] ne "NULL"} continue
    if {[load_count $net] + 1 > $::env(ECO_LEAF_FANOUT)} continue
    lassign [centre $source] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 836 "no clock leaf of $module with room for [$inst getName]" }
  [$inst findITerm CLK] connect $best
  dict set touched [$best getName] 1
  lappend clock_lines [format "clock %-50s %-36s %d loads, driver %.1f um away" [$inst getName] [$best getName] \
    [load_count $best] [ord::dbu_to_microns [expr {int($best_distance)}]]]
}

# =============================================================================
# Hold of the new cones
# =============================================================================
# The data pins that the ECO gives a new cone are held to ECO_HOLD_GUARD at
# every corner, a delay cell at a time. The guard stands above the flow's
# hold margin, since a new net's wire is not in the timing here.
package require json
set stream [open $::env(ECO_PATCH_JSON)]
set patch [json::json2dict [read $stream]]
close $stream
proc plain {name} {
  set name [string map {\\ ""} $name]
  set cut [string first {$_} $name]
  return [expr {$cut < 0 ? $name : [string range $name 0 [expr {$cut - 1}]]}]
}
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} { dict set registers [plain [$inst getName]] $inst }
}
set endpoints {}
foreach item [concat [lmap flop [dict get $patch flops] { dict get $flop base }] \
                     [lmap item [dict get $patch reconnect] { dict get $item register }]] {
  if {![dict exists $registers $item]} { utl::error FLW 841 "no register $item for its hold check" }
  lappend endpoints [dict get $registers $item]
}
proc endpoint_slack {name kind} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { utl::error FLW 842 "no pin $name in the timing graph" }
  return [get_property $pin $kind]
}
foreach inst $endpoints {
  set name "[$inst getName]/D"
  set first [endpoint_slack $name slack_min]
  set delays 0
  while {[endpoint_slack $name slack_min] < $::env(ECO_HOLD_GUARD)} {
    if {$delays == $::env(ECO_HOLD_CELLS)} {
      utl::error FLW 843 "$name holds [endpoint_slack $name slack_min] ns after $delays delay cells"
    }
    set iterm [$inst findITerm D]
    split_net [$iterm getNet] [list $iterm] $::env(ECO_HOLD_CELL) hold
    incr delays
  }
  set setup [endpoint_slack $name slack_max]
  if {$setup < $::env(ECO_SETUP_MARGIN)} {
    utl::error FLW 844 "$name has $setup ns of setup slack after $delays delay cells"
  }
  lappend repair_lines [format "hold   %-44s %+.3f ns, %d delay cells, then %+.3f ns, setup %+.3f ns" $name \
    $first $delays [endpoint_slack $name slack_min] $setup]
}

spread $cells 20

foreach inst $cells {
  if {![dict exists $position [$inst getName]]} {
    utl::error FLW 831 "new cell [$inst getName] has no placed neighbour"
  }
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] [expr {int($y - [[$inst getMaster] getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# =============================================================================
# Keep-out along the trunk
# =============================================================================
# Placement blockages cover the trunk's wires and cells, widened by
# ECO_TRUNK_KEEP_OUT, near the new cells. They are removed after detailed
# placement.
lassign [trunk_blockages [trunk_nets] $cells $::env(ECO_TRUNK_KEEP_OUT)] blockages boxes

# =============================================================================
# Detailed placement
# =============================================================================
# Released cells are locked, so that only the new cells move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
check_placement -verbose

set moved 0.0
foreach inst $cells {
  lassign [dict get $position [$inst getName]] x y
  set box [$inst getBBox]
  set moved [expr {max($moved, abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y))}]
}
check_keep_out $cells $boxes
utl::info FLW 834 "[llength $cells] new cells placed, at most [format %.1f [ord::dbu_to_microns [expr {int($moved)}]]] um from their start"

# =============================================================================
# Scan chains
# =============================================================================
# A chain is followed from its port buffer through scan data pins and the
# buffers and delay cells that hold repair put between them.
proc chain_next {net} {
  set queue [list $net]
  set found {}
  set seen {}
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || [string match scan_out_gate_* [$inst getName]]} {
        lappend found $iterm
      } elseif {[regexp {_(buf|dlygate)} [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 837 "scan path from [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc chain {bit} {
  set net [$::block findNet "scan_in_buffered_$bit"]
  if {$net eq "NULL"} { utl::error FLW 838 "no scan input net of chain $bit" }
  set links {}
  while {1} {
    set iterm [chain_next $net]
    lappend links $iterm
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "SCD"} break
    set net [[$inst findITerm Q] getNet]
  }
  return $links
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Each new flop joins a chain of its clock between the two links where it
# adds the least wire, taking the scan data net of the link after it and
# that link's scan enable.
set report [open $::env(ECO_RESULTS)/eco_2_place.txt w]
puts $report [join $repair_lines "\n"]
puts $report [join $clock_lines "\n"]
package require json
set stream [open $::env(ECO_PATCH_JSON)]
set flop_clocks {}
foreach flop [dict get [json::json2dict [read $stream]] flops] {
  dict set flop_clocks [dict get $flop name] [dict get $flop clock]
}
close $stream

set bit $::env(SCAN_FIRST_BIT)
set chains {}
foreach clock $::env(SCAN_CHAIN_CLOCKS) {
  dict lappend chains $clock $bit
  incr bit
}
foreach inst $flops {
  set clock [dict get $flop_clocks [$inst getName]]
  if {![dict exists $chains $clock]} { utl::error FLW 839 "no scan chain of $clock" }
  set best ""
  set best_cost 1e18
  foreach bit [dict get $chains $clock] {
    set links [chain $bit]
    set previous [$block findInst "scan_in_buffer_$bit"]
    foreach link $links {
      set next [$link getInst]
      set cost [expr {[distance $previous $inst] + [distance $inst $next] - [distance $previous $next]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $bit $link $previous [llength $links]]
      }
      set previous $next
    }
  }
  lassign $best bit link previous length
  set next [$link getInst]
  set shift [$link getNet]
  set enable [$next findITerm SCE]
  if {$enable eq "NULL"} { set enable [$previous findITerm SCE] }
  if {$enable eq "NULL"} { utl::error FLW 840 "no scan enable beside [$inst getName]" }
  $link disconnect
  [$inst findITerm SCD] connect $shift
  $link connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCE] connect [$enable getNet]
  foreach net [list $shift [[$inst findITerm Q] getNet] [$enable getNet]] { dict set touched [$net getName] 1 }
  puts $report [format "scan  %-50s chain %d of %d links, after %s, before %s, %.1f um more" [$inst getName] \
    $bit $length [$previous getName] [$next getName] [ord::dbu_to_microns [expr {int($best_cost)}]]]
}
foreach bit [lsort -unique [concat {*}[dict values $chains]]] {
  puts $report "chain $bit: [expr {[llength [chain $bit]] - 1}] flops"
}
close $report

global_connect
set listed [open $::env(ECO_RESULTS)/eco_2_cells.txt w]
foreach inst $cells { puts $listed [$inst getName] }
close $listed
set listed [open $::env(ECO_RESULTS)/eco_2_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} { puts $listed $name }
}
close $listed
orfs_write_db $::env(ECO_RESULTS)/eco_2_place.odb

# The routing stage's scratch session starts from the DEF.
write_def $::env(ECO_RESULTS)/eco_2_place.def
