# -----------------------------------------------------------------------------
# view_arc_paths.tcl: paths that set the arcs of a timing view
# -----------------------------------------------------------------------------
fconfigure stdout -buffering line

proc fail {message} {
  puts "view_arc_paths: FAIL $message"
  exit 1
}

proc setting {name} {
  if {[info exists ::env(ARC_$name)] && $::env(ARC_$name) ne ""} { return $::env(ARC_$name) }
  fail "ARC_$name is not set"
}

proc optional_setting {name} {
  if {[info exists ::env(ARC_$name)]} { return $::env(ARC_$name) }
  return ""
}

proc ns {seconds} {
  return [format "%.5f" [sta::time_sta_ui $seconds]]
}

# =============================================================================
# Settings
# =============================================================================
set odb_file    [setting ODB]
set spef_file   [setting SPEF]
set sdc_file    [setting SDC]
set corner      [setting CORNER]
set libraries   [setting LIBS]
set work        [file normalize [setting WORK]]
set record_file [optional_setting RECORD]
set clock_tree  [optional_setting CLOCK_TREE]

# Arcs inline or from a file
set arc_file [optional_setting ARCS_FILE]
if {$arc_file ne "" && [optional_setting ARCS] ne ""} { fail "ARC_ARCS and ARC_ARCS_FILE are both set" }
if {$arc_file ne ""} {
  if {![file readable $arc_file]} { fail "cannot read $arc_file" }
  set file [open $arc_file r]
  set arc_text [read $file]
  close $file
} else {
  set arc_text [setting ARCS]
}

# Inputs readable
foreach file [concat $libraries $odb_file $sdc_file $spef_file] {
  if {![file readable $file]} { fail "cannot read $file" }
}
file mkdir $work

# Arc list
set kinds {setup hold clock_to_output combinational clock_tree}
set arcs  {}
foreach entry [split $arc_text ";\n"] {
  set words [regexp -all -inline {\S+} $entry]
  if {![llength $words]} continue
  lassign $words pin kind related
  if {[llength $words] != 3 || $kind ni $kinds || ($kind eq "clock_tree" && $related ni {min max})} {
    fail "arc '[string trim $entry]' is not 'pin kind clock', 'pin combinational input'\
      or 'clock_pin clock_tree min|max', with kind one of [join $kinds {, }]"
  }
  lappend arcs $words
}
if {![llength $arcs]} { fail "the arc list names no arc" }
if {[lsearch -index 1 $arcs clock_tree] >= 0 && $clock_tree ni {flops model}} {
  fail "ARC_CLOCK_TREE is '$clock_tree', and a clock tree arc needs flops or model"
}

# =============================================================================
# Design
# =============================================================================
foreach library $libraries { read_liberty $library }
read_db $odb_file

# =============================================================================
# Parasitics
# =============================================================================
# Capacitance unit of the extraction
source [file join [file dirname [info script]] .. flow common corner_spef.tcl]
if {[catch { ::corner_spef::scale $corner } scale]} { fail $scale }

set spef_unit ""
set spef [open $spef_file r]
while {[gets $spef line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> spef_unit]} break
}
close $spef
if {$spef_unit eq ""} { fail "$spef_file has no C_UNIT in PF before its name map" }

# A file at 1 PF is scaled to the corner as the views read it. The copy is
# made through a link in the work folder, so that it is not written beside
# the results.
set spef_link $work/arc_extraction.spef
file delete $spef_link
if {$spef_unit == $scale} {
  file link -symbolic $spef_link [file normalize $spef_file]
  set spef_read $spef_link
} elseif {$spef_unit == 1} {
  file link -symbolic $spef_link [file normalize $spef_file]
  set spef_read [::corner_spef::copy $spef_link $corner]
} else {
  fail "$spef_file has C_UNIT $spef_unit PF, neither 1 PF nor the $corner corner's $scale PF"
}

# Extraction read, every message kept
utl::teeStringBegin
set failed [catch { read_spef $spef_read } message]
set spef_messages [utl::teeStringEnd]
file delete $spef_link $work/arc_extraction_$corner.spef
if {$failed} { fail $message }

set spef_problems [regexp -all -inline -line {^(?:\[WARNING|\[ERROR|Warning|Error).*$} $spef_messages]
if {[llength $spef_problems]} {
  fail "[llength $spef_problems] messages reading the SPEF, first: [lindex $spef_problems 0]"
}

# =============================================================================
# Constraints
# =============================================================================
# The view's session drops set_driving_cell, and write_timing_model sets
# every port delay aside while it writes the arcs. Those lines are left out
# of the copy, since sta here cannot unset a port delay that has a reference
# pin. The port loads stay, because the output arcs are timed with them.
set model_sdc $work/view_model_$corner.sdc
set sdc_in  [open $sdc_file r]
set sdc_out [open $model_sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\M} $line]} {
    if {[string match {*\\} [string trimright $line]]} {
      fail "$sdc_file continues a port command over several lines, which the copy cannot leave out: $line"
    }
    continue
  }
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out

