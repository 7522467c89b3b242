# -----------------------------------------------------------------------------
# gate_enables.tcl: regional clock gate enables in one mode and corner
# -----------------------------------------------------------------------------

fconfigure stdout -buffering line

namespace eval ::gate {
  variable problems   {}
  variable exceptions {}
  variable reading    0
}

proc ::gate::setting {name} {
  if {![info exists ::env(GATE_$name)] || $::env(GATE_$name) eq ""} { error "GATE_$name is not set" }
  return $::env(GATE_$name)
}

proc ::gate::problem {text} {
  variable problems
  lappend problems $text
  puts "GATE PROBLEM: $text"
}

proc ::gate::captured {args} {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $args } message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} { error $message }
  return $text
}

# =============================================================================
# Settings
# =============================================================================
set top_name      [::gate::setting TOP]
set netlist       [::gate::setting NETLIST]
set spef          [::gate::setting SPEF]
set liberty_files [::gate::setting LIBERTY]
set sdc_file      [::gate::setting SDC]
set mode          [::gate::setting MODE]
set corner        [::gate::setting CORNER]
set role          [::gate::setting ROLE]
set root          [::gate::setting ROOT]
set report        [::gate::setting REPORT]
set gate_cell     [::gate::setting CELL]
set gate_pattern  [::gate::setting INSTANCES]
set gate_count    [::gate::setting COUNT]

set out [open $report w]
proc ::gate::emit {args} { puts $::out [join $args \t] }

if {[catch {

foreach file [concat $liberty_files $netlist $spef $sdc_file] {
  if {![file readable $file]} { error "missing input $file" }
}

# =============================================================================
# Libraries, netlist and parasitics
# =============================================================================
foreach file $liberty_files { read_liberty $file }
read_verilog $netlist
set text [::gate::captured link_design $top_name]
foreach line [regexp -all -inline -line {^(?:Warning|Error).*$} $text] { ::gate::problem "link: $line" }
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} { ::gate::problem "black box [get_full_name $instance]" }
}
if {[llength $::gate::problems]} { error "the link is incomplete" }

proc ::gate::read_parasitics {} {
  set text [::gate::captured read_spef $::spef]
  set lines [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  if {[llength $lines]} { ::gate::problem "SPEF: [llength $lines] messages, first: [lindex $lines 0]" }
}
::gate::read_parasitics

# =============================================================================
# Exceptions
# =============================================================================
# Every exception of the SDC is recorded with its evaluated arguments and
# the SDC line that made it, and later held against each enable's paths.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay
                        set_clock_groups set_disable_timing}

proc ::gate::site {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
      return "[string map [list $::root/ {}] [dict get $frame file]]:[dict get $frame line]"
    }
  }
  return "?"
}

proc ::gate::record {command op} {
  variable exceptions
  if {!$::gate::reading} return
  lappend exceptions [list [lindex $command 0] [site] [lrange $command 1 end]]
}

foreach command $exception_commands {
  trace add execution $command enter ::gate::record
}

# =============================================================================
# Constraints
# =============================================================================
# A latency on a pin is a target for the tree builder, which sign-off drops.
rename ::sta::set_clock_latency_cmd ::sta::gate_clock_latency
proc ::sta::set_clock_latency_cmd {clock pin args} {
  if {$pin ne "NULL"} return
  ::sta::gate_clock_latency $clock $pin {*}$args
}

set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}

