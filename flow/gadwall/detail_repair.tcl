# -----------------------------------------------------------------------------
# detail_repair.tcl: one sizing round after legalization
# -----------------------------------------------------------------------------
# The legalizer moves the repeaters that repair put over the partition row
# to the nearest rows, at its ends. Their drivers are sized again for the
# wire that they then see. No buffer is added, since a new one would land
# over the row again.
estimate_parasitics -placement
repair_timing_helper -setup -sequence "sizeup,swap"
detailed_placement
estimate_parasitics -placement

# Cells that buffering and repair added since the grid was built take their
# supplies here. global_connect skips dont_touch cells, which are already
# connected.
global_connect
