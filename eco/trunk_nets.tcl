# -----------------------------------------------------------------------------
# trunk_nets.tcl: rule nets of the routed top before its ECO
# -----------------------------------------------------------------------------
read_db $::env(ECO_TRUNK_SOURCE)
set listed [open $::env(ECO_TRUNK_NETS) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { puts $listed [$net getName] }
}
close $listed
