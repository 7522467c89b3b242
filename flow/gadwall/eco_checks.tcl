# -----------------------------------------------------------------------------
# eco_checks.tcl: opens and router markers after an ECO's routing
# -----------------------------------------------------------------------------
# Nets of the drivers that the extraction leaves unannotated or partly
# annotated, floating outputs aside, in the order of their names
proc open_nets {spef} {
  read_corner_spef $spef
  with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
  }
  set block [ord::get_db_block]
  set nets {}
  set section ""
  foreach line [split $report "\n"] {
    if {[regexp {^Found [0-9]+ (partially )?unannotated} $line]} {
      set section drivers
      continue
    }
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      utl::error FLW 997 "unknown driver $name in the parasitic annotation report"
    }
    if {$net eq "NULL" || ![llength $net]} {
      continue
    }
    if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    dict set nets [$db_net getName] $db_net
  }
  return [lmap name [lsort [dict keys $nets]] { dict get $nets $name }]
}

# The router's checker over the whole block. Returns the count of markers,
# the nets that they name, by name, and the markers as read_markers gives
# them.
proc marker_nets {name} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/eco_check_$name.rpt
  drt::check_drc -box {0 0 0 0} -output_file $report -marker_name $name
  set count [[$block findMarkerCategory $name] getMarkerCount]
  set markers [read_markers $report]
  if {[llength $markers] != $count} {
    utl::error FLW 997 "$report lists [llength $markers] markers, the checker counted $count"
  }
  return [list $count [named_nets $markers] $markers]
}

# Markers of a checker's report, {type sources box} each. A line that is not
# understood stops the flow.
proc read_markers {report} {
  set markers {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      lappend markers [list $type {} {}]
    } elseif {[llength $markers] && [regexp {^\s+srcs:(.*)$} $line -> sources]} {
      lset markers end 1 [regexp -all -inline {\S+} $sources]
    } elseif {[llength $markers] && [regexp {^\s+bbox = (.*)$} $line -> box]} {
      lset markers end 2 $box
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 997 "unparsed line in $report: $line"
    }
  }
  close $stream
  return $markers
}

# Nets that the markers name, in the order of their names
proc named_nets {markers} {
  set block [ord::get_db_block]
  set nets {}
  foreach marker $markers {
    foreach source [lindex $marker 1] {
      if {[regexp {^net:(.+)$} $source -> net_name]} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          utl::error FLW 997 "no net $net_name, which the checker names, in the database"
        }
        dict set nets $net_name $net
      }
    }
  }
  return [lmap net_name [lsort [dict keys $nets]] { dict get $nets $net_name }]
}

# Fill, the routed database and its extraction
proc write_session {} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_5_eco.spef
}

# The routing of a session's changes after global_route -start_incremental,
# then fill and the extraction. A net left unrouted, a marker of the
# router's checker or an open net stops the flow. name labels the reports and
# what the messages.
proc route_session {name drc_report what} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$name.rpt
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 887 "nets left unrouted after $what"
  }
  lassign [marker_nets $name] markers close
  if {$markers} {
    utl::error FLW 888 "$markers markers of the router's checker after $what, on [lmap net $close { $net getName }]"
  }
  write_session
  set left [open_nets $::env(RESULTS_DIR)/5_5_eco.spef]
  if {[llength $left]} {
    utl::error FLW 889 "[llength $left] nets open after $what: [lmap net $left { $net getName }]"
  }
}

# New cells legalized while every other cell keeps its place
proc legalize_new {added} {
  set firm {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend firm $inst
    }
  }
  detailed_placement
  foreach inst $firm { $inst setPlacementStatus PLACED }
  check_placement
}
