# -----------------------------------------------------------------------------
# place_repair.tcl: setup repair once the nets are buffered
# -----------------------------------------------------------------------------
# The timing-driven placer is off here (config.mk), so setup is repaired
# after the resize step and legalized by detailed placement. Hold waits for
# the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup

# The repair strings chains of rebuffer cells onto some side paths (dozens
# of unit buffers behind mem_ready) and then fails on them. Chains of three
# or more are removed and the paths are sized again without new buffers.
set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
  if {![string match "*rebuffer*" [$inst getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set loads [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
  if {[llength $loads] == 1 && [string match "*rebuffer*" [[lindex $loads 0] getName]]} {
    lappend chained [$inst getName] [[lindex $loads 0] getName]
  }
}
set chained [lsort -unique $chained]
if {[llength $chained] >= 3} {
  puts "place_repair: removing [llength $chained] chained rebuffer cells"
  remove_buffers {*}[lmap name $chained { get_cells $name }]
  estimate_parasitics -placement
  repair_timing_helper -setup -sequence "unbuffer,sizeup,swap"
}

source $::env(TOP_FLOW)/region_members.tcl
