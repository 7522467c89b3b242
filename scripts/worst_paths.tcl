# -----------------------------------------------------------------------------
# worst_paths.tcl: worst setup paths of a level as pin lists
# -----------------------------------------------------------------------------
# Run as: WORST_ODB=6_final.odb WORST_SDC=6_final.sdc WORST_SPEF=6_final.spef
#   WORST_LIBS="a.lib b.lib" WORST_OUT=paths.txt [WORST_COUNT=20] [WORST_CORNER=slow]
#   openroad -no_init -exit -threads 2 scripts/worst_paths.tcl
fconfigure stdout -buffering line

proc setting {name {default ""}} {
  if {[info exists ::env(WORST_$name)] && $::env(WORST_$name) ne ""} { return $::env(WORST_$name) }
  if {$default ne ""} { return $default }
  error "worst_paths: WORST_$name is not set"
}

# =============================================================================
# Settings
# =============================================================================
set odb_file  [setting ODB]
set sdc_file  [setting SDC]
set spef_file [setting SPEF]
set libraries [setting LIBS]
set out_file  [file normalize [setting OUT]]
set count     [setting COUNT 20]
set corner    [setting CORNER slow]

if {![string is integer -strict $count] || $count < 1} { error "worst_paths: WORST_COUNT must be a positive integer" }
foreach file [concat $libraries $odb_file $sdc_file $spef_file] {
  if {![file readable $file]} { error "worst_paths: cannot read $file" }
}
file mkdir [file dirname $out_file]
file delete $out_file

# =============================================================================
# Design
# =============================================================================
foreach library $libraries { read_liberty $library }
read_db $odb_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# =============================================================================
# Parasitics
# =============================================================================
# read_corner_spef writes its scaled copy beside the file it is given. A link
# to the SPEF is placed beside the output, so that the copy is written there
# and not into the flow's results.
source [file join [file dirname [info script]] .. flow common corner_spef.tcl]
set spef_link [file rootname $out_file].spef
file delete $spef_link
file link -symbolic $spef_link [file normalize $spef_file]

utl::teeStringBegin
set failed [catch { read_corner_spef $spef_link $corner } message]
set spef_messages [utl::teeStringEnd]
file delete $spef_link [file rootname $spef_link]_$corner.spef
if {$failed} { error "worst_paths: $message" }

# A SPEF that does not match the database leaves nets without wires, which
# would make the paths look better than they are.
set spef_problems [regexp -all -inline -line {^(?:\[WARNING|\[ERROR|Warning|Error).*$} $spef_messages]
if {[llength $spef_problems]} {
  error "worst_paths: [llength $spef_problems] messages reading the SPEF, first: [lindex $spef_problems 0]"
}

# =============================================================================
# Paths
# =============================================================================
set ends {}
foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  lappend ends [list [sta::time_sta_ui [$end slack]] $end]
}
if {![llength $ends]} { error "worst_paths: no constrained setup path in [file tail $odb_file]" }
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]

set file [open $out_file w]
puts $file "# Worst setup paths of [[ord::get_db_block] getName] at the $corner corner, one per line after its slack"
puts $file "# db $odb_file"
puts $file "# spef $spef_file"
foreach entry $ends {
  lassign $entry slack end
  set pins {}
  foreach point [get_property $end points] {
    lappend pins [get_full_name [get_property $point pin]]
  }
  puts $file [format "# slack %.3f ns" $slack]
  puts $file [join $pins " "]
}
close $file

puts [format "worst_paths: %d paths, worst slack %.3f ns, in %s" [llength $ends] [lindex $ends 0 0] $out_file]
