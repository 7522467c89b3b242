# -----------------------------------------------------------------------------
# pre_cts.tcl: reset tree, single clock and banks off the tree
# -----------------------------------------------------------------------------
source flow/gadwall_channel/region_legalizer.tcl
source flow/gadwall_channel/reset_tree.tcl
detailed_placement

# The tree builder stops on two clocks on one port (CTS-0114). The shift
# clock is dropped here, and comes back when the SDC is read after the tree.
delete_clock [get_clocks $::env(CHANNEL_SHIFT_CLOCK)]

# Clock wire estimates on the clock routing layers
set_wire_rc -clock -layers $::env(CLOCK_ROUTING_LAYERS)

# Bank clocks
# The tree builder would balance the bank clock pins with the clock gates,
# and its delay buffers then stayed at the register tree's root. The banks
# are clocked early instead, from taps chosen after the tree.
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  foreach name $::env(SRAM_CLOCK_PINS) {
    set pin [$inst findITerm $name]
    lappend ::bank_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}
utl::info FLW 939 "[llength $::bank_clock_pins] bank clock pins taken off the tree"
