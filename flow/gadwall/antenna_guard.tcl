# -----------------------------------------------------------------------------
# antenna_guard.tcl: diodes at the partition boundary before routing
# -----------------------------------------------------------------------------
# The partition's abstract carries no antenna values, so a top wire into a
# partition input, or a partition output wire that ends on a top gate, can
# break the rule in the GDS while check_antennas passes. A diode is placed
# beside each partition input pin and beside each top gate input driven by a
# partition. The trunk's branches to the partition clock ports are left
# alone: they are dont_touch and reach the ports on the top layers.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster $::env(ANTENNA_GUARD_CELL)]
set offset [ord::microns_to_dbu $::env(ANTENNA_GUARD_OFFSET)]

proc guard {block diode net x y name} {
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# =============================================================================
# Partition inputs and the gates they drive
# =============================================================================
set inputs 0
set gates  0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      continue
    }

    # just outside the partition edge that holds the pin
    set west  [expr {$x - [$box xMin]}]
    set east  [expr {[$box xMax] - $x}]
    set south [expr {$y - [$box yMin]}]
    set north [expr {[$box yMax] - $y}]
    set edge  [tcl::mathfunc::min $west $east $south $north]
    if {$edge == $north} {
      set y [expr {[$box yMax] + $offset}]
    } elseif {$edge == $south} {
      set y [expr {[$box yMin] - $offset}]
    } elseif {$edge == $west} {
      set x [expr {[$box xMin] - $offset}]
    } else {
      set x [expr {[$box xMax] + $offset}]
    }

    if {[$pin isInputSignal]} {
      guard $block $diode $net $x $y "antenna_guard_[incr inputs]"
      continue
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {![$load isInputSignal] || [[$cell getMaster] isBlock]} {
        continue
      }
      lassign [$load getAvgXY] found load_x load_y
      if {$found} {
        guard $block $diode $net $load_x $load_y "antenna_guard_gate_[incr gates]"
      }
    }
  }
}
utl::info FLW 960 "antenna guards: $inputs beside partition inputs, $gates beside gates driven by partitions"

global_connect
detailed_placement
check_placement -verbose