# View constraints
set ::clock_tree_built 1
source $model_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Inputs on the default arrival clock
sta::set_use_default_arrival_clock 1

# Report format
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 1 0 0 1 1 1 0 0
sta::set_report_path_digits 5

# Every path search warns that clk_smp and clk_mem have no common period,
# although their crossings carry set_max_delay.
suppress_message STA 1010

# =============================================================================
# Arc names
# =============================================================================
set named {}
foreach arc $arcs {
  lassign $arc pin kind related
  set port [get_ports -quiet $pin]
  if {[llength $port] != 1} { fail "pin $pin matches [llength $port] ports of [[ord::get_db_block] getName]" }
  set pin [get_full_name $port]

  # Direction against the kind
  set direction [get_property $port direction]
  if {$kind in {setup hold clock_tree}} {
    if {$direction ne "input"} { fail "$pin is an $direction, and a $kind arc needs an input" }
  } elseif {$direction ne "output"} {
    fail "$pin is an $direction, and a $kind arc needs an output"
  }

  # Related input or clock
  if {$kind eq "combinational"} {
    set input [get_ports -quiet $related]
    if {[llength $input] != 1 || [get_property $input direction] ne "input"} {
      fail "input $related of $pin matches [llength $input] ports, or is not an input"
    }
    set related [get_full_name $input]
  } elseif {$kind eq "clock_tree"} {
    set carried 0
    foreach clock [all_clocks] {
      foreach source [$clock sources] {
        if {[get_full_name $source] eq $pin} { incr carried }
      }
    }
    if {!$carried} { fail "$pin carries no clock" }
  } elseif {[llength [get_clocks -quiet $related]] != 1} {
    fail "clock $related of $pin matches [llength [get_clocks -quiet $related]] clocks"
  }
  lappend named [list $pin $kind $related]
}

# =============================================================================
# Records
# =============================================================================
# With ARC_RECORD set, each traced value is also written as one JSON line,
# with its path in the report's JSON form, for scripts/view_arc_moves.py.
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_object {fields} {
  set members {}
  foreach {name value} $fields {
    if {$name ni {value data clock margin checks port_load internal}} { set value [json_string $value] }
    lappend members "[json_string $name]: $value"
  }
  return "\{[join $members {, }]\}"
}

if {$record_file ne ""} {
  set record [open $record_file w]
}

proc write_record {fields report_command} {
  if {$::record_file eq ""} return
  sta::set_report_path_format json
  utl::redirectStringBegin
  {*}$report_command
  set report [string map {"\n" " "} [utl::redirectStringEnd]]
  sta::set_report_path_format full_clock_expanded
  if {![string match "\{*\}" [string trim $report]]} { fail "no JSON report of the path of [lrange $fields 0 5]" }
  set line [json_object [concat $fields [list corner $::corner design [[ord::get_db_block] getName]]]]
  puts $::record "[string range $line 0 end-1], \"report\": [string trim $report]\}"
}

# =============================================================================
# Paths
# =============================================================================
# find_timing_paths frees the path ends of its previous call, so each path
# is found again for its report. A port that carries two clocks gives one
# end in each path group, and the one with the same value is reported.
proc report_again {value find_arguments measure fields} {
  set found ""
  foreach end [find_timing_paths {*}$find_arguments -group_path_count 1 -endpoint_path_count 1] {
    set measured [{*}$measure $end]
    if {$measured ne "" && abs($measured - $value) <= 1e-15} {
      set found $end
      break
    }
  }
  if {$found eq ""} {
    fail "the path of [ns $value] ns was not found again by find_timing_paths $find_arguments"
  }
  puts ""
  sta::report_path_end $found
  write_record $fields [list sta::report_path_end $found]
}

# Setup or hold value of one check
proc check_value {kind clock end} {
  set edge [$end target_clk_edge]
  if {$edge eq "NULL" || [get_name [$edge clock]] ne $clock || [$end is_output_delay]} { return "" }
  set data   [$end data_arrival_time]
  set tree   [$end target_clk_delay]
  set margin [$end margin]
  set value  [expr {$kind eq "setup" ? $data - $tree + $margin : $tree - $data + $margin}]
  return [list $value $data $tree $margin [dict get {^ rising v falling} [$edge transition]]]
}