set here [pwd]
cd $root
set ::gate::reading 1
if {[catch { uplevel #0 [list source $sdc_file] } message]} {
  cd $here
  error "SDC $sdc_file: $message"
}
set ::gate::reading 0
cd $here

foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# An SDC that asked for an arrival leaves each net's reduced model, so the
# parasitics are read once more.
::gate::read_parasitics
puts "exceptions in the SDC: [llength $::gate::exceptions]"

# =============================================================================
# Object sets
# =============================================================================
# Arguments are timer objects or names. A name is looked up as every kind
# of object that the command could mean.
proc ::gate::objects {words} {
  set found [dict create pins {} clocks {} instances {} cells {} ports {}]
  foreach word $words {
    foreach item $word {
      if {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
        set items [list $type $item]
      } else {
        set items {}
        foreach {type query} {Clock get_clocks Port get_ports Instance get_cells Pin get_pins Net get_nets} {
          foreach object [$query -quiet $item] { lappend items $type $object }
        }
        foreach object [get_lib_cells -quiet */$item] { lappend items LibertyCell $object }
        if {![llength $items]} { lappend items Name $item }
      }
      foreach {type object} $items {
        switch $type {
          Pin         { dict lappend found pins $object }
          Port        { dict lappend found pins [sta::get_port_pin $object]; dict lappend found ports $object }
          Net         { foreach pin [get_pins -quiet -of_objects $object] { dict lappend found pins $pin } }
          Clock       { dict lappend found clocks [get_name $object] }
          Instance    { dict lappend found instances $object }
          LibertyCell { dict lappend found cells [get_name $object] }
          LibertyPort { dict lappend found cells [get_name [$object cell]] }
          Name        { dict lappend found names $object }
        }
      }
    }
  }
  return $found
}

proc ::gate::meets {list others} {
  foreach item $list {
    if {$item in $others} { return 1 }
  }
  return 0
}

# Paths into one enable: the pins between its start points and the pin,
# the start points, and the launch and capture clocks.
proc ::gate::paths_into {pin} {
  set instance [$pin instance]
  set cone   [get_fanin -to $pin -flat]
  set starts [get_fanin -to $pin -flat -startpoints_only]
  set launch {}
  foreach start $starts {
    if {[$start is_top_level_port]} {
      set launch [lmap clock [all_clocks] { get_name $clock }]
      break
    }
    foreach clock [get_property $start clocks] { lappend launch [get_name $clock] }
  }
  set clock_pin [$instance find_pin CLK]
  set capture [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
  set cone_instances [list $instance]
  foreach item $cone {
    if {![$item is_top_level_port]} { lappend cone_instances [$item instance] }
  }
  set start_instances [lmap item $starts { expr {[$item is_top_level_port] ? [continue] : [$item instance]} }]
  dict create pin $pin instance $instance clock_pin $clock_pin cone $cone starts $starts \
    launch [lsort -unique $launch] capture [lsort -unique $capture] \
    cone_instances $cone_instances start_instances $start_instances
}

# =============================================================================
# Coverage
# =============================================================================
proc ::gate::path_exception_covers {words paths} {
  set keys {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through -comment}
  set from {}
  set to {}
  set throughs {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word ni $keys} continue
    set value [lindex $words [incr index]]
    switch -glob -- $word {
      *from    { lappend from $value }
      *to      { lappend to $value }
      *through { lappend throughs $value }
    }
  }
  if {[llength $from]} {
    set objects [objects $from]
    if {![meets [dict get $objects clocks] [dict get $paths launch]]
        && ![meets [dict get $objects pins] [concat [dict get $paths starts] [dict get $paths cone]]]
        && ![meets [dict get $objects instances] [dict get $paths start_instances]]} {
      return 0
    }
  }
  if {[llength $to]} {
    set objects [objects $to]
    if {![meets [dict get $objects clocks] [dict get $paths capture]]
        && ![meets [dict get $objects pins] [list [dict get $paths pin]]]
        && ![meets [dict get $objects instances] [list [dict get $paths instance]]]} {
      return 0
    }
  }
  foreach through $throughs {
    set objects [objects [list $through]]
    if {![meets [dict get $objects pins] [dict get $paths cone]]
        && ![meets [dict get $objects instances] [dict get $paths cone_instances]]} {
      return 0
    }
  }
  return 1
}

proc ::gate::clock_groups_cover {words paths} {
  set groups {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word eq "-group"} {
      lappend groups [dict get [objects [list [lindex $words [incr index]]]] clocks]
    } elseif {$word in {-name -comment}} {
      incr index
    }
  }
  # A single group is exclusive with every other clock.
  if {[llength $groups] == 1} {
    lappend groups [lmap clock [all_clocks] { expr {[get_name $clock] in [lindex $groups 0] ? [continue] : [get_name $clock]} }]
  }
  foreach launch [dict get $paths launch] {
    foreach capture [dict get $paths capture] {
      if {$launch eq $capture} continue
      set launch_group [lsearch -all [lmap group $groups { expr {$launch in $group} }] 1]
      set capture_group [lsearch -all [lmap group $groups { expr {$capture in $group} }] 1]
      if {[llength $launch_group] && [llength $capture_group] && $launch_group ne $capture_group} { return 1 }
    }
  }
  return 0
}

# An arc, pin, cell or library cell on a path into the enable, or the gate's
# own check from its clock pin
proc ::gate::disable_covers {words paths} {
  set from ""
  set to ""
  set targets {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -from   { set from [lindex $words [incr index]] }
      -to     { set to [lindex $words [incr index]] }
      default { lappend targets $word }
    }
  }
  set objects [objects $targets]
  set reach [concat [dict get $paths cone] [list [dict get $paths clock_pin]]]
  if {[meets [dict get $objects pins] $reach]} { return 1 }

  set instances [dict get $objects instances]
  foreach instance [dict get $paths cone_instances] {
    if {[get_name [$instance liberty_cell]] in [dict get $objects cells]} { lappend instances $instance }
  }
  foreach instance $instances {
    if {$instance ni [dict get $paths cone_instances]} continue
    if {$to eq ""} { return 1 }
    set pin [$instance find_pin $to]
    if {$pin ne "NULL" && $pin in [dict get $paths cone]} { return 1 }
  }
  return 0
}

