# -----------------------------------------------------------------------------
# eco_flat_hold.tcl: delay cells in front of partition inputs that miss hold
# when the block is timed flat
# -----------------------------------------------------------------------------
# The top's ECO times the partitions through their Liberty views, which carry
# no derate, so it cannot see a hold miss that flat timing finds inside a
# partition. In R45, flat timing at the fast corner read -0.027 ns from
# smp_ch3_data[92] to u_channel3/u_network/group_suffix_d[176]: the input is
# referenced to a packer flop that its clock reaches 0.23 ns before the
# partition's flop, and flat timing derates the partition's internal clock
# path. Each partition pin named in ECO_FLAT_HOLD gets the named delay cell in
# front of it, placed beside the pin's driver. The new cell and its two nets
# are legalized and routed in this session (route_session in eco_checks.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set db    [ord::get_db]
define_process_corner -ext_model_index 0 X
source [file join [file dirname [info script]] .. common corner_spef.tcl]
source [file join [file dirname [info script]] eco_checks.tcl]

# instance/pin and master, one a line, # for comments
set entries {}
set stream [open $::env(ECO_FLAT_HOLD)]
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 2} { utl::error FLW 880 "flat hold line not read: $line" }
  lappend entries $line
}
close $stream
if {![llength $entries]} { utl::error FLW 881 "no entry in $::env(ECO_FLAT_HOLD)" }

remove_fillers
global_route -start_incremental
set added {}
set index 0
foreach entry $entries {
  lassign $entry path master_name
  set slash [string last / $path]
  set inst  [$block findInst [string range $path 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { utl::error FLW 882 "no instance for $path" }
  set pin [$inst findITerm [string range $path [expr {$slash + 1}] end]]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { utl::error FLW 883 "no connected pin $path" }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 884 "no master $master_name" }
  set net [$pin getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { utl::error FLW 885 "no driver on [$net getName]" }

  set name "flat_hold_[incr index]"
  set cell [odb::dbInst_create $block $master $name]
  set out  [odb::dbNet_create $block "${name}_out"]
  lassign [[$driver getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  foreach iterm [$cell getITerms] {
    switch -- [[$iterm getMTerm] getSigType] {
      POWER  { $iterm connect [$block findNet VDD]; continue }
      GROUND { $iterm connect [$block findNet VSS]; continue }
    }
    if {[$iterm isInputSignal]} { $iterm connect $net } else { $iterm connect $out }
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $pin disconnect
  $pin connect $out
  $inst setDoNotTouch $held
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend added $cell
  utl::info FLW 886 "$name ($master_name) in front of $path, after [[$driver getInst] getName]"
}
legalize_new $added
foreach cell $added {
  lassign [$cell getLocation] x y
  utl::info FLW 886 [format "%s at (%.2f, %.2f) um" [$cell getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
route_session flat_hold $::env(REPORTS_DIR)/5_7_eco_flat_hold_drc.rpt "the flat hold cells"
utl::info FLW 886 "[llength $added] flat hold cells, no marker and no open net"
