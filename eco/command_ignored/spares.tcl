# -----------------------------------------------------------------------------
# spares.tcl: COMMAND_IGNORED wired on the control region's spares
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
source [file join [file dirname [info script]] .. trunk_hold.tcl]
set block [ord::get_db_block]

# Gate-level change, written from the patched copy's synthesis against
# release 1.2's netlist. Island 0 (clk_smp) holds the sequencer's register,
# island 1 (clk_cfg) holds ERROR bit 4, its read term and its interrupt term.
#
#   command_ignored_q  spare_island0_flop_0, Q on its scan net, Q_N inverted
#   hold delay         a delay cell after each of its outputs, because
#                      clk_cfg reaches island 1 about 0.4 ns after clk_smp
#                      reaches island 0
#   busy & start_any   u_record_sequencer/_0054_ (state_q[0], stored inverted)
#                      and u_record_sequencer/_1451_ (run_start | readback_start)
#   !smp_reset_n       u_record_sequencer/_1061_
#   error_q[4]         spare_island1_flop_0, Q on its scan net
#   !write_perform     u_register_file/_0485_
#   !(strobe0 & wd4)   u_register_file/_0505_
#   !(address ERROR)   u_register_file/_0855_, as for ERROR bits 0 to 3
#   !cfg_reset_n       u_register_file/net3802, as for ERROR bits 0 to 3
#   read ERROR         u_register_file/_0359_, the select of read bits 0 to 3
#   IRQ_STATUS bit 2   u_register_file/_1445_ B, now !(event_error[3] | bit 4)
#   read bit 4         u_register_file/_1696_ C, now with the ERROR term
set connections {
  spare_island0_nand2_0   A    u_record_sequencer/_0054_
  spare_island0_nand2_0   B    u_record_sequencer/_1451_
  spare_island0_nand2_0   Y    command_ignored_start_n
  spare_island0_nor2_0    A    u_record_sequencer/_1061_
  spare_island0_nor2_0    B    command_ignored_start_n
  spare_island0_nor2_0    Y    command_ignored_next
  spare_island0_flop_0    D    command_ignored_next
  spare_island0_flop_0    Q_N  command_ignored_early_n
  spare_island0_dlygate   A    command_ignored_early_n
  spare_island0_dlygate   X    command_ignored_n

  spare_island1_or2       A    u_register_file/_0485_
  spare_island1_or2       B    u_register_file/_0505_
  spare_island1_or2       X    command_ignored_clear_n
  spare_island1_o21ai     A1   command_ignored_clear_n
  spare_island1_o21ai     A2   u_register_file/_0855_
  spare_island1_o21ai     B1   spare_island1_flop_0_scan_q
  spare_island1_o21ai     Y    command_ignored_kept_n
  spare_island1_a21oi     A1   command_ignored_kept_n
  spare_island1_a21oi     A2   command_ignored_n
  spare_island1_a21oi     B1   u_register_file/net3802
  spare_island1_a21oi     Y    command_ignored_error_next
  spare_island1_flop_0    D    command_ignored_error_next

  spare_island1_dlygate   A    spare_island0_flop_0_scan_q
  spare_island1_dlygate   X    command_ignored_delayed
  spare_island1_nor2_0    A    u_register_file/net7558
  spare_island1_nor2_0    B    command_ignored_delayed
  spare_island1_nor2_0    Y    command_ignored_interrupt_n
  u_register_file/_1445_  B    command_ignored_interrupt_n

  spare_island1_nand2_0   A    u_register_file/_0359_
  spare_island1_nand2_0   B    spare_island1_flop_0_scan_q
  spare_island1_nand2_0   Y    command_ignored_read_n
  spare_island1_and2      A    u_register_file/_0349_
  spare_island1_and2      B    command_ignored_read_n
  spare_island1_and2      X    command_ignored_read
  u_register_file/_1696_  C    command_ignored_read
}

# =============================================================================
# Connections
# =============================================================================
# dont_touch stops every odb edit, so it is cleared on each rewired spare and
# its nets, and set again afterwards where it was.
set touched {}
set created {}
set held_insts {}
set held_nets {}

proc release_net {net} {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    dict set ::held_nets [$net getName] $net
  }
}

foreach {inst_name pin_name net_name} $connections {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { utl::error FLW 880 "no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { utl::error FLW 881 "no pin $pin_name on $inst_name" }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set held_insts $inst_name $inst
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    release_net $old
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend created $net_name
  }
  release_net $net
  $iterm connect $net
  dict set touched $net_name 1
}

dict for {name inst} $held_insts { $inst setDoNotTouch 1 }
dict for {name net} $held_nets { $net setDoNotTouch 1 }
utl::info FLW 882 "[expr {[llength $connections] / 3}] pins connected, [llength $created] new nets, [dict size $held_insts] spares dont_touch again"

# =============================================================================
# Checks
# =============================================================================
# Every touched net has one driver and a load, and the touched nets are
# exactly the committed list, which the goal nets_rerouted counts.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads < 1} {
    utl::error FLW 883 "net $name has $drivers drivers and $loads loads after the change"
  }
}

set listed [read_names $::env(ECO_NETS_LIST)]
set extra {}
foreach name [lsort [dict keys $touched]] {
  if {$name ni $listed} { lappend extra $name }
}
set missing {}
foreach name $listed {
  if {![dict exists $touched $name]} { lappend missing $name }
}
if {[llength $extra] || [llength $missing]} {
  utl::error FLW 884 "touched nets differ from $::env(ECO_NETS_LIST): not listed [join $extra { }]; listed but untouched [join $missing { }]"
}
utl::info FLW 885 "[dict size $touched] touched nets, as listed"

set listed_out [open $::env(ECO_RESULTS)/eco_1_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $listed_out $name }
close $listed_out
orfs_write_db $::env(ECO_RESULTS)/eco_1_spares.odb

# The routing stage's scratch session starts from the DEF.
write_def $::env(ECO_RESULTS)/eco_1_spares.def
