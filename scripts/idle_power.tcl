# -----------------------------------------------------------------------------
# idle_power.tcl: standard-cell power of the block over one window
# -----------------------------------------------------------------------------
# Run in sta with IDLE_POWER_TOP_NETLIST, IDLE_POWER_TOP_SPEF,
# IDLE_POWER_PARTITION_NETLIST, IDLE_POWER_PARTITION_SPEF, IDLE_POWER_VCD,
# IDLE_POWER_SDC and IDLE_POWER_RESULT set. The result is written last, so a
# run that stops early leaves none.

set kit          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master  RM_IHPSG13_2P_256x32_c2_bm_bist
set vcd_scope    idle_power_top/bench/dut
set result_path  $::env(IDLE_POWER_RESULT)
file delete -force $result_path

# =============================================================================
# Design, linked flat
# =============================================================================
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib
read_verilog $::env(IDLE_POWER_PARTITION_NETLIST)
read_verilog $::env(IDLE_POWER_TOP_NETLIST)
link_design gadwall

set partitions [get_cells -filter "ref_name == gadwall_channel"]
if {![llength $partitions]} { error "no gadwall_channel instance in the top netlist" }

# =============================================================================
# Parasitics, typical corner
# =============================================================================
# The top is read first. Read after the partitions, it leaves the drivers of
# the boundary nets only partly annotated.
read_spef $::env(IDLE_POWER_TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(IDLE_POWER_PARTITION_SPEF)
}

# drivers without parasitics, those of floating outputs aside, and drivers
# with some loads missing from their parasitics
set report_path [file rootname $result_path].parasitics.rpt
report_parasitic_annotation -report_unannotated > $report_path
set missing_parasitics 0
set section ""
set handle [open $report_path r]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Found [0-9]+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "unannotated" : "partial"}]
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {$section eq "partial"} {
    incr missing_parasitics
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "unknown driver $name in the parasitic report"
  }
  # a floating output gives the net NULL
  if {$net eq "NULL" || ![llength $net]} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr missing_parasitics
  }
}
close $handle
set drivers [llength [get_pins -hierarchical -quiet * -filter "direction == output"]]

# =============================================================================
# Constraints and activity
# =============================================================================
read_sdc $::env(IDLE_POWER_SDC)
read_vcd -scope $vcd_scope $::env(IDLE_POWER_VCD)

set report_path [file rootname $result_path].activity.rpt
report_activity_annotation > $report_path
set handle [open $report_path r]
set annotation [read $handle]
close $handle
set pins_by_origin {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> origin count]} { dict set pins_by_origin $origin $count }
}
if {![dict exists $pins_by_origin unannotated]} { error "no unannotated count in the activity report" }

# =============================================================================
# Power
# =============================================================================
# SRAM macros are left out. Their power is taken from the total by instance,
# whichever group the report puts them in.
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
report_power -digits 6 > [file rootname $result_path].power.rpt
report_power -digits 6 -format json > [file rootname $result_path].design.json
report_power -digits 6 -format json -instances $srams > [file rootname $result_path].sram.json

# =============================================================================
# Result
# =============================================================================
set handle [open $result_path w]
puts $handle "partitions          [llength $partitions]"
puts $handle "srams               [llength $srams]"
puts $handle "drivers             $drivers"
puts $handle "missing_parasitics  $missing_parasitics"
dict for {origin count} $pins_by_origin {
  puts $handle [format "%-19s %s" pins_$origin $count]
}
close $handle
