# -----------------------------------------------------------------------------
# trunk_hold.tcl: trunk nets, held wires and scratch routing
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
# shapes and patches as special wires, which the routers take as obstacles.
# The held nets lose their global-route guides, since the detailed router
# stops on a special net with guides (DRT-0218).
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

# Names in a list file, blank lines and # comments aside
proc read_names {path} {
  set stream [open $path]
  set names {}
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend names $line }
  }
  close $stream
  return $names
}

# A scratch session: the technology, cells and macros, and a DEF
proc read_scratch {def} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $def
}

# The nets of a dict, name to net, routed alone: every other routed net is
# held with its patches, and these lose their wires, so that the routers see
# only them. Returns the detailed router's marker count.
proc route_alone {routed report} {
  set block [ord::get_db_block]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} continue
    lappend held $net
  }
  hold_nets $held
  dict for {name net} $routed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  source $::env(FASTROUTE_TCL)
  global_route -congestion_report_file [file rootname $report]_congestion.rpt
  detailed_route -output_drc $report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  set stream [open $report]
  set markers [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $markers
}
