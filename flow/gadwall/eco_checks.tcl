# -----------------------------------------------------------------------------
# eco_checks.tcl: opens and router markers after an ECO's routing
# -----------------------------------------------------------------------------
# Nets of the drivers that the extraction leaves unannotated or partly
# annotated, floating outputs aside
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
  return [dict values $nets]
}

# The router's checker over the whole block. Returns the count of markers and
# the nets that they name; a marker line that is not understood stops the flow.
proc marker_nets {name} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/eco_check_$name.rpt
  drt::check_drc -box {0 0 0 0} -output_file $report -marker_name $name
  set count [[$block findMarkerCategory $name] getMarkerCount]
  set nets {}
  set seen 0
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^violation type:} $line]} {
      incr seen
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> net_name]} {
          set net [$block findNet $net_name]
          if {$net eq "NULL"} {
            utl::error FLW 997 "no net $net_name, which the checker names, in the database"
          }
          dict set nets $net_name $net
        }
      }
    } elseif {![regexp {^\s+bbox = } $line] && [string trim $line] ne ""} {
      utl::error FLW 997 "unparsed line in $report: $line"
    }
  }
  close $stream
  if {$seen != $count} {
    utl::error FLW 997 "$report lists $seen markers, the checker counted $count"
  }
  return [list $count [dict values $nets]]
}
