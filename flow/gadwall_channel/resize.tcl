# -----------------------------------------------------------------------------
# resize.tcl: channel taps and setup repair before legalization
# -----------------------------------------------------------------------------
source flow/gadwall_channel/bank_taps.tcl
source flow/common/fence_members.tcl

# Setup is repaired on the placed design, so that placement timing counts
# sized drivers. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup

source flow/gadwall_channel/bank_taps.tcl
source flow/common/fence_members.tcl
