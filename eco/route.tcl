# -----------------------------------------------------------------------------
# route.tcl: touched nets routed in a scratch session with all others held
# -----------------------------------------------------------------------------
# The session starts from the rewired database's DEF, since the router stops
# on held nets in a session read from the .odb. splice.tcl copies the wires
# of the touched nets from its database into the change's.
source [file join [file dirname [info script]] trunk_hold.tcl]
read_scratch $::env(ECO_RESULTS)/eco_1_spares.def
set block [ord::get_db_block]

# Touched nets, none of them a trunk or clock net
set trunk {}
foreach net [trunk_nets] { dict set trunk [$net getName] $net }
set touched {}
foreach name [read_names $::env(ECO_RESULTS)/eco_1_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 850 "no touched net $name" }
  if {[dict exists $trunk $name]} { utl::error FLW 851 "trunk net $name is touched by the change" }
  if {[$net getSigType] eq "CLOCK"} { utl::error FLW 851 "clock net $name is touched by the change" }
  dict set touched $name $net
}

# =============================================================================
# Routing
# =============================================================================
# No other net is released, so a marker here is a miss of the change.
set drc_report $::env(REPORTS_DIR)/eco_3_route_drc.rpt
set markers [route_alone $touched $drc_report]
if {$markers} {
  utl::error FLW 854 "$markers markers of the detailed router with the other nets held, in $drc_report"
}
utl::info FLW 854 "no marker of the detailed router with the other nets held"

set open {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend open $name }
}
if {[llength $open]} { utl::error FLW 852 "[llength $open] nets left without wires: [join $open { }]" }

write_db $::env(ECO_RESULTS)/eco_3_scratch.odb
utl::info FLW 853 "[dict size $touched] touched nets routed"
