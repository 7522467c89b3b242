# -----------------------------------------------------------------------------
# pre_cts.tcl: reset tree and single clock before the tree
# -----------------------------------------------------------------------------
source flow/gadwall_channel/region_legalizer.tcl
source flow/gadwall_channel/reset_tree.tcl
detailed_placement

# The tree builder stops on two clocks on one port (CTS-0114). The shift
# clock is dropped here, and comes back when the SDC is read after the tree.
delete_clock [get_clocks $::env(CHANNEL_SHIFT_CLOCK)]
