# -----------------------------------------------------------------------------
# trunk_procs.tcl: chains, sinks and latencies of the clock trunk
# -----------------------------------------------------------------------------
namespace eval ::trunk {}

# The sign-off SDC helpers measure clock arrivals. A written SDC no longer
# sources them, so they are read here.
source /opt/signoff/sdc.tcl

# =============================================================================
# Netlist edits
# =============================================================================
proc ::trunk::block {} { return [ord::get_db_block] }

proc ::trunk::input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  error "trunk: [$inst getName] has no input"
}

proc ::trunk::output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "trunk: [$inst getName] has no output"
}

proc ::trunk::place {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# A new buffer between a net and the given loads, driving a new net.
proc ::trunk::buffer_loads {name master net loads x y {out_name ""}} {
  set block [::trunk::block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block [expr {$out_name eq "" ? "${name}_out" : $out_name}]]
  $out setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  [::trunk::input_pin $inst] connect $net
  [::trunk::output_pin $inst] connect $out
  ::trunk::place $inst $x $y
  return $inst
}

# The buffers of a chain, from its input to the buffer that drives the
# chain's output net. Chain buffers carry the chain's name and an index.
proc ::trunk::chain {prefix output_net} {
  set members {}
  set net [[::trunk::block] findNet $output_net]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match "${prefix}_*" [[$iterm getInst] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set members [linsert $members 0 $driver]
    set net [[::trunk::input_pin $driver] getNet]
  }
  return $members
}

# Adds or removes buffers at the input end of a chain, which keeps at least
# its last buffer, so that the tree below it is left alone. Returns the
# change in length.
proc ::trunk::resize_chain {prefix output_net master delta} {
  set block [::trunk::block]
  set members [::trunk::chain $prefix $output_net]
  set before [llength $members]
  set head [lindex $members 0]
  set index 0
  foreach member $members {
    regexp {_(\d+)$} [$member getName] -> number
    set index [expr {max($index, $number + 1)}]
  }
  lassign [$head getLocation] x y
  for {set step 0} {$step < $delta} {incr step} {
    set in [::trunk::input_pin $head]
    set net [$in getNet]
    set head [::trunk::buffer_loads "${prefix}_$index" $master $net [list $in] $x $y]
    incr index
  }
  for {set step 0} {$step > $delta && [llength $members] > 1} {incr step -1} {
    set head [lindex $members 0]
    set members [lrange $members 1 end]
    set net [[::trunk::input_pin $head] getNet]
    set inner [[::trunk::output_pin $head] getNet]
    set next [::trunk::input_pin [lindex $members 0]]
    $next disconnect
    odb::dbInst_destroy $head
    odb::dbNet_destroy $inner
    $next connect $net
  }
  return [expr {[llength [::trunk::chain $prefix $output_net]] - $before}]
}

# =============================================================================
# Sinks
# =============================================================================
# Clock pins below a net, through buffers, inverters and clock gates, as
# {iterm ...}. Register and macro clock pins end the walk.
proc ::trunk::sinks {net {through_gates 1}} {
  set found {}
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq $::env(CLOCK_GATE_CELL)} {
        if {$through_gates} {
          lappend stack [[[$iterm getInst] findITerm GCLK] getNet]
        } else {
          lappend found $iterm
        }
      } elseif {[$master isBlock] || [$master isSequential]} {
        lappend found $iterm
      } elseif {[[$iterm getMTerm] getName] in {A}} {
        set next [[::trunk::output_pin [$iterm getInst]] getNet]
        if {$next ne "NULL"} { lappend stack $next }
      }
    }
  }
  return $found
}

proc ::trunk::centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# =============================================================================
# Latency
# =============================================================================
# The clock's arrival at a pin in ns at one corner, midway between the early
# and late edge as the sign-off SDC helpers give it.
proc ::trunk::arrival {iterm corner {clock ""}} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {$clock eq ""} { set clock [lindex [dict keys $times] 0] }
  if {![dict exists $times $clock $corner]} {
    error "trunk: no $clock arrival at [[$iterm getInst] getName] at the $corner corner"
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc ::trunk::mean_arrival {iterms corner} {
  set total 0.0
  foreach iterm $iterms { set total [expr {$total + [::trunk::arrival $iterm $corner]}] }
  return [expr {$total / [llength $iterms]}]
}

# Mean internal latency of the partition, midway between the clock tree
# path arcs of its slow Liberty view, or the planned figure where the view
# has none.
proc ::trunk::partition_latency {library planned} {
  set file [open $library r]
  set text [read $file]
  close $file
  if {[regexp {min_clock_tree_path;.*?values\("([0-9.]+)"} $text -> low] &&
      [regexp {max_clock_tree_path;.*?values\("([0-9.]+)"} $text -> high]} {
    return [expr {($low + $high) / 2}]
  }
  return $planned
}
