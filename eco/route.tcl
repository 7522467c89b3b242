# -----------------------------------------------------------------------------
# route.tcl: rerouted nets routed in a scratch session with all others held
# -----------------------------------------------------------------------------
# The session starts from the placed ECO's DEF, since the router stops on
# held nets in a session read from the .odb. splice.tcl copies the wires of
# the rerouted nets from its database into the ECO's.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_RESULTS)/eco_2_place.def
source [file join [file dirname [info script]] trunk_hold.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc read_names {path} {
  set stream [open $path]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  return $names
}

set rerouted {}
foreach name [read_names $::env(ECO_RESULTS)/eco_2_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 850 "no touched net $name" }
  dict set rerouted [$net getName] $net
}
set touched [dict size $rerouted]
set trunk {}
foreach net [trunk_nets] { dict set trunk [$net getName] $net }
foreach name [dict keys $rerouted] {
  if {[dict exists $trunk $name]} { utl::error FLW 851 "trunk net $name is touched by the ECO" }
}

# =============================================================================
# Released wires over the new cells
# =============================================================================
# A released net with a Metal1, Via1 or Metal2 shape within ECO_PIN_CLEARANCE
# (um) of a new cell covers the cell's pins, which the router reaches from
# Metal2 only, so it is routed again with the touched nets.
set clearance [ord::microns_to_dbu $::env(ECO_PIN_CLEARANCE)]
set pin_layers {Metal1 Metal2}
set boxes {}
foreach name [read_names $::env(ECO_RESULTS)/eco_2_cells.txt] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 856 "no new cell $name" }
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
set window [lindex $boxes 0]
foreach box $boxes {
  lassign $window x1 y1 x2 y2
  lassign $box a1 b1 a2 b2
  set window [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
}

proc overlaps {a b} {
  lassign $a x1 y1 x2 y2
  lassign $b a1 b1 a2 b2
  return [expr {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2}]
}

proc covers_cell {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  foreach shape [concat [wire_shapes $net] [wire_patches $net]] {
    set object [lindex $shape 0]
    set layer [expr {[llength $shape] == 7 ? [[$object getBottomLayer] getName] : [$object getName]}]
    if {$layer ni $::pin_layers} continue
    set box [lrange $shape end-3 end]
    if {![overlaps $box $::window]} continue
    foreach cell $::boxes {
      if {[overlaps $box $cell]} { return 1 }
    }
  }
  return 0
}

set covering {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
  if {[covers_cell $net]} {
    if {[dict exists $trunk [$net getName]]} { utl::error FLW 857 "trunk net [$net getName] runs over a new cell" }
    dict set rerouted [$net getName] $net
    lappend covering [$net getName]
  }
}
utl::info FLW 858 "[llength $covering] released nets over the new cells: [join $covering { }]"
set freed {}
if {$::env(ECO_ROUTE_ROUND) == 2} {
  foreach name [read_names $::env(ECO_RESULTS)/eco_3_freed.txt] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 850 "no net $name" }
    dict set rerouted $name $net
    lappend freed $name
  }
}
utl::info FLW 859 "round $::env(ECO_ROUTE_ROUND): [dict size $rerouted] nets to route: $touched touched, [llength $covering] over new cells, [llength $freed] named by the first round's markers"

# =============================================================================
# Routing
# =============================================================================
# Every other routed net is held with its patches, and the rerouted nets
# lose their wires, so that the global router sees only them.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $rerouted [$net getName]] || [$net getWire] eq "NULL"} continue
  lappend held $net
}
hold_nets $held
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

source $::env(FASTROUTE_TCL)
set drc_report $::env(REPORTS_DIR)/eco_3_route_drc_$::env(ECO_ROUTE_ROUND).rpt

proc route_round {round} {
  detailed_route -output_drc $::drc_report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  set stream [open $::drc_report]
  set text [read $stream]
  close $stream
  utl::info FLW 854 "round $round: [regexp -all -line {^violation type} $text] markers of the detailed router with the other nets held"
  return $text
}

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$::env(ECO_ROUTE_ROUND).rpt
set markers [route_round $::env(ECO_ROUTE_ROUND)]

# A held net that a marker of the first round names, off the trunk and
# without a port, is routed again with the others in a second session.
if {$::env(ECO_ROUTE_ROUND) == 1} {
  set freed {}
  foreach {line sources} [regexp -all -inline -line {^\s+srcs:(.*)$} $markers] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.+)$} $source -> name] || ![dict exists $::held_wires $name]} continue
      set net [lindex [dict get $::held_wires $name] 0]
      if {![dict exists $trunk $name] && ![llength [$net getBTerms]] && $name ni $freed} { lappend freed $name }
    }
  }
  set listed [open $::env(ECO_RESULTS)/eco_3_freed.txt w]
  foreach name $freed { puts $listed $name }
  close $listed
  utl::info FLW 855 "[llength $freed] held nets named by markers, for the second round: [join $freed { }]"
}
write_db $::env(ECO_RESULTS)/eco_3_scratch_$::env(ECO_ROUTE_ROUND).odb
set listed [open $::env(ECO_RESULTS)/eco_3_nets_$::env(ECO_ROUTE_ROUND).txt w]
foreach name [lsort [dict keys $rerouted]] { puts $listed $name }
close $listed

# Markers here are the router's own, with the other nets held; the checker
# over the whole block judges the spliced database (checks.tcl).
set open {}
dict for {name net} $rerouted {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend open $name }
}
if {[llength $open]} { utl::error FLW 852 "[llength $open] nets left without wires: [join $open { }]" }
utl::info FLW 853 "round $::env(ECO_ROUTE_ROUND): [dict size $rerouted] nets routed again"
