# -----------------------------------------------------------------------------
# trunk_hold.tcl: trunk nets, held wires and the trunk keep-out
# -----------------------------------------------------------------------------
# Rule nets of the routed database ahead of its ECO, as trunk_nets.tcl
# lists them
proc trunk_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set stream [open $::env(ECO_TRUNK_NETS)]
  foreach name [split [string trim [read $stream]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 820 "no trunk net $name in the database" }
    lappend nets $net
  }
  close $stream
  if {![llength $nets]} { utl::error FLW 821 "no trunk nets in $::env(ECO_TRUNK_NETS)" }
  return $nets
}

# Segments and vias of a net's routed wire: {layer xMin yMin xMax yMax} for
# a segment, {via x y xMin yMin xMax yMax} for a via. Patches are left out.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set step   [odb::dbWirePathShape]
  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        lappend shapes [list $via $x $y [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Patches of a net's routed wire, {layer xMin yMin xMax yMax} each. The
# decoder gives each patch's layer and the point before it; the raw entries
# give its corners from that point (opcode 14, then three operands).
proc wire_patches {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set places {}
  set point {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_JUNCTION]} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend places [list [$decoder getLayer] {*}$point]
    }
  }
  set patches {}
  set count 0
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) != 14} continue
    if {$count >= [llength $places]} { utl::error FLW 824 "patches of [$net getName] do not decode" }
    lassign [lindex $places $count] layer x y
    lappend patches [list $layer [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
      [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
    incr count
  }
  if {$count != [llength $places]} { utl::error FLW 824 "patches of [$net getName] do not decode" }
  return $patches
}

# Geometry of a wire by layer and via names, patches included, to compare
# wires of two databases
proc wire_geometry {net} {
  set shapes {}
  foreach shape [concat [wire_shapes $net] [wire_patches $net]] {
    lappend shapes [list [[lindex $shape 0] getName] {*}[lrange $shape 1 end]]
  }
  return [lsort $shapes]
}

# The detailed router moves wires of ordinary nets whatever their wire type
# or dont_touch says. A held net loses its wire to a store and gets its
# shapes and patches as special wires, which the routers take as obstacles;
# release puts the same wire back, so that its geometry is the one routed
# before. The held nets lose their global-route guides for good, since the
# detailed router stops on a special net with guides (DRT-0218).
set ::held_wires {}

proc hold_nets {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape [concat [wire_shapes $net] [wire_patches $net]] {
      if {[llength $shape] == 7} {
        lassign $shape via x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        lassign $shape layer x1 y1 x2 y2
        odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
      }
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    dict set ::held_wires [$net getName] [list $net $wire $special]
  }
  utl::info FLW 822 "[dict size $::held_wires] nets held as special wires"
}

proc release_nets {} {
  dict for {name item} $::held_wires {
    lassign $item net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
  }
  utl::info FLW 823 "[dict size $::held_wires] nets released with their own wires"
  set ::held_wires {}
}

# With nets held, the second detailed route of a session crashed as it wrote
# the access points back, or stopped on a preferred access point that it did
# not find again (DRT-0300). The access points are therefore cleared ahead of
# each detailed route, which then finds them anew.
proc clear_access_points {} {
  foreach point [[ord::get_db_block] getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

# Boxes of a net's routed shapes, from its held wire where it is held
proc routed_boxes {net} {
  if {[dict exists $::held_wires [$net getName]]} {
    set special [lindex [dict get $::held_wires [$net getName]] 2]
    return [lmap box [$special getWires] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  }
  return [lmap shape [wire_shapes $net] { lrange $shape end-3 end }]
}

# Placement blockages over the wires and cells of the trunk nets, widened by
# the keep-out (um), within 200 um of the given cells. Returns the blockages,
# which the caller removes after detailed placement, and their boxes.
proc trunk_blockages {nets cells keep_out} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $keep_out]
  set span  [ord::microns_to_dbu 200]
  set area_x1 1e12
  set area_y1 1e12
  set area_x2 -1e12
  set area_y2 -1e12
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set area_x1 [expr {min($area_x1, $x - $span)}]
    set area_y1 [expr {min($area_y1, $y - $span)}]
    set area_x2 [expr {max($area_x2, $x + $span)}]
    set area_y2 [expr {max($area_y2, $y + $span)}]
  }
  set keep_out_boxes {}
  foreach net $nets {
    lappend keep_out_boxes {*}[routed_boxes $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend keep_out_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set blockages {}
  set boxes {}
  foreach box $keep_out_boxes {
    lassign $box x1 y1 x2 y2
    set x1 [expr {$x1 - $reach}]
    set y1 [expr {$y1 - $reach}]
    set x2 [expr {$x2 + $reach}]
    set y2 [expr {$y2 + $reach}]
    if {$x2 < $area_x1 || $x1 > $area_x2 || $y2 < $area_y1 || $y1 > $area_y2} continue
    lappend boxes [list $x1 $y1 $x2 $y2]
    lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  }
  utl::info FLW 832 "[llength $blockages] keep-out boxes along the trunk near the new cells"
  return [list $blockages $boxes]
}

proc check_keep_out {cells boxes} {
  foreach inst $cells {
    set box [$inst getBBox]
    foreach keep $boxes {
      lassign $keep x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        utl::error FLW 833 "[$inst getName] lies in the trunk keep-out"
      }
    }
  }
}
