# -----------------------------------------------------------------------------
# flat_timing.tcl: flat timing of the top with its partition netlists
# -----------------------------------------------------------------------------

fconfigure stdout -buffering line

namespace eval ::flat {
  variable problems {}
  variable reading  ""
  variable warnings {}
}

proc ::flat::setting {name} {
  if {![info exists ::env(FLAT_$name)] || $::env(FLAT_$name) eq ""} { error "FLAT_$name is not set" }
  return $::env(FLAT_$name)
}

proc ::flat::problem {text} {
  variable problems
  if {$text in $problems} return
  lappend problems $text
  puts "FLAT PROBLEM: $text"
}

# Runs a command and returns its messages, which are echoed to the log too.
proc ::flat::captured {args} {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $args } message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} { error $message }
  return $text
}

proc ::flat::warning_lines {text} {
  regexp -all -inline -line {^(?:Warning|Error).*$} $text
}

# =============================================================================
# Settings
# =============================================================================
set top_name          [::flat::setting TOP]
set partition_name    [::flat::setting PARTITION]
set top_out           [::flat::setting TOP_OUT]
set partition_out     [::flat::setting PARTITION_OUT]
set corner            [::flat::setting CORNER]
set role              [::flat::setting ROLE]
set mode              [::flat::setting MODE]
set sdc_file          [::flat::setting SDC]
set liberty_files     [::flat::setting LIBERTY]
set reports           [::flat::setting REPORTS]
set root              [::flat::setting ROOT]
set unannotated_limit [::flat::setting UNANNOTATED_LIMIT]

set top_netlist       $top_out/layout/final.v
set partition_netlist $partition_out/layout/final.v
set top_spef          $top_out/parasitics/$corner.spef
set partition_spef    $partition_out/parasitics/$corner.spef

file mkdir $reports

if {[catch {

# inputs
foreach file [concat $liberty_files $top_netlist $partition_netlist $top_spef $partition_spef $sdc_file] {
  if {![file readable $file]} { error "missing input $file" }
}

# =============================================================================
# Libraries and link
# =============================================================================
foreach file $liberty_files { read_liberty $file }

# partition first, so that the top links to its module

read_verilog $partition_netlist
read_verilog $top_netlist

# Any message of the link is a port or module that did not match, so it fails.
set text [::flat::captured link_design $top_name]
foreach line [::flat::warning_lines $text] { ::flat::problem "link: $line" }

# black boxes
set black_boxes {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} { dict lappend black_boxes [[$instance cell] name] [get_full_name $instance] }
}
dict for {cell instances} $black_boxes {
  ::flat::problem "black box $cell ([llength $instances]), first [lindex $instances 0]"
}
if {[llength $::flat::problems]} { error "the link is incomplete" }

# partition instances
set partitions {}
foreach instance [get_cells -filter "ref_name == $partition_name" *] {
  if {[$instance is_leaf]} continue
  lappend partitions [get_full_name $instance]
}
if {![llength $partitions]} { error "no instance of $partition_name in $top_name" }
puts "partition instances: $partitions"

# =============================================================================
# Parasitics
# =============================================================================
# The SPEF is read with the timer's own divider. The Verilog names hold a
# literal slash, and reading with the SPEF's divider (as an openroad session
# on the database does) would find none of the flat names.
proc ::flat::read_parasitics {} {
  set text [::flat::captured read_spef $::top_spef]
  foreach instance $::partitions {
    append text [::flat::captured read_spef -path $instance $::partition_spef]
  }
  set lines [::flat::warning_lines $text]
  if {[llength $lines]} {
    ::flat::problem "SPEF: [llength $lines] messages, first: [lindex $lines 0]"
  }
}

# Unannotated drivers with no load are unused outputs and dummy clock loads.
proc ::flat::check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {[regexp -all {Found \d+} $text] != 2} { error "cannot read report_parasitic_annotation" }

  set loaded {}
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { set pins [lmap port [get_ports -quiet $name] { sta::get_port_pin $port }] }
    if {![llength $pins]} { error "unannotated driver $name is not in the netlist" }
    set pin [lindex $pins 0]
    set net [$pin net]
    if {$net eq "NULL"} continue
    foreach other [get_pins -quiet -of_objects $net] {
      if {$other ne $pin && [sta::pin_direction $other] ne "output"} { lappend loaded $name; break }
    }
  }

  set file [open $::reports/unannotated.txt w]
  puts $file [join $loaded \n]
  close $file
  puts "unannotated loaded drivers: [llength $loaded] (limit $::unannotated_limit)"
  if {[llength $loaded] > $::unannotated_limit} {
    ::flat::problem "[llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
  }
}

::flat::read_parasitics
::flat::check_annotation

# =============================================================================
# Constraints
# =============================================================================
# The mean clock arrival of the port budgets counts only the top's own
# registers, as in the sign-off session, where each partition and each SRAM
# is a macro. The helper is redefined whenever an SDC sources it, so its
# register list is narrowed right after each source.
proc ::flat::top_register {pin} {
  set instance [$pin instance]
  if {[$instance parent] ne [sta::top_instance]} { return 0 }
  expr {![get_property $instance is_memory] && ![get_property $instance is_macro]}
}

