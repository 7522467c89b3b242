# -----------------------------------------------------------------------------
# corner_spef.tcl: extracted parasitics read at each corner's capacitance
# -----------------------------------------------------------------------------
# Sign-off reads one extraction at 1.12 times its capacitance at the slow
# corner and 0.88 times at the fast one (the C_UNIT of its SPEF files). Read
# at 1.0, the flow saw the partition's worst path 0.38 ns better than
# sign-off did (R11), so its SPEF is read the same way at every corner.
namespace eval ::corner_spef {
  variable scales {slow 1.12 typ 1.00 fast 0.88}
}

proc ::corner_spef::scale {corner} {
  variable scales
  dict for {name scale} $scales {
    if {[string match "${name}*" $corner]} { return $scale }
  }
  error "corner_spef: no capacitance scale for corner $corner"
}

# A copy of the SPEF with the corner's capacitance unit, named after it
proc ::corner_spef::copy {path corner} {
  set file [open $path r]
  set text [read $file]
  close $file
  set scale [scale $corner]
  if {![regsub {\*C_UNIT\s+1\s+PF} $text "*C_UNIT $scale PF" text]} {
    error "corner_spef: $path has no C_UNIT of 1 PF"
  }
  set scaled "[file rootname $path]_$corner.spef"
  set file [open $scaled w]
  puts -nonewline $file $text
  close $file
  return $scaled
}

# Every corner of the session, or the one corner given
proc read_corner_spef {path {corner ""}} {
  if {$corner ne ""} {
    read_spef [::corner_spef::copy $path $corner]
    return
  }
  foreach scene [sta::scenes] {
    read_spef -corner $scene [::corner_spef::copy $path $scene]
  }
}
