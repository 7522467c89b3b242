# -----------------------------------------------------------------------------
# global_place.tcl: taps, spares, scan chains and groups after placement
# -----------------------------------------------------------------------------
source flow/gadwall_channel/east_column.tcl
source flow/gadwall_channel/bank_taps.tcl
source flow/common/spares.tcl
source flow/common/scan_stitch.tcl
source flow/common/fence_members.tcl
