# -----------------------------------------------------------------------------
# clock_pin_buffers.tcl: buffers before clock pins over a slew limit
# -----------------------------------------------------------------------------
# The tree builder leaves a few flops on long inner nets of the tree, whose
# clock pins then see more slew than the limit allows. Every flop of a net
# with a pin over the limit moves behind a buffer of its own, fed from that
# net. Flops left on the net saw more slew once it was routed again (R18).
# The trunk's nets and cells, which the top's ECO holds as dont_touch, are
# left as they are. Returns the new buffers.
proc clock_pin_buffers {slew master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set over {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
    foreach pin [$inst getITerms] {
      if {![$pin isClocked] || [$pin getNet] eq "NULL" || [[$pin getNet] isDoNotTouch]} continue
      set value [get_property [sta::find_pin "[$inst getName]/[[$pin getMTerm] getName]"] slew_max]
      if {$value > $slew} {
        dict lappend over [[$pin getNet] getName] $pin
      }
    }
  }
  set added {}
  dict for {name over_pins} $over {
    set net [$block findNet $name]
    set pins {}
    foreach pin [$net getITerms] {
      set load [[$pin getInst] getMaster]
      if {[$pin isClocked] && [$load isSequential] && ![$load isBlock] && ![[$pin getInst] isDoNotTouch]} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} continue
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[$pin getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set index [expr {[llength $added] + 1}]
    set inst [odb::dbInst_create $block $master "clock_slew_buffer_$index"]
    set out [odb::dbNet_create $block "clock_slew_net_$index"]
    $out setSigType CLOCK
    foreach pin $pins {
      $pin disconnect
      $pin connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    $inst setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $inst setPlacementStatus PLACED
    lappend added $inst
  }
  global_connect
  return $added
}
