# -----------------------------------------------------------------------------
# check_place.tcl: constraints, macros, supplies and timing after placement
# -----------------------------------------------------------------------------
# Fails on an unconstrained endpoint, an illegal macro or cell, or a supply
# pin without a connected grid. Names that match nothing are reported by the
# timer's warnings, which the make recipe turns into a failure.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram     RM_IHPSG13_2P_256x32_c2_bm_bist
set report   $::env(CHECK_REPORT)
set failures {}

# =============================================================================
# Design
# =============================================================================
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_kit/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner slow $::env(PARTITION_SLOW_LIB)
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_kit/lib/${sram}_fast_1p32V_m55C.lib
read_liberty -corner fast $::env(PARTITION_FAST_LIB)
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Constraints
# =============================================================================
# check_setup prints nothing on a clean design, so any line it prints is a
# finding: an unconstrained endpoint, an unclocked register, a loop.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set findings [string trim [sta::redirect_string_end]]
if {$findings ne ""} {
  puts $findings
  lappend failures "check_setup: [lindex [split $findings \n] 0]"
}

# =============================================================================
# Macros
# =============================================================================
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    lappend failures "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} { lappend failures "$name is off the site grid" }
  if {([$box yMin] - [$core yMin]) % $row_height} { lappend failures "$name is off the row grid" }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[$first getName] overlaps [$second getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} { lappend failures "check_placement: $message" }

# =============================================================================
# Supplies
# =============================================================================
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "check_power_grid $net: $message" }
}
foreach inst [$block getInsts] {
  set supplies 0
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supplies
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
  if {!$supplies} { lappend failures "[$inst getName] has no supply pins" }
}

# =============================================================================
# Timing at the slow corner
# =============================================================================
set timing {}
foreach clock {clk_smp clk_cfg clk_mem} {
  set worst ""
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 \
                  -endpoint_path_count 1 -corner slow -slack_max 1e30] {
    set slack [get_property $path slack]
    if {$worst eq ""} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}]; incr count }
  }
  dict set timing $clock [list worst_ns $worst tns_ns [format %.3f $total] violations $count]
  puts [format "check_place: %-8s WNS %8s ns  TNS %9.3f ns  %d failing endpoints" $clock $worst $total $count]
}
set hold [sta::worst_slack_cmd min]
puts [format "check_place: hold WNS %.3f ns (slow and fast, before repair)" [sta::time_sta_ui $hold]]

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > [file rootname $report]_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 \
  >> [file rootname $report]_paths.txt

# =============================================================================
# Result
# =============================================================================
set out [open $report w]
puts $out "\{"
dict for {clock figures} $timing {
  puts $out "  \"$clock\": \{[join [lmap {key value} $figures { format {"%s": %s} $key [expr {$value eq "" ? "null" : $value}] }] {, }]\},"
}
puts $out "  \"failures\": \[[join [lmap failure [lrange $failures 0 99] { format {"%s"} [string map {\" '} $failure] }] {, }]\],"
puts $out "  \"failure_count\": [llength $failures]"
puts $out "\}"
close $out

foreach failure [lrange $failures 0 49] { puts "check_place: FAIL $failure" }
if {[llength $failures]} {
  puts "check_place: FAIL ([llength $failures] findings)"
  exit 1
}
puts "check_place: PASS"
