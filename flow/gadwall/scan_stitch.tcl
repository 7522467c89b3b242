# -----------------------------------------------------------------------------
# scan_stitch.tcl: the top's own chains, one clock domain each
# -----------------------------------------------------------------------------
set block     [ord::get_db_block]
set first_bit $::env(SCAN_FIRST_BIT)
set clocks    $::env(SCAN_CHAIN_CLOCKS)
set strip     [ord::microns_to_dbu $::env(SCAN_STRIP)]
set buffer    [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
set out_gate  [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)]
set out_buffer [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
set enable    [[$block findBTerm scan_en] getNet]

# =============================================================================
# Scan flops by clock domain
# =============================================================================
# Each register goes with the clock that reaches it, through any gate. The
# partitions and SRAMs have no scan input and are left out.
set domain_of {}
foreach clock [lsort -unique $clocks] {
  foreach cell [all_registers -cells -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[dict exists $domain_of [$inst getName]]} {
      utl::error FLW 920 "[$inst getName] is clocked by $clock and [dict get $domain_of [$inst getName]]"
    }
    dict set domain_of [$inst getName] $clock
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || ![[$inst getMaster] isSequential]} continue
  incr scan_flops
  if {![dict exists $domain_of [$inst getName]]} {
    utl::error FLW 921 "scan flop [$inst getName] is reached by none of the clocks $clocks"
  }
}

# =============================================================================
# Synchronizer pairs
# =============================================================================
# A synchronizer's first stage is stitched straight into its own second
# stage, which its output already feeds, so that no chain ends on it and it
# drives nothing but that flop.
set follower {}
set followed {}
foreach name [dict keys $domain_of] {
  if {![string match $::env(SCAN_SYNC_FIRST_STAGE) $name]} continue
  set inst [$block findInst $name]
  set next {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain_of [[$iterm getInst] getName]]} {
      lappend next [[$iterm getInst] getName]
    }
  }
  if {[llength $next] != 1} {
    utl::error FLW 922 "synchronizer stage $name feeds [llength $next] scan flops, not its second stage alone"
  }
  dict set follower $name [lindex $next 0]
  dict set followed [lindex $next 0] $name
}

# =============================================================================
# Chain order
# =============================================================================
# The flops of a domain are grouped by the clock gate that drives them, and
# a flop on the free tree is a group of its own. Groups and the flops within
# them are visited in a serpentine over upright strips of the placement,
# west to east, and that visit is cut into the domain's chains. A chain then
# steps between branches of different latency only from one group to the
# next, where hold repair places a delay, and not at every second flop as in
# R15. A second stage travels with its first stage.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc serpentine {places strip} {
  set keyed {}
  foreach {name x y} $places {
    set band [expr {int($x / $strip)}]
    lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] $name]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

