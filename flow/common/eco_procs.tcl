# -----------------------------------------------------------------------------
# eco_procs.tcl: procedures of the partition's ECO and its late round
# -----------------------------------------------------------------------------
proc slack_summary {label} {
  utl::info FLW 980 [format "%s: setup %.3f ns (tns %.3f), hold %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Each instance's master and place, to find what the ECO changed
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Drivers over their capacitance limit, as the loaded parasitics give them
# (report_check_types reads the worst corner)
proc heavy_drivers {block} {
  with_output_to_variable report {
    report_check_types -max_capacitance -violators
  }
  set drivers {}
  foreach line [split $report "\n"] {
    # A pin of a bus, such as an SRAM's A_DOUT[11], keeps its index.
    if {[regexp {^\s*(\S+)/(\w+(?:\[\d+\])?)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name term]} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} {
        utl::error FLW 986 "no instance $name over its capacitance limit"
      }
      lappend drivers [list $inst $term]
    } elseif {[string match "*VIOLATED*" $line]} {
      utl::error FLW 986 "unread capacitance report line: $line"
    }
  }
  return [unique_drivers $drivers]
}

# Driver entries {instance pin} without repeats, in the order of their
# names. A handle's text follows where the object lies in memory, so a sort
# on it gives another order of work in another session.
proc unique_drivers {entries} {
  set named {}
  foreach entry $entries {
    lassign $entry inst term
    dict set named "[$inst getName]/$term" $entry
  }
  return [lmap name [lsort [dict keys $named]] { dict get $named $name }]
}

# Each driver given gets a buffer beside its output pin that takes over its
# loads. Clock nets and port nets stay as they are. The count is returned.
proc isolate_drivers {block entries prefix} {
  set isolation [[ord::get_db] findMaster $::env(ECO_ISOLATION_BUFFER)]
  set isolated 0
  foreach entry $entries {
    lassign $entry driver term
    set output [$driver findITerm $term]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    incr isolated
    set inst [odb::dbInst_create $block $isolation "${prefix}_$isolated"]
    set out [odb::dbNet_create $block "${prefix}_net_$isolated"]
    foreach load $loads {
      $load disconnect
      $load connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    # An SRAM's origin lies far from its pins, so the buffer goes to the pin.
    lassign [$output getAvgXY] found x y
    if {!$found} {
      lassign [$driver getLocation] x y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  global_connect
  return $isolated
}

# The nets of every cell whose master, place or orientation changed since
# the given states, without their wires, and the nets given besides
proc unroute_changed {block before extra} {
  set after [cell_states $block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net $extra {
    dict set touched [$net getName] $net
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $touched]
}

# The incremental route of the unrouted nets, with antenna repair
proc route_changed {} {
  # The top's busiest areas left the incremental route over capacity at
  # first (GRT-0232 on the R12 top); the detailed router clears the overflow.
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  set drc_report $::env(REPORTS_DIR)/5_5_eco_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

  # Antenna repair with a ratio margin, since sign-off's check has read a
  # net at twice the ratio that check_antennas gave it. Its reroute may end
  # over capacity as the incremental route above may (DRT-0352 otherwise).
  repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN) -allow_congestion
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas -allow_congestion
    detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log
  if {![design_is_routed]} {
    utl::error FLW 983 "nets left unrouted after the ECO"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

proc extract_corners {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_5_eco.spef
  read_corner_spef $::env(RESULTS_DIR)/5_5_eco.spef
}

proc legalize {} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose
}

