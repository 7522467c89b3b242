# -----------------------------------------------------------------------------
# region_legalizer.tcl: legalization that keeps new cells in their region
# -----------------------------------------------------------------------------
# Clock, repair and antenna cells belong to no group, and ORFS legalizes them
# inside its own steps, where no hook can run first. The legalizer fails on
# an ungrouped cell inside a fence (DPL-0036), so it is wrapped to let such
# cells join their region before every call.
if {[info procs ::channel_detailed_placement] eq ""} {
  rename ::detailed_placement ::channel_detailed_placement
  proc ::detailed_placement {args} {
    source flow/common/fence_members.tcl
    ::channel_detailed_placement {*}$args
  }
}
