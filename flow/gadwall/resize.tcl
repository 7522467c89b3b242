# -----------------------------------------------------------------------------
# resize.tcl: design repair with a wire limit per kind of net
# -----------------------------------------------------------------------------
# The trigger, valid and reset inputs enter on the north edge and cross
# 1.6 mm of partition row to the sequencer, where neither the channels nor
# the partitions have rows for a repeater. Those nets are repaired with a
# limit above the crossing, so that they are driven from their ends. So are
# the nets of the registers named by CROSSING_DRIVERS, the read-back
# corridor, whose repeaters draw power in the idle window. Every other net
# takes REPAIR_WIRE_LENGTH, since the FIFO's and packer's long nets missed
# their slew and load limits after routing under the crossing's limit (R15).
proc repair_design_helper {} {
  puts "Perform buffer insertion and gate resizing..."
  set margins {}
  if {[env_var_exists_and_non_empty CAP_MARGIN]} { lappend margins -cap_margin $::env(CAP_MARGIN) }
  if {[env_var_exists_and_non_empty SLEW_MARGIN]} { lappend margins -slew_margin $::env(SLEW_MARGIN) }
  if {$::env(MATCH_CELL_FOOTPRINT)} { lappend margins -match_cell_footprint }

  set crossing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $::env(CROSSING_PORTS) {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend crossing [get_nets [[$bterm getNet] getName]]
      }
    }
  }
  set drivers 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::env(CROSSING_DRIVERS) {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      incr drivers
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend crossing [get_nets [[$pin getNet] getName]]
        }
      }
    }
  }
  if {!$drivers} {
    utl::error FLW 966 "no instance matches CROSSING_DRIVERS ($::env(CROSSING_DRIVERS))"
  }
  utl::info FLW 967 "[llength $crossing] nets repaired at the crossing limit"
  set_dont_touch $crossing
  log_cmd repair_design -verbose -max_wire_length $::env(REPAIR_WIRE_LENGTH) {*}$margins
  unset_dont_touch $crossing
  log_cmd repair_design -verbose -max_wire_length $::env(CROSSING_WIRE_LENGTH) {*}$margins
}
