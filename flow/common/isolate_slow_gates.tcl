# -----------------------------------------------------------------------------
# isolate_slow_gates.tcl: buffers beside slow gates of failing paths
# -----------------------------------------------------------------------------
# Rebuffering fails on a routed database (RSZ-0075), and the gates that end
# the worst paths, a nand4 or a nand3 of the library's only size, drive over
# 1 ns of edge into 70 to 100 fF. A gate on a path inside the margin whose
# output edge is slower than the given slew gets a buffer beside it that takes
# over its loads. Returns the new buffers.
proc isolate_slow_gates {margin slew master_name} {
  set block [ord::get_db_block]
  set slow_drivers {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $margin] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output" &&
          [get_property $pin slew_max] > $slew} {
        lappend slow_drivers $pin
      }
    }
  }

  # Drivers by name, since a handle's text follows where the pin lies in
  # memory
  set named {}
  foreach pin $slow_drivers {
    dict set named [get_full_name $pin] $pin
  }
  set master [[ord::get_db] findMaster $master_name]
  set added {}
  foreach pin_name [lsort [dict keys $named]] {
    set pin [dict get $named $pin_name]
    set driver [sta::sta_to_db_inst [$pin instance]]
    if {[[$driver getMaster] isBlock]} continue
    set net [[$driver findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} continue
    set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    set name "eco_isolation_[expr {[llength $added] + 1}]"
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block "${name}_net"]
    foreach load $loads {
      $load disconnect
      $load connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    $inst setLocation {*}[$driver getLocation]
    $inst setPlacementStatus PLACED
    lappend added $inst
  }
  global_connect
  return $added
}