# Worst check of each input edge
proc trace_check {pin kind clock} {
  set path_delay [expr {$kind eq "setup" ? "max" : "min"}]
  set found {}
  foreach from {rise fall} {
    # Every check of the clock
    set count 0
    set best  {}
    foreach end [find_timing_paths -${from}_from [get_ports $pin] -path_delay $path_delay \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      set measured [check_value $kind $clock $end]
      if {$measured eq ""} continue
      incr count
      lassign $measured value data tree margin edge
      set type ${kind}_$edge
      if {![dict exists $best $type] || $value > [lindex [dict get $best $type] 0]} {
        set to [dict get {^ rise v fall} [$end end_transition]]
        dict set best $type [list $value $data $tree $margin [get_full_name [$end pin]] $to]
      }
    }
    dict for {type entry} $best { dict set found "$type $from" [linsert $entry end $count] }
  }
  if {![dict size $found]} { fail "$pin reaches no $kind check of $clock" }

  # Values, then paths
  foreach key [lsort [dict keys $found]] {
    lassign $key type from
    lassign [dict get $found $key] value data tree margin end_pin to count
    puts [format "  %-14s %-4s %9s ns   data %9s  clock %9s  %-5s %9s   worst of %d checks, at %s (%s)" \
            $type $from [ns $value] [ns $data] [ns $tree] $kind [ns $margin] $count $end_pin $to]
  }
  foreach key [lsort [dict keys $found]] {
    lassign $key type from
    lassign [dict get $found $key] value data tree margin end_pin to count
    set fields [list pin $pin kind $kind related $clock type $type edge $from value [ns $value] \
                  data [ns $data] clock [ns $tree] margin [ns $margin] checks $count endpoint $end_pin end_edge $to]
    report_again $value [list -${from}_from [get_ports $pin] -${to}_to [get_pins $end_pin] -path_delay $path_delay] \
      [list apply {{kind clock end} { lindex [check_value $kind $clock $end] 0 }} $kind $clock] $fields
  }
}

# An output arc is the arrival at the port under the constraint file's load.
# The view takes the driver's delay at the net's own capacitance out of it
# and puts in the driver's delay at each load of the table, which
# view_arc_moves.py repeats from the record's port load.
proc trace_output {pin kind related} {
  if {$kind eq "clock_to_output"} {
    set clock   [get_clocks $related]
    set sources [list rise [lindex [$clock waveform] 0] fall [lindex [$clock waveform] 1]]
    set from    [list $clock]
  } else {
    set sources {rise 0.0 fall 0.0}
    set from    [get_ports $related]
  }

  # Latest arrival of each edge pair
  set found {}
  foreach {source_edge offset} $sources {
    foreach to {rise fall} {
      set end [lindex [find_timing_paths -${source_edge}_from $from -${to}_to [get_ports $pin] -unconstrained \
                         -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
      if {$end eq ""} continue
      set value [expr {[$end data_arrival_time] - $offset}]
      if {$kind eq "combinational"} {
        set type combinational
      } else {
        set type [dict get {rise rising fall falling} $source_edge]_edge
      }
      if {![dict exists $found "$type $to"] || $value > [lindex [dict get $found "$type $to"] 0]} {
        dict set found "$type $to" [list $value $source_edge $offset [get_full_name [get_property $end startpoint]]]
      }
    }
  }
  if {![dict size $found]} { fail "no path from $related reaches $pin" }

  # Values, then paths
  foreach key [lsort [dict keys $found]] {
    lassign $key type to
    lassign [dict get $found $key] value source_edge offset start
    puts [format "  %-14s %-4s %9s ns   from %s %s, start %s" $type $to [ns $value] $related $source_edge $start]
  }
  foreach key [lsort [dict keys $found]] {
    lassign $key type to
    lassign [dict get $found $key] value source_edge offset start
    set port      [get_ports $pin]
    set port_load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e12}]
    set fields [list pin $pin kind $kind related $related type $type edge $to value [ns $value] \
                  source_edge $source_edge start $start port_load $port_load]
    report_again $value [list -${source_edge}_from $from -${to}_to [get_ports $pin] -unconstrained -path_delay max] \
      [list apply {{offset end} { expr {[$end data_arrival_time] - $offset} }} $offset] $fields
  }
}

# A partition's clock tree arc (ARC_CLOCK_TREE flops) is the earliest or
# latest rising arrival at the clock pins of the flops, as
# flow/gadwall_channel/views.tcl measures it after writing the view: macros
# and clock gates are left out, and the constraint file's derates are in.
# The view gives its rise and fall the same value.
proc trace_flop_arrival {pin side} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
      set clock_pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set time [get_property $clock_pin arrival_max_rise]
      if {$time ne "" && $time ne "INF" && $time ne "-INF"} { lappend times [list $time $clock_pin] }
    }
  }
  if {![llength $times]} { fail "$pin reaches no flop clock pin" }
  set times [lsort -real -index 0 $times]
  lassign [lindex $times [expr {$side eq "min" ? 0 : "end"}]] value clock_pin

  # Path of the rising edge to that pin
  set path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max]
  set clock_pin [get_full_name $clock_pin]
  if {$path eq "NULL" || abs([sta::time_sta_ui [$path arrival]] - $value) > 1e-5} {
    fail "no path of [format %.5f $value] ns reaches $clock_pin"
  }
  set type ${side}_clock_tree_path
  puts [format "  %-14s %-4s %9s ns   %s of %d flop clock pins, at %s" \
          $type rise [format %.5f $value] [dict get {min earliest max latest} $side] [llength $times] $clock_pin]
  puts ""
  sta::report_path_cmd $path
  foreach edge {rise fall} {
    write_record [list pin $pin kind clock_tree related $side type $type edge $edge value [format %.5f $value] \
                    endpoint $clock_pin checks [llength $times]] [list sta::report_path_cmd $path]
  }
}

