# -----------------------------------------------------------------------------
# reset_tree.tcl: balanced reset tree built region by region
# -----------------------------------------------------------------------------
# The placer's repair leaves rst_smp_n a chain of up to eight small fanout
# buffers, which misses recovery at the far flops. The tree is rebuilt from the
# port buffer down: one subtree for each fence and one for the main region,
# so that no branch has to cross a bank, each level split by location into
# groups of at most the fanout limit.
set block   [ord::get_db_block]
set fanout  $::env(RESET_TREE_FANOUT)
set leaf    [[ord::get_db] findMaster $::env(RESET_TREE_LEAF_BUFFER)]
set branch  [[ord::get_db] findMaster $::env(RESET_TREE_BRANCH_BUFFER)]
set trunk   [[ord::get_db] findMaster $::env(RESET_TREE_ROOT_BUFFER)]
set repeat  [ord::microns_to_dbu $::env(RESET_TREE_REPEAT)]
set port    [$block findBTerm $::env(RESET_TREE_PORT)]

proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      incr inputs
    } elseif {[$pin isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [string match *_buf_* [$master getName]]}]
}

proc pin_location {pin} {
  set box [[$pin getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# =============================================================================
# Old tree
# =============================================================================
# The port buffer stays. Every buffer behind it is removed and its loads
# collected.
set root_net [$port getNet]
set port_buffer NULL
foreach pin [$root_net getITerms] {
  if {[$pin isInputSignal] && [is_buffer [$pin getInst]]} {
    set port_buffer [$pin getInst]
  }
}
if {$port_buffer eq "NULL" || [llength [$root_net getITerms]] != 1} {
  utl::error FLW 920 "[$port getName] does not drive exactly one port buffer"
}
foreach pin [$port_buffer getITerms] {
  if {[$pin isOutputSignal]} {
    set tree_net [$pin getNet]
  }
}

set sinks {}
set doomed {}
set removed 0
set front [list $tree_net]
while {[llength $front]} {
  set net  [lindex $front 0]
  set front [lrange $front 1 end]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend front [$out getNet]
        }
      }
      lappend doomed $inst
    } else {
      lappend sinks $pin
    }
  }
}
foreach inst $doomed {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      set net [$pin getNet]
    }
  }
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 || $net ne $tree_net} {
    foreach pin [$net getITerms] {
      $pin disconnect
    }
    odb::dbNet_destroy $net
  }
  incr removed
}
foreach pin $sinks {
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
}

# =============================================================================
# Grouping
# =============================================================================
# A group of n sinks takes the fewest levels that the fanout allows, and is
# cut into as many parts as the level below can serve, each cut at the
# matching rank along the wider spread of its sinks.
proc split_sinks {sinks parts} {
  if {$parts <= 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs [lmap pin $sinks {lindex [pin_location $pin] 0}]
  set ys [lmap pin $sinks {lindex [pin_location $pin] 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set ranked [lsort -integer -index 0 [lmap pin $sinks {list [lindex [pin_location $pin] $axis] $pin}]]
  set low_parts [expr {$parts / 2}]
  set cut [expr {round(double([llength $ranked]) * $low_parts / $parts)}]
  set low  [lmap item [lrange $ranked 0 [expr {$cut - 1}]] {lindex $item 1}]
  set high [lmap item [lrange $ranked $cut end] {lindex $item 1}]
  return [concat [split_sinks $low $low_parts] [split_sinks $high [expr {$parts - $low_parts}]]]
}

proc parts_needed {count fanout} {
  set below 1
  while {$below * $fanout < $count} {
    set below [expr {$below * $fanout}]
  }
  return [expr {($count + $below - 1) / $below}]
}

proc centre {sinks} {
  set x 0
  set y 0
  foreach pin $sinks {
    lassign [pin_location $pin] px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# =============================================================================
# New tree
# =============================================================================
set ::reset_tree_count 0

proc new_buffer {block master driver_net location group} {
  while {[$block findInst "reset_tree_$::reset_tree_count"] ne "NULL" ||
         [$block findNet "reset_tree_net_$::reset_tree_count"] ne "NULL"} {
    incr ::reset_tree_count
  }
  set inst [odb::dbInst_create $block $master "reset_tree_$::reset_tree_count"]
  set net  [odb::dbNet_create $block "reset_tree_net_$::reset_tree_count"]
  lassign $location x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $driver_net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  return $net
}

proc build {block net sinks group fanout leaf branch} {
  if {[llength $sinks] <= $fanout} {
    foreach pin $sinks {
      $pin connect $net
    }
    return
  }
  foreach part [split_sinks $sinks [parts_needed [llength $sinks] $fanout]] {
    if {[llength $part] == 0} {
      continue
    }
    set master [expr {[llength $part] <= $fanout ? $leaf : $branch}]
    set below [new_buffer $block $master $net [centre $part] $group]
    build $block $below $part $group $fanout $leaf $branch
  }
}

# One subtree for each fence and one for the unfenced logic. A bank
# channel's subtree starts at the channel's east end, so that its branch from
# the port runs up the east column and never over a bank. A root further from
# the port buffer than the repeat distance is fed by a repeater halfway up
# the column, above the port buffer.
set regions {}
foreach pin $sinks {
  dict lappend regions [[$pin getInst] getGroup] $pin
}
lassign [$port_buffer getLocation] port_x port_y
dict for {group members} $regions {
  set location [centre $members]
  if {$group ne "NULL" && [string match bank*_channel [[$group getRegion] getName]]} {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set location [list [expr {[$box xMax] - 2 * [$trunk getWidth]}] \
                       [expr {min(max([lindex $location 1], [$box yMin] + [$trunk getHeight]), [$box yMax] - [$trunk getHeight])}]]
  }
  lassign $location x y
  set feed $tree_net
  if {abs($x - $port_x) + abs($y - $port_y) > $repeat} {
    set feed [new_buffer $block $trunk $tree_net [list $port_x [expr {($port_y + $y) / 2}]] NULL]
  }
  set root [new_buffer $block $trunk $feed $location $group]
  build $block $root $members $group $fanout $leaf $branch
}
utl::info FLW 921 [format "reset tree: %d buffers removed, %d sinks in %d regions, %d buffers added" \
  $removed [llength $sinks] [dict size $regions] [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] reset_tree_*]]]
