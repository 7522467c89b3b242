# -----------------------------------------------------------------------------
# trunk_rule.tcl: trunk nets routed again under their rules, all others held
# -----------------------------------------------------------------------------
# Release 1.2's timing ECO took the rules off the trunk's nets, and its
# detailed route wrote every wire again at the default width, also where the
# points stayed. Here each rule net whose wire has a path off its rule gets
# the rule back, loses its wire and is routed alone in a scratch session from
# the change's routed DEF, with every other net held as special wires.
# splice.tcl copies the wires back.
source [file join [file dirname [info script]] trunk_hold.tcl]
read_scratch $::env(ECO_RESULTS)/eco_4_routed.def
set block [ord::get_db_block]

# The rule of each net when the trunk was first routed, ahead of release
# 1.2's ECO
set first_db [odb::dbDatabase_create]
odb::read_db $first_db $::env(ECO_TRUNK_SOURCE)
set first [[$first_db getChip] getBlock]

proc off_rule {net rule_name} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set paths 0
  set ruled 0
  while {[set op [$decoder next]] != 12} {
    if {$op in {0 1 2 3}} { incr paths }
    if {$op == 11 && [[[$decoder getRule] getNonDefaultRule] getName] eq $rule_name} { incr ruled }
  }
  return [expr {$ruled < $paths}]
}

set rerouted {}
foreach net [trunk_nets] {
  set rule_name [[[$first findNet [$net getName]] getNonDefaultRule] getName]
  if {[$net getWire] ne "NULL" && ![off_rule $net $rule_name]} continue
  set rule [$block findNonDefaultRule $rule_name]
  if {$rule eq "NULL"} { utl::error FLW 890 "no rule $rule_name in the DEF" }
  dict set rerouted [$net getName] [list $net $rule]
}

set listed [read_names $::env(ECO_TRUNK_RULE_LIST)]
if {[lsort $listed] ne [lsort [dict keys $rerouted]]} {
  utl::error FLW 891 "rule nets off their rule differ from $::env(ECO_TRUNK_RULE_LIST): [lsort [dict keys $rerouted]]"
}
utl::info FLW 892 "[dict size $rerouted] rule nets off their rule, as listed"

# =============================================================================
# Routing
# =============================================================================
# A marker here leaves the stage out of the release.
set routed {}
dict for {name item} $rerouted {
  lassign $item net rule
  $net setNonDefaultRule $rule
  dict set routed $name $net
}
set drc_report $::env(REPORTS_DIR)/eco_5_trunk_drc.rpt
set markers [route_alone $routed $drc_report]
if {$markers} {
  utl::error FLW 893 "$markers markers of the detailed router on the rule nets with the other nets held, in $drc_report"
}
utl::info FLW 893 "no marker of the detailed router on the rule nets with the other nets held"

write_db $::env(ECO_RESULTS)/eco_5_scratch.odb
set listed_out [open $::env(ECO_RESULTS)/eco_5_nets.txt w]
foreach name [lsort [dict keys $rerouted]] { puts $listed_out $name }
close $listed_out