# The clock tree arcs that write_timing_model writes itself (ARC_CLOCK_TREE
# model) are the least and greatest latency of each edge of the port's
# clock at its registers, with the internal latency of the macros and
# without the derates, as report_clock_latency gives them.
proc trace_clock_latency {pin side} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      if {[get_full_name $source] eq $pin} { lappend clocks $clock }
    }
  }
  if {[llength $clocks] != 1} { fail "$pin carries [llength $clocks] clocks, and a model clock tree arc needs one" }
  set clock [get_name [lindex $clocks 0]]

  # Latency report, one block an edge
  utl::redirectStringBegin
  report_clock_latency -include_internal_latency -clock $clock -digits 5
  set report [utl::redirectStringEnd]
  set found {}
  set edge ""
  foreach line [split $report "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source_edge edge]} continue
    if {$edge eq ""} continue
    if {$side eq "min" && [regexp {^(-?[0-9.]+)\s+network latency (\S+)$} $line -> value clock_pin]} {
      dict set found $edge [list $value $clock_pin]
    }
    if {$side eq "max" && [regexp {^\s+(-?[0-9.]+) network latency (\S+)$} $line -> value clock_pin]} {
      dict set found $edge [list $value $clock_pin]
    }
  }
  if {![dict size $found]} { fail "report_clock_latency gave no $side latency of $clock" }

  # Values, then paths
  set type ${side}_clock_tree_path
  dict for {edge entry} $found {
    lassign $entry value clock_pin
    puts [format "  %-14s %-4s %9s ns   %s latency of %s, at %s" $type $edge $value \
            [dict get {min least max greatest} $side] $clock $clock_pin]
  }
  dict for {edge entry} $found {
    lassign $entry value clock_pin
    set register_pin [sta::find_pin $clock_pin]
    if {$register_pin eq "NULL"} { fail "report_clock_latency names $clock_pin, which sta does not find" }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$register_pin vertices] 0] $edge $side]
    if {$path eq "NULL"} { fail "no $edge path of $clock reaches $clock_pin" }
    set edge_time [lindex [[lindex $clocks 0] waveform] [expr {$edge eq "rise" ? 0 : 1}]]
    set arrival   [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
    set internal  [expr {abs($value - $arrival) < 5e-6 ? 0.0 : $value - $arrival}]
    puts ""
    puts [format "%s: latency %.5f ns at the pin and %.5f ns inside the macro" $clock_pin $arrival $internal]
    sta::report_path_cmd $path
    write_record [list pin $pin kind clock_tree related $side type $type edge $edge value $value \
                    endpoint $clock_pin internal [format %.5f $internal]] [list sta::report_path_cmd $path]
  }
}

# =============================================================================
# Arcs
# =============================================================================
puts "view_arc_paths: each input starts at 0 ns and each output has no port delay, as in the view,"
puts "so the slack in these reports is not a sign-off figure"
set traced 0

# Flop clock arrivals, with the derates
foreach arc $named {
  lassign $arc pin kind related
  if {$kind ne "clock_tree" || $clock_tree ne "flops"} continue
  puts ""
  puts "==== $pin $kind $related, [[ord::get_db_block] getName] at the $corner corner, derated"
  trace_flop_arrival $pin $related
  incr traced
}

# write_timing_model leaves the constraint file's derates out of the arcs,
# so they are unset here. Only without them does sta give the setup and
# hold arcs of the views of both levels to 0.01 ps.
unset_timing_derate

# Check, output and model clock tree arcs
foreach arc $named {
  lassign $arc pin kind related
  if {$kind eq "clock_tree" && $clock_tree eq "flops"} continue
  puts ""
  puts "==== $pin $kind $related, [[ord::get_db_block] getName] at the $corner corner"
  if {$kind in {setup hold}} {
    trace_check $pin $kind $related
  } elseif {$kind eq "clock_tree"} {
    trace_clock_latency $pin $related
  } else {
    trace_output $pin $kind $related
  }
  incr traced
}

if {$record_file ne ""} { close $record }
puts ""
puts "view_arc_paths: $traced arcs traced in [file tail $odb_file] at the $corner corner"
