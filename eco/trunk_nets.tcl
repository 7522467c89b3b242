# -----------------------------------------------------------------------------
# trunk_nets.tcl: rule nets before the top's ECO, clock nets of the release
# -----------------------------------------------------------------------------
proc block_of {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

set listed [open $::env(ECO_TRUNK_NETS) w]
foreach net [[block_of $::env(ECO_TRUNK_SOURCE)] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { puts $listed [$net getName] }
}
close $listed

set listed [open $::env(ECO_CLOCK_NETS) w]
foreach net [[block_of $::env(ECO_CLOCK_SOURCE)] getNets] {
  if {[$net getSigType] eq "CLOCK"} { puts $listed [$net getName] }
}
close $listed
