# -----------------------------------------------------------------------------
# antenna_guard.tcl: diodes at hardened blocks and input ports
# -----------------------------------------------------------------------------
# The partition's abstract carries no antenna values, and an SRAM's own wire
# behind its pins takes up to 41% of the technology LEF's cumulative limit.
# The kit's rules count a driver's diffusion only from the metal that joins
# it, and check_antennas counts a driver on any layer, so a top wire into a
# hardened block, a wire that a hardened block drives to a top gate, or a
# wire from an input port, whose driver lies outside the block, can break
# the rule in the GDS while check_antennas passes. A diode is placed
#  - beside each input pin of a hardened block (partition or SRAM), just
#    outside the block's edge that holds the pin,
#  - beside each top gate input that a hardened block drives,
#  - beside each top gate input that an input port drives.
# A port's load within ANTENNA_GUARD_SHORT of the port pin gets none, since
# the least gate area of the library (0.0975 um2) takes about 100 um of
# minimum-width wire to reach the ratio of 200. Most of them are the hold
# cells packed at the read-back ports, beside which no site is free.
# A pin that already has a diode on its net within ANTENNA_GUARD_REACH gets
# none, so the file serves before global routing (global_route.tcl), where
# every pin gets one, and again after the ECO (eco_guards.tcl), where only
# pins that the ECO moved to new nets get one. Clock nets and the trunk's
# dont_touch nets are left alone: the trunk reaches the partition clock
# ports on the top layers from buffers beside them.
#
# The procedures leave placement to the caller. guard_all returns the new
# diodes.

proc guard_skip {net} {
  return [expr {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] ||
                [$net getSigType] in {POWER GROUND CLOCK}}]
}

# A diode of the guard master on the net within reach of (x, y)
proc guard_present {net master x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] ne $master} {
      continue
    }
    lassign [$inst getLocation] dx dy
    if {abs($dx - $x) <= $reach && abs($dy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

proc guard_add {block master net x y kind} {
  set index [incr ::guard_index($kind)]
  while {[$block findInst "antenna_guard_${kind}_$index"] ne "NULL"} {
    set index [incr ::guard_index($kind)]
  }
  set inst [odb::dbInst_create $block $master "antenna_guard_${kind}_$index"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}

# (x, y) just outside the edge of box that lies nearest to (x, y)
proc guard_outside {box x y offset} {
  set west  [expr {$x - [$box xMin]}]
  set east  [expr {[$box xMax] - $x}]
  set south [expr {$y - [$box yMin]}]
  set north [expr {[$box yMax] - $y}]
  set edge  [tcl::mathfunc::min $west $east $south $north]
  if {$edge == $north} {
    return [list $x [expr {[$box yMax] + $offset}]]
  } elseif {$edge == $south} {
    return [list $x [expr {[$box yMin] - $offset}]]
  } elseif {$edge == $west} {
    return [list [expr {[$box xMin] - $offset}] $y]
  }
  return [list [expr {[$box xMax] + $offset}] $y]
}

# Gate inputs of top cells on the net, each beside its pin, unless within
# short of the source at (source_x, source_y)
proc guard_loads {block master net reach counts_name kind {source {}} {short 0}} {
  upvar 1 $counts_name counts
  set added {}
  foreach load [$net getITerms] {
    set cell [$load getInst]
    if {![$load isInputSignal] || [[$cell getMaster] isBlock] || [$cell getMaster] eq $master} {
      continue
    }
    lassign [$load getAvgXY] found x y
    if {!$found} {
      utl::error FLW 870 "no pin shape for [$cell getName]/[[$load getMTerm] getName]"
    }
    if {[llength $source]} {
      lassign $source source_x source_y
      if {abs($x - $source_x) + abs($y - $source_y) <= $short} {
        dict incr counts short
        continue
      }
    }
    if {[guard_present $net $master $x $y $reach]} {
      dict incr counts present
      continue
    }
    lappend added [guard_add $block $master $net $x $y $kind]
    dict incr counts $kind
  }
  return $added
}

proc guard_all {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ANTENNA_GUARD_CELL)]
  if {$master eq "NULL"} {
    utl::error FLW 871 "no master $::env(ANTENNA_GUARD_CELL)"
  }
  set offset [ord::microns_to_dbu $::env(ANTENNA_GUARD_OFFSET)]
  set reach  [ord::microns_to_dbu $::env(ANTENNA_GUARD_REACH)]
  set short  [ord::microns_to_dbu $::env(ANTENNA_GUARD_SHORT)]
  set counts [dict create block_input 0 block_load 0 port_load 0 present 0 short 0]
  set added  {}

  # Hardened blocks: their inputs, and the top gates that they drive
  set blocks 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr blocks
    set box [$inst getBBox]
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {[guard_skip $net]} {
        continue
      }
      lassign [$pin getAvgXY] found x y
      if {!$found} {
        utl::error FLW 870 "no pin shape for [$inst getName]/[[$pin getMTerm] getName]"
      }
      if {[$pin isInputSignal]} {
        lassign [guard_outside $box $x $y $offset] x y
        if {[guard_present $net $master $x $y $reach]} {
          dict incr counts present
        } else {
          lappend added [guard_add $block $master $net $x $y block_input]
          dict incr counts block_input
        }
      } elseif {[$pin isOutputSignal]} {
        lappend added {*}[guard_loads $block $master $net $reach counts block_load]
      }
    }
  }
  if {!$blocks} {
    utl::error FLW 872 "no hardened block in [$block getName]"
  }

  # Input ports, whose drivers lie outside the block
  set ports 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [guard_skip $net]} {
      continue
    }
    incr ports
    set pins [$port getBPins]
    if {![llength $pins] || ![llength [[lindex $pins 0] getBoxes]]} {
      utl::error FLW 878 "no pin shape for port [$port getName]"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set source [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend added {*}[guard_loads $block $master $net $reach counts port_load $source $short]
  }

  utl::info FLW 960 [format "antenna guards: %d beside block inputs, %d beside gates driven by blocks, %d beside gates driven by %d input ports, %d port loads beside their port, %d pins already guarded, %d blocks" \
    [dict get $counts block_input] [dict get $counts block_load] [dict get $counts port_load] \
    $ports [dict get $counts short] [dict get $counts present] $blocks]
  return $added
}

# Distance from each new diode to the nearest pin that it guards, once legalized
proc guard_report {added} {
  set reach [ord::microns_to_dbu $::env(ANTENNA_GUARD_REACH)]
  set worst 0
  set far 0
  foreach inst $added {
    set net [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x y
    set nearest {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$found && ($nearest eq "" || $distance < $nearest)} {
        set nearest $distance
      }
    }
    if {$nearest eq ""} {
      utl::error FLW 879 "diode [$inst getName] guards no pin"
    }
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > $reach} {
      incr far
    }
  }
  utl::info FLW 869 [format "antenna guards legalized: %d diodes, %d over %.1f um from their pin, worst %.2f um" \
    [llength $added] $far $::env(ANTENNA_GUARD_REACH) [ord::dbu_to_microns $worst]]
}
