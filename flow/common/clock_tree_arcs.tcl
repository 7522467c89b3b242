# -----------------------------------------------------------------------------
# clock_tree_arcs.tcl: internal clock latency written into a timing view
# -----------------------------------------------------------------------------
# write_timing_model folds the partition's clock latency into its arcs but
# writes no clock tree path arcs, which the top's trunk and reports read.
# They are added to the clock pin unless the model already has them.
proc add_clock_tree_arcs {library pin low high} {
  set in [open $library r]
  set text [read $in]
  close $in
  if {[string match "*clock_tree_path*" $text]} {
    return
  }

  set groups ""
  foreach {kind value} [list min $low max $high] {
    append groups [format {      timing() {
        timing_sense : positive_unate;
        timing_type : %s_clock_tree_path;
        cell_rise(scalar) {
          values("%.5f");
        }
        cell_fall(scalar) {
          values("%.5f");
        }
      }
} $kind $value $value]
  }

  set start [string first "pin(\"$pin\") \{" $text]
  set end [string first "\n    \}\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "no pin $pin in $library"
  }
  set text "[string range $text 0 $end]$groups[string range $text [expr {$end + 1}] end]"
  set out [open $library w]
  puts -nonewline $out $text
  close $out
}
