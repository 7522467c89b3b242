# -----------------------------------------------------------------------------
# trunk_measure.tcl: clock latencies and slews of the top, one corner
# -----------------------------------------------------------------------------
# Run by trunk_report.py in a session of its own for each corner.
set corner $::env(TRUNK_CORNER)

# =============================================================================
# Design
# =============================================================================
foreach library $::env(TRUNK_LIBS) { read_liberty $library }
read_db $::env(TRUNK_ODB)
set ::clock_tree_built 1
read_sdc $::env(TRUNK_SDC)
source $::env(TRUNK_RC)

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} { set routed 1; break }
}

# =============================================================================
# Parasitics
# =============================================================================
if {$::env(TRUNK_PARASITICS) ne ""} {
  source [file join [file dirname [info script]] .. flow common corner_spef.tcl]
  read_corner_spef $::env(TRUNK_PARASITICS) $corner
  set parasitics "read from SPEF [file tail $::env(TRUNK_PARASITICS)] at the $corner corner's capacitance"
} else {
  set_propagated_clock [all_clocks]
  trunk_estimate
  set parasitics "placement estimate, trunk wires as top metal at the trunk rule"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# =============================================================================
# Arrivals
# =============================================================================
# {early late} of a clock's rising edge at a pin, in ns.
proc arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key name corner edge
      if {$name eq $clock && $edge eq "rise"} { lappend found [sta::time_sta_ui $time] }
    }
  }
  if {[llength $found] != 2} { return {} }
  return $found
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc record {pin clock} {
  set times [arrival $pin $clock]
  if {![llength $times]} { error "trunk_measure: $clock does not reach [get_full_name $pin]" }
  lassign $times early late
  return [format "\{\"pin\": \"%s\", \"early\": %.4f, \"late\": %.4f\}" [get_full_name $pin] $early $late]
}

# =============================================================================
# Regional gates and partition ports
# =============================================================================
# A regional gate is a clock gate whose test input comes from test_mode,
# where the gates that synthesis inferred take scan_en. Its output drives a
# sg13g2_buf_16, which drives a partition's clock port or the packer's
# branch.
proc source_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [[$other getInst] findITerm A] }
    }
    if {$driver eq "" || $driver eq "NULL"} { return "" }
    set iterm $driver
  }
  return ""
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {[source_port [$inst findITerm SCE]] ne "test_mode"} continue
  set drive ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_buf_16"} { set drive [$iterm getInst] }
  }
  if {$drive eq ""} continue
  set port ""
  foreach iterm [[[$drive findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $::env(TRUNK_PARTITION)} {
      set port $iterm
    }
  }
  set entry "\"gate\": [record [sta_pin [$inst findITerm CLK]] clk_smp]"
  if {$port ne ""} {
    append entry ", \"port\": [record [sta_pin $port] clk_smp], \"partition\": \"[[$port getInst] getName]\""
  }
  lappend gates "\{$entry\}"
}

# =============================================================================
# Sinks
# =============================================================================
# Register and macro clock pins of each clock. Partition ports are kept
# apart, since the flops behind them lie inside the partition's view.
proc sinks {clock} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master getName] eq $::env(TRUNK_PARTITION)} continue
    # a macro with two clock pins is listed under each clock, with both pins
    if {![llength [arrival $pin $clock]]} continue
    lassign [$inst getLocation] x y
    set entry [string range [record $pin $clock] 0 end-1]
    append entry [format {, "x": %.2f} [ord::dbu_to_microns $x]] "\}"
    if {[$master isBlock]} { lappend macros $entry } else { lappend flops $entry }
  }
  return "\{\"flops\": \[[join $flops ",\n"]\], \"macros\": \[[join $macros ",\n"]\]\}"
}

# =============================================================================
# Slew on the clock network
# =============================================================================
# The walk starts at each clock port and follows every cell's output, clock
# gates included, up to the flops, SRAMs and partitions. Nets driven by the
# tree builder's own cells (clkbuf, clkload) belong to the tree, and the
# rest above them to the trunk. Every pin on those nets is recorded with its
# master and clock, so that its limit can be looked up.
proc tree_cell {inst} {
  return [expr {$inst ne "NULL" && [regexp {^(clkbuf|clkload)} [$inst getName]]}]
}

proc json_text {text} {
  return [string map {\\ \\\\ \" \\\"} $text]
}

set slews {}
set visited {}
foreach port {clk_smp clk_cfg clk_mem} {
  set stack [list [[$block findBTerm $port] getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set kind [expr {[tree_cell $driver] ? "tree" : "trunk"}]
    foreach iterm [$net getITerms] {
      set pin [sta_pin $iterm]
      set inst [$iterm getInst]
      lappend slews [format "\{\"pin\": \"%s\", \"master\": \"%s\", \"mterm\": \"%s\", \"clock\": \"%s\", \"kind\": \"%s\", \"slew\": %.4f\}" \
        [json_text [get_full_name $pin]] [[$inst getMaster] getName] [[$iterm getMTerm] getName] $port $kind \
        [get_property $pin slew_max]]
      if {[$iterm isInputSignal]} {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend stack [$out getNet] }
        }
      }
    }
  }
}

# The SDC as the tool holds it, for its slew limits
write_sdc -no_timestamp $::env(TRUNK_OUT).sdc

# =============================================================================
# Result
# =============================================================================
set out [open $::env(TRUNK_OUT) w]
puts $out "\{"
puts $out "  \"corner\": \"$corner\", \"parasitics\": \"$parasitics\","
puts $out "  \"gates\": \[[join $gates ",\n"]\],"
puts $out "  \"clk_smp\": [sinks clk_smp],"
puts $out "  \"clk_cfg\": [sinks clk_cfg],"
puts $out "  \"clk_mem\": [sinks clk_mem],"
puts $out "  \"routed\": $routed,"
puts $out "  \"slews\": \[[join $slews ",\n"]\]"
puts $out "\}"
close $out