proc ::flat::narrow_helper {command code result op} {
  if {$code != 0 || [info commands ::clock_arrival::latencies] eq ""} return
  if {[file normalize [lindex $command end]] ne [file normalize $::clock_helper]} return
  foreach name {::clock_arrival::every_latency ::flat::at_mean_arrival} {
    if {[info commands $name] ne ""} { rename $name {} }
  }
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies {{skip {}}} {
    dict map {clock pins} [every_latency $skip] {
      dict filter $pins script {pin corners} { ::flat::top_register $pin }
    }
  }

  # A budget that lost its reference pin would count from the ideal edge.
  rename ::at_mean_arrival ::flat::at_mean_arrival
  proc ::at_mean_arrival {clock} {
    set words [::flat::at_mean_arrival $clock]
    if {"-reference_pin" ni $words} { ::flat::problem "at_mean_arrival $clock found no register arrival" }
    return $words
  }
}

# Every warning while the SDC is read is a name that matched nothing or an
# argument that was dropped.
rename ::sta::sta_warn ::sta::flat_warn
proc ::sta::sta_warn {id message} {
  if {$::flat::reading ne ""} { lappend ::flat::warnings "$id $message" }
  flat_warn $id $message
}

# A latency on a pin is a target for the tree builder, which sign-off drops.
# Kept, it would make the clock ideal from that pin on.
rename ::sta::set_clock_latency_cmd ::sta::flat_clock_latency
proc ::sta::set_clock_latency_cmd {clock pin args} {
  if {$pin ne "NULL"} {
    puts "pin latency dropped at [get_full_name $pin]"
    return
  }
  flat_clock_latency $clock $pin {*}$args
}

set clock_helper /opt/signoff/sdc.tcl
trace add execution source leave ::flat::narrow_helper

# corner and mode, as sign-off gives them to the SDC
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}

# SDC, read from the project's root
set here [pwd]
cd $root
set ::flat::reading $sdc_file
if {[catch { uplevel #0 [list source $sdc_file] } message]} {
  cd $here
  error "SDC $sdc_file: $message"
}
set ::flat::reading ""
cd $here
trace remove execution source leave ::flat::narrow_helper

foreach warning $::flat::warnings { ::flat::problem "SDC: $warning" }

# analysis settings of sign-off
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# An SDC that asked for an arrival leaves each net's reduced model, which a
# later set_load does not reach, so the parasitics are read once more.
::flat::read_parasitics

foreach key [lsort [array names ::clock_arrival::chosen]] { puts "budget reference: $key" }

# =============================================================================
# Slack
# =============================================================================
# Worst slack of each violating endpoint, over every path group.
proc ::flat::violations {side} {
  set worst {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 \
                 -endpoint_path_count 1 -slack_max 0.0] {
    set pin   [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e9}]
    if {$slack >= 0} continue
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} { dict set worst $pin $slack }
  }
  return $worst
}

# report format
set_cmd_units -time ns -capacitance fF -resistance kohm
set path_options {-format full_clock_expanded -fields {slew cap fanout} -digits 4}
sta::parse_report_path_options flat_timing path_options full 0

set row [list $corner $mode]
foreach {side check} {max setup min hold} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { error "no constrained $check path" }
  set worst [lrange $ends 0 9]
  set wns   [expr {[[lindex $worst 0] slack] * 1e9}]

  # The path ends are freed by the next search, so they are reported first.
  sta::redirect_file_begin $reports/$check.rpt
  sta::report_path_ends $worst
  sta::redirect_file_end

  # every violating endpoint
  set violating [::flat::violations $side]
  set tns 0.0
  set file [open $reports/${check}_violations.txt w]
  dict for {pin slack} $violating {
    set tns [expr {$tns + $slack}]
    puts $file [format "%9.4f  %s" $slack $pin]
  }
  close $file

  lappend row [format %.4f $wns] [format %.4f $tns] [dict size $violating]
  if {$wns < 0} { ::flat::problem [format "%s slack %.4f ns at %d endpoints" $check $wns [dict size $violating]] }
}

# summary row
set file [open $reports/summary.tsv w]
puts $file [join $row \t]
close $file
puts "summary: $row"

# worst paths across each partition boundary
sta::redirect_file_begin $reports/boundary.rpt
foreach instance $partitions {
  foreach side {max min} {
    report_checks -path_delay $side -through [get_pins $instance/*] {*}$path_options
  }
}
sta::redirect_file_end

} message]} {
  ::flat::problem "did not run: $message"
}

# problems, an empty file when there are none
set file [open $reports/problems.txt w]
puts -nonewline $file [join [lmap text $::flat::problems { string cat $text \n }] ""]
close $file
exit [expr {[llength $::flat::problems] > 0}]