proc ::gate::covers {command words paths} {
  switch $command {
    set_clock_groups   { return [clock_groups_cover $words $paths] }
    set_disable_timing { return [disable_covers $words $paths] }
    default            { return [path_exception_covers $words $paths] }
  }
}

# =============================================================================
# Enables
# =============================================================================
set gates {}
foreach instance [sta::network_leaf_instances] {
  if {[[$instance cell] name] eq $gate_cell && [string match $gate_pattern [get_full_name $instance]]} {
    lappend gates $instance
  }
}
set gates [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} $gates]
if {[llength $gates] != $gate_count} {
  ::gate::problem "[llength $gates] instances of $gate_cell match $gate_pattern, $gate_count expected"
}

foreach gate $gates {
  set pin  [$gate find_pin GATE]
  set name [get_full_name $pin]
  foreach {side check} {max setup min hold} {
    set ends [sta::find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      ::gate::emit slack $name $check - -
      ::gate::problem "$name has no $check check"
      continue
    }
    set end   [lindex $ends 0]
    set slack [expr {[$end slack] * 1e9}]
    ::gate::emit slack $name $check [format %.4f $slack] [get_full_name [get_property $end startpoint]]
    if {$slack < 0} { ::gate::problem [format "%s %s slack %.4f ns" $name $check $slack] }
  }

  set paths [::gate::paths_into $pin]
  puts "$name: [llength [dict get $paths starts]] start points, launch [dict get $paths launch], capture [dict get $paths capture]"
  foreach exception $::gate::exceptions {
    lassign $exception command site words
    if {[::gate::covers $command $words $paths]} {
      ::gate::emit covered $name $command $site
      ::gate::problem "$name: $command at $site covers a path into the enable"
    }
  }
}

} message]} {
  ::gate::problem "did not finish: $message"
}

foreach text $::gate::problems { ::gate::emit problem $text }
::gate::emit end [llength $::gate::problems]
close $out
exit [expr {[llength $::gate::problems] > 0}]
