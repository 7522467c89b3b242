# -----------------------------------------------------------------------------
# resize.tcl: design repair with a longer wire limit
# -----------------------------------------------------------------------------
# The trigger, valid and reset inputs enter on the north edge and cross
# 1.6 mm of partition row to the sequencer, where neither the channels nor
# the partitions have rows for a repeater. The default wire limit, which
# rests on the thin metals' average, puts repeaters there. The limit is
# raised above the crossing, so that such nets are driven from their ends.
proc repair_design_helper {} {
  puts "Perform buffer insertion and gate resizing..."
  log_cmd repair_design -verbose -max_wire_length 2000 \
    {*}[expr {[env_var_exists_and_non_empty CAP_MARGIN] ? "-cap_margin $::env(CAP_MARGIN)" : ""}] \
    {*}[expr {[env_var_exists_and_non_empty SLEW_MARGIN] ? "-slew_margin $::env(SLEW_MARGIN)" : ""}] \
    {*}[expr {$::env(MATCH_CELL_FOOTPRINT) ? "-match_cell_footprint" : ""}]
}
