# -----------------------------------------------------------------------------
# slew_buffers.tcl: buffers after drivers of pins over their slew limit
# -----------------------------------------------------------------------------
# repair_design on a routed database sees no extracted wire (EST-0027), so a
# delay cell that hold repair leaves on a long net stays over the limit. The
# driver of each pin over its limit on the loaded parasitics gets a buffer
# beside its output that takes over its loads. Returns the new buffers.
proc slew_buffers {master_name prefix} {
  set block [ord::get_db_block]
  with_output_to_variable report {
    report_check_types -max_slew -violators
  }

  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)/([^/\s]+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name term]} {
      if {[string match "*VIOLATED*" $line]} {
        utl::error FLW 972 "unread slew report line: $line"
      }
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL"} {
      utl::error FLW 973 "no pin $name/$term over its slew limit"
    }
    set net [[$inst findITerm $term] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
      }
    }
  }

  set master [[ord::get_db] findMaster $master_name]
  set added {}
  foreach name [lsort [dict keys $drivers]] {
    set output [dict get $drivers $name]
    set net [$output getNet]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[$load getInst] isDoNotTouch]} {
        lappend loads $load
      }
    }
    if {![llength $loads]} continue
    set index [expr {[llength $added] + 1}]
    set inst [odb::dbInst_create $block $master "${prefix}_$index"]
    set out [odb::dbNet_create $block "${prefix}_net_$index"]
    foreach load $loads {
      $load disconnect
      $load connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    # An SRAM's origin lies far from its pins, so the buffer goes to the pin.
    lassign [$output getAvgXY] found x y
    if {!$found} {
      lassign [[$output getInst] getLocation] x y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
  }
  global_connect
  return $added
}
