# -----------------------------------------------------------------------------
# tapcell.tcl: rows cut around the banks
# -----------------------------------------------------------------------------
# The kit needs no taps. The halo keeps a routing lane beside each bank and a
# row clear of its pin edge.
lassign $::env(CHANNEL_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
