# -----------------------------------------------------------------------------
# partition_clock.tcl: clk_smp arrivals at partition flops and banks
# -----------------------------------------------------------------------------
# Run by trunk_report.py in a session of its own for each corner.
set corner $::env(TRUNK_CORNER)
set clock  clk_smp

# =============================================================================
# Design
# =============================================================================
foreach library $::env(TRUNK_LIBS) { read_liberty $library }
read_db $::env(TRUNK_ODB)
set block [ord::get_db_block]

# The ports' driving cells are dropped, as in the partition's views, so that
# every arrival counts from an ideal edge at the clock port. The top's
# report adds its own arrival at each instance's clock pin.
set file [open $::env(TRUNK_SDC) r]
set text [string map {"\\\n" " "} [read $file]]
close $file
set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} { lappend kept $line }
}
set constraints $::env(TRUNK_OUT).sdc
set file [open $constraints w]
puts $file [join $kept "\n"]
close $file

# clock arrival procedures of the sign-off
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

read_sdc $constraints
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# =============================================================================
# Parasitics
# =============================================================================
# A SPEF that does not match the database leaves nets without wires, which
# would make their arrivals early.
source [file join [file dirname [info script]] .. flow common corner_spef.tcl]
utl::teeStringBegin
set failed [catch { read_corner_spef $::env(TRUNK_PARASITICS) $corner } message]
set messages [utl::teeStringEnd]
if {$failed} { error "partition_clock: $message" }
set problems [regexp -all -inline -line {^(?:\[WARNING|\[ERROR|Warning|Error).*$} $messages]
if {[llength $problems]} {
  error "partition_clock: [llength $problems] messages reading the SPEF, first: [lindex $problems 0]"
}
sta::worst_slack_cmd max

# =============================================================================
# Arrivals
# =============================================================================
# {early late} of the clock's rising edge at a pin, in ns
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key name scene edge
      if {$name eq $::clock && $edge eq "rise"} { lappend found [sta::time_sta_ui $time] }
    }
  }
  if {[llength $found] != 2} {
    error "partition_clock: $::clock reaches [get_full_name $pin] without a rising edge"
  }
  return $found
}

proc json_text {text} {
  return [string map {\\ \\\\ \" \\\"} $text]
}

proc record {pin {extra ""}} {
  lassign [arrival $pin] early late
  return [format "\{\"pin\": \"%s\", \"early\": %.4f, \"late\": %.4f%s\}" \
    [json_text [get_full_name $pin]] $early $late $extra]
}

# =============================================================================
# Flops
# =============================================================================
# Clock gates are no sinks, and the banks are listed on their own.
set flops {}
foreach pin [all_registers -clock_pins -clock $clock] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} continue
  lappend flops [record $pin]
}
if {![llength $flops]} { error "partition_clock: $clock reaches no flop" }

# =============================================================================
# Banks
# =============================================================================
set banks {}
set names [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TRUNK_SRAM)} continue
  $inst getName
}]]
foreach name $names {
  set inst [$block findInst $name]
  foreach term {A_CLK B_CLK} {
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "partition_clock: bank $name has no net on $term"
    }
    set pin [sta::find_pin "$name/$term"]
    lappend banks [record $pin [format {, "bank": "%s", "term": "%s"} [json_text $name] $term]]
  }
}
if {![llength $banks]} { error "partition_clock: no $::env(TRUNK_SRAM) in [$block getName]" }

# =============================================================================
# Result
# =============================================================================
set out [open $::env(TRUNK_OUT) w]
puts $out "\{"
puts $out "  \"corner\": \"$corner\", \"clock\": \"$clock\", \"design\": \"[$block getName]\","
puts $out "  \"flops\": \[[join $flops ",\n"]\],"
puts $out "  \"banks\": \[[join $banks ",\n"]\]"
puts $out "\}"
close $out
