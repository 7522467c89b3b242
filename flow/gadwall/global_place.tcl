# -----------------------------------------------------------------------------
# global_place.tcl: spare islands and scan chains after placement
# -----------------------------------------------------------------------------
source flow/common/spares.tcl
source $::env(TOP_FLOW)/scan_stitch.tcl
