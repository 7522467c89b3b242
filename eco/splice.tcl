# -----------------------------------------------------------------------------
# splice.tcl: wires of routed nets copied from a scratch session
# -----------------------------------------------------------------------------
# ECO_SPLICE_INTO is the database that takes the wires, ECO_SPLICE_FROM the
# scratch session's, ECO_SPLICE_NETS the nets and ECO_SPLICE_OUT the result.
# A net routed under a non-default rule takes that rule here too.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SPLICE_INTO) eco_0_start.sdc
source [file join [file dirname [info script]] trunk_hold.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set scratch [odb::dbDatabase_create]
odb::read_db $scratch $::env(ECO_RESULTS)/$::env(ECO_SPLICE_FROM)
set source [[$scratch getChip] getBlock]

# A wire decoded from the scratch database and encoded again here, its
# layers, vias and pins found by name and its junctions renumbered.
proc copy_wire {from to} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set wire [odb::dbWire_create $to]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set decoder [odb::dbWireDecoder]
  $decoder begin [$from getWire]
  # Raw entries: a patch is opcode 14 and three operands; a point with an
  # extension of its own (flag 128 on opcodes 4 to 6) is followed by it.
  set patches {}
  set extensions {}
  set raw [$from getWire]
  for {set index 0} {$index < [$raw length]} {incr index} {
    set code [$raw getOpcode $index]
    if {($code & 31) == 14} {
      lappend patches [lmap step {0 1 2 3} { $raw getData [expr {$index + $step}] }]
    } elseif {($code & 31) in {4 5 6} && ($code & 128)} {
      lappend extensions [$raw getData [expr {$index + 1}]]
    }
  }
  set junctions {}
  # A path's rule follows it as an opcode of its own (11), so each path
  # is begun only when the next opcode is known.
  set pending {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == 11} {
      if {![llength $pending]} { utl::error FLW 876 "rule without a path in [$from getName]" }
      set rule [$decoder getRule]
      set ndr [$block findNonDefaultRule [[$rule getNonDefaultRule] getName]]
      if {$ndr eq "NULL"} { utl::error FLW 876 "no rule [[$rule getNonDefaultRule] getName] in the database" }
      set layer_rule [$ndr getLayerRule [$tech findLayer [[$rule getLayer] getName]]]
      $encoder newPath {*}$pending $layer_rule
      set pending {}
      continue
    }
    if {[llength $pending]} {
      $encoder newPath {*}$pending
      set pending {}
    }
    switch -- $op {
      0 {
        set pending [list [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]]
      }
      1 {
        set pending [list [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]]
      }
      4 {
        lassign [$decoder getPoint] x y
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
      }
      5 {
        if {![llength $extensions]} { utl::error FLW 871 "extensions of [$from getName] do not decode" }
        lassign [$decoder getPoint] x y
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y [lindex $extensions 0]]
        set extensions [lrange $extensions 1 end]
      }
      6 {
        set via [$block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} { utl::error FLW 870 "no via [[$decoder getVia] getName] in the ECO database" }
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
      }
      7 {
        set via [$tech findVia [[$decoder getTechVia] getName]]
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
      }
      8 {
        if {![llength $patches]} { utl::error FLW 871 "patches of [$from getName] do not decode" }
        $encoder addRect {*}[lindex $patches 0]
        set patches [lrange $patches 1 end]
      }
      9 {
        set pin [$decoder getITerm]
        set inst [$block findInst [[$pin getInst] getName]]
        $encoder addITerm [$inst findITerm [[$pin getMTerm] getName]]
      }
      10 {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      }
      default {
        utl::error FLW 872 "wire of [$from getName] holds opcode $op, which the splice does not copy"
      }
    }
  }
  if {[llength $patches] || [llength $extensions] || [llength $pending]} {
    utl::error FLW 871 "wire of [$from getName] does not decode"
  }
  $encoder end
}

set stream [open $::env(ECO_RESULTS)/$::env(ECO_SPLICE_NETS)]
set names [split [string trim [read $stream]] "\n"]
close $stream
set copied 0
foreach name $names {
  set net [$block findNet $name]
  set from [$source findNet $name]
  if {$net eq "NULL" || $from eq "NULL"} { utl::error FLW 873 "no net $name in both databases" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set rule [$from getNonDefaultRule]
  if {$rule ne "NULL"} { $net setNonDefaultRule [$block findNonDefaultRule [$rule getName]] }
  if {[$from getWire] eq "NULL"} continue
  copy_wire $from $net
  if {[wire_geometry $net] ne [wire_geometry $from]} { utl::error FLW 874 "wire of $name differs after the splice" }
  incr copied
}
utl::info FLW 875 "[llength $names] nets spliced, $copied with wires, geometry equal to the scratch session's"

orfs_write_db $::env(ECO_RESULTS)/$::env(ECO_SPLICE_OUT)
