# -----------------------------------------------------------------------------
# trunk_wires.tcl: wires, slew and insertion of the clock trunk's nets
# -----------------------------------------------------------------------------
# Run by trunk_wires.py in a session of its own for each database, with one
# corner loaded.
foreach library $::env(TRUNK_LIBS) { read_liberty $library }
read_db $::env(TRUNK_ODB)
set ::clock_tree_built 1
read_sdc $::env(TRUNK_SDC)
source $::env(TRUNK_RC)
source [file join [file dirname [info script]] .. flow common corner_spef.tcl]
read_corner_spef $::env(TRUNK_PARASITICS) $::env(TRUNK_CORNER)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# =============================================================================
# Nets
# =============================================================================
# The nets that hold a non-default rule, or those named in TRUNK_NETS.
set names {}
if {$::env(TRUNK_NETS) eq ""} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { lappend names [$net getName] }
  }
} else {
  set file [open $::env(TRUNK_NETS) r]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} { lappend names [lindex [split $line "\t"] 0] }
  }
  close $file
}
if {![llength $names]} { error "trunk_wires: no net to measure" }

# =============================================================================
# Wires
# =============================================================================
# Length of each layer's segments at their width, vias aside, from the
# wire's encoding, where a rule op gives a path its non-default width. The
# fingerprint of every point marks a wire routed again.
proc wire_summary {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return [list {} 0] }
  set layers {}
  set print 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set width 0
  set rule NULL
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == 12} break
    switch -- $op {
      0 - 1 - 2 {
        set width [[$decoder getLayer] getWidth]
        set rule NULL
        set last {}
      }
      11 {
        set rule [[$decoder getRule] getNonDefaultRule]
        set width [[$decoder getRule] getWidth]
      }
      4 - 5 {
        set layer [$decoder getLayer]
        lassign [$decoder getPoint] x y
        set print [expr {($print * 31 + $x * 7 + $y * 11) % 1000000007}]
        if {[llength $last] == 3} {
          set length [expr {abs($x - [lindex $last 1]) + abs($y - [lindex $last 2])}]
          dict incr layers "[$layer getName] [ord::dbu_to_microns $width]" $length
        }
        set last [list $layer $x $y]
      }
      6 - 7 {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
          set width [[$rule getLayerRule $layer] getWidth]
        }
        if {[llength $last] == 3} { lset last 0 $layer }
      }
    }
  }
  set summary {}
  foreach key [lsort [dict keys $layers]] {
    lassign $key layer microns
    lappend summary [format "%s:%.2f:%.0f" $layer $microns [ord::dbu_to_microns [dict get $layers $key]]]
  }
  return [list [join $summary ","] $print]
}

# =============================================================================
# Slew and insertion
# =============================================================================
# The worst slew over the net's loads, and the latest rising arrival of any
# clock at them.
proc load_timing {net} {
  set slew 0.0
  set late 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} continue
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
      set late [expr {max($late, [sta::time_sta_ui $time])}]
    }
  }
  return [list $slew $late]
}

set out [open $::env(TRUNK_OUT) w]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $out [join [list $name missing] "\t"]
    continue
  }
  set rule [$net getNonDefaultRule]
  lassign [wire_summary $net] summary print
  lassign [load_timing $net] slew late
  puts $out [join [list $name [expr {$rule eq "NULL" ? "default" : [$rule getName]}] $print \
    [format %.4f $slew] [format %.4f $late] $summary] "\t"]
}
close $out