proc domain_order {block names strip follower followed} {
  set groups {}
  foreach name $names {
    if {[dict exists $followed $name]} continue
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set group [clock_group $inst]
    if {$group eq ""} { set group "free:$name" }
    dict lappend groups $group $name $x $y
  }
  set centres {}
  dict for {group places} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach {name x y} $places {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [expr {[llength $places] / 3}]
    lappend centres $group [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
  set order {}
  foreach group [serpentine $centres $strip] {
    foreach name [serpentine [dict get $groups $group] $strip] {
      lappend order [expr {[dict exists $follower $name] ? [list $name [dict get $follower $name]] : [list $name]}]
    }
  }
  return $order
}

set chain_count [dict create]
foreach clock $clocks { dict incr chain_count $clock }

set chains {}
foreach clock [dict keys $chain_count] {
  set names [dict keys [dict filter $domain_of value $clock]]
  set units [domain_order $block $names $strip $follower $followed]
  set count [llength $names]
  set pieces [dict get $chain_count $clock]
  set length [expr {($count + $pieces - 1) / $pieces}]
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    utl::error FLW 923 "$count $clock scan flops need chains of $length, over $::env(SCAN_MAX_LENGTH)"
  }
  set cut {}
  set piece {}
  set done 0
  foreach unit $units {
    lappend piece {*}$unit
    incr done [llength $unit]
    if {$done >= ([llength $cut] + 1) * $count / double($pieces) - 0.5} {
      lappend cut $piece
      set piece {}
    }
  }
  if {[llength $piece]} { lappend cut $piece }
  if {[llength $cut] != $pieces} {
    utl::error FLW 924 "$clock flops cut into [llength $cut] chains, not $pieces"
  }
  foreach piece $cut {
    if {[llength $piece] > $::env(SCAN_MAX_LENGTH)} {
      utl::error FLW 931 "a $clock chain holds [llength $piece] flops, over $::env(SCAN_MAX_LENGTH)"
    }
  }
  dict set chains $clock $cut
}

# =============================================================================
# Stitching
# =============================================================================
# A chain runs from its scan_in port through a port buffer to the first SCD,
# from every Q to the next SCD, and from the last Q to scan_out, which then
# no longer takes the RTL's tie-off. The last Q passes an AND gate with
# scan_en, so that scan_out stays low in functional mode as in the RTL and
# never shows a chain end loaded from unread bank data.
proc port_buffer {block master name port} {
  set box  [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set bit $first_bit
set taken [dict create]
foreach clock $clocks {
  dict incr taken $clock
  set members [lindex [dict get $chains $clock] [expr {[dict get $taken $clock] - 1}]]
  set scan_in  [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 925 "no scan_in\[$bit\] or scan_out\[$bit\] port for a $clock chain"
  }
  if {[dict exists $follower [lindex $members end]]} {
    utl::error FLW 926 "chain $bit ends on synchronizer stage [lindex $members end]"
  }

  # scan_in port buffer
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_port_$bit"]
    $scan_in connect $port_net
  }
  set input [port_buffer $block $buffer "scan_in_buffer_$bit" $scan_in]
  set shift [odb::dbNet_create $block "scan_in_buffered_$bit"]
  [$input findITerm A] connect $port_net
  [$input findITerm X] connect $shift

  # flop to flop
  foreach name $members {
    set inst [$block findInst $name]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $shift
    set shift [[$inst findITerm Q] getNet]
    if {$shift eq "NULL"} {
      set shift [odb::dbNet_create $block "${name}_scan_q"]
      [$inst findITerm Q] connect $shift
    }
  }

  # scan_out gate and port buffer, replacing the tie-off
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set output [port_buffer $block $out_gate "scan_out_gate_$bit" $scan_out]
  set gated [odb::dbNet_create $block "scan_out_gated_$bit"]
  [$output findITerm A] connect $shift
  [$output findITerm B] connect $enable
  [$output findITerm X] connect $gated
  set driver [port_buffer $block $out_buffer "scan_out_buffer_$bit" $scan_out]
  set port_net [odb::dbNet_create $block "scan_out_port_$bit"]
  [$driver findITerm A] connect $gated
  [$driver findITerm X] connect $port_net
  $scan_out connect $port_net

  # The tie-off is a cell with no inputs, removed once it drives nothing.
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {![llength [lmap pin [$tie getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  utl::info FLW 927 "chain $bit: [llength $members] $clock flops"
  incr bit
}

# =============================================================================
# Port clocks
# =============================================================================
# The SDC times each chain's ports against that chain's clock. A chain whose
# ports the SDC gives to another clock would show as a crossing, so the two
# are compared here, on scan_out through the chain's side of its gate.
set bit $first_bit
foreach clock $clocks {
  foreach {port direction} [list "scan_in\[$bit\]" -from "scan_out\[$bit\]" -to] {
    set through {}
    if {$direction eq "-to"} {
      set through [list -through [get_pins scan_out_gate_$bit/A]]
    }
    set path [lindex [find_timing_paths $direction [get_ports $port] {*}$through -path_delay max -unconstrained] 0]
    if {$path eq ""} { utl::error FLW 928 "no timing path through $port" }
    foreach side {startpoint_clock endpoint_clock} {
      set found [get_property $path $side]
      set name [expr {$found eq "" ? "no clock" : [get_property $found name]}]
      if {$name ne $clock} {
        utl::error FLW 929 "$port is timed against $name, its chain is on $clock"
      }
    }
  }
  incr bit
}
utl::info FLW 930 "stitched $scan_flops scan flops into [llength $clocks] chains from scan_in\[$first_bit\]"
