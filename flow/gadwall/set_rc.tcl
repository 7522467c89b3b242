# -----------------------------------------------------------------------------
# set_rc.tcl: wire parasitics for estimates, trunk wires on top metal
# -----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl

# =============================================================================
# Signal layers
# =============================================================================
# The platform's figures come from small blocks. On the routed R15 top, a fit
# of each net's extracted capacitance to its wire length on each layer gave
# 0.199 fF/um on Metal5 against the platform's 0.086, and Metal5 carries
# most long wire here. Global route then read the packer paths 2 ns better
# than sign-off. The fit's figures stand below, scaled as sign-off scales
# each corner's capacitance (flow/common/corner_spef.tcl). Resistance stays
# at the platform's and the technology LEF's figures.
source [file join [file dirname [info script]] .. common corner_spef.tcl]

apply {{} {
  set layers {
    Metal2    2.53519E-03 1.465E-04
    Metal3    1.54329E-03 1.600E-04
    Metal4    6.31424E-04 1.368E-04
    Metal5    6.84051E-04 1.993E-04
    TopMetal1 1.28049E-05 1.451E-04
    TopMetal2 7.25000E-06 1.256E-04
  }

  # A session with one unnamed corner (the own scripts' measurements on SPEF)
  # takes the figures unscaled.
  foreach corner [sta::scenes] {
    if {[catch {::corner_spef::scale $corner} scale]} {
      set scale 1.0
    }
    foreach {layer resistance capacitance} $layers {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
    set_wire_rc -corner $corner -signal -resistance 2.07259E-03 \
      -capacitance [expr {1.73072E-04 * $scale}]
  }
}}

# =============================================================================
# Trunk wires
# =============================================================================
# The placement estimate prices a clock net that ends on a clock pin, such
# as a partition branch, like a thin signal wire, and misses the trunk rule.
# trunk_estimate writes the estimate as SPEF, gives every net on the trunk
# rule a star of wire at the rule's width from its driver to each load (kohm
# and pF per um, with a via stack at each end), and reads it back. The router
# put the trunk on Metal2 to Metal5, mostly Metal3 and Metal5, not on the top
# metals (R12), so the wire is priced as those layers at the rule's 0.40 um:
# 0.103 ohm a square, and about 0.15 fF/um between the platform's Metal3 and
# Metal5 figures at minimum width.
namespace eval ::trunk_rc {
  variable resistance 2.575E-04
  variable capacitance 1.50E-04
  variable via_stack  0.010
}

proc ::trunk_rc::pin_place {object} {
  if {[string match "*dbBTerm*" $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc ::trunk_rc::star {net} {
  variable resistance
  variable capacitance
  variable via_stack
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver ""
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set driver $bterm } else { lappend loads $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "" || ![llength $loads]} { return {} }
  lassign [pin_place $driver] x0 y0
  set lengths {}
  foreach load $loads {
    lassign [pin_place $load] x y
    lappend lengths [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
  }

  # A star counts the shared part of a net once for every load: the packer
  # branch, eleven loads over 2.5 mm, came to five times its routed wire.
  # The branches share out the capacitance of the net's spanning tree instead.
  set total [expr {[spanning_length [concat [list $driver] $loads]] / double($dbu) * $capacitance}]
  set sum [expr {max([tcl::mathop::+ {*}$lengths], 1e-6)}]
  set branches {}
  foreach load $loads length $lengths {
    lappend branches [list $load [expr {$length * $resistance + 2 * $via_stack}] [expr {$total * $length / $sum}]]
  }
  return [list $driver $branches]
}

# Length of the rectilinear minimum spanning tree over the pins, in dbu
proc ::trunk_rc::spanning_length {pins} {
  set points [lmap pin $pins { pin_place $pin }]
  set count [llength $points]
  set reached [lrepeat $count 0]
  set best [lrepeat $count 1e30]
  lset best 0 0
  set length 0
  for {set step 0} {$step < $count} {incr step} {
    set next -1
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $reached $index] && ($next < 0 || [lindex $best $index] < [lindex $best $next])} {
        set next $index
      }
    }
    lset reached $next 1
    set length [expr {$length + [lindex $best $next]}]
    lassign [lindex $points $next] xn yn
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $reached $index]} continue
      lassign [lindex $points $index] x y
      set distance [expr {abs($x - $xn) + abs($y - $yn)}]
      if {$distance < [lindex $best $index]} { lset best $index $distance }
    }
  }
  return $length
}

proc ::trunk_rc::spef_node {object} {
  if {[string match "*dbBTerm*" $object]} { return [$object getName] }
  return "[[$object getInst] getName]:[[$object getMTerm] getName]"
}

proc ::trunk_rc::d_net {net} {
  lassign [star $net] driver branches
  if {$driver eq ""} { return "" }
  set total 0.0
  set caps {}
  set resistors {}
  set index 0
  set driver_cap 0.0
  foreach branch $branches {
    lassign $branch load r c
    set driver_cap [expr {$driver_cap + $c / 2}]
    lappend caps "[spef_node $load] [format %.6g [expr {$c / 2}]]"
    lappend resistors "[spef_node $driver] [spef_node $load] [format %.6g $r]"
    set total [expr {$total + $c}]
  }
  set lines [list "*CAP" "1 [spef_node $driver] [format %.6g $driver_cap]"]
  set count 1
  foreach cap $caps { lappend lines "[incr count] $cap" }
  lappend lines "*RES"
  set count 0
  foreach resistor $resistors { lappend lines "[incr count] $resistor" }
  return [list [format %.6g $total] [join $lines "\n"]]
}

proc ::trunk_rc::trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "trunk"} { lappend nets $net }
  }
  return $nets
}

proc trunk_estimate {} {
  set nets [::trunk_rc::trunk_nets]
  if {![llength $nets]} {
    estimate_parasitics -placement
    return
  }
  set root [file join [pwd] [file rootname $::env(TRUNK_SPEF)]]
  file mkdir [file dirname $root]
  estimate_parasitics -placement -spef_file $root.spef
  set corners [sta::scenes]
  foreach corner $corners {
    set path [expr {[llength $corners] > 1 ? "${root}_$corner.spef" : "$root.spef"}]
    set file [open $path r]
    set text [read $file]
    close $file
    foreach net $nets {
      set name [$net getName]
      set start [string first "\n*D_NET $name " $text]
      if {$start < 0} {
        set name [string map {\\ ""} $name]
        set start [string first "\n*D_NET $name " $text]
      }
      if {$start < 0} { error "trunk_estimate: $name is not in the estimate" }
      set cap [string first "\n*CAP" $text $start]
      set end [string first "\n*END" $text $start]
      set header [string first "\n" $text [expr {$start + 1}]]
      lassign [::trunk_rc::d_net $net] total body
      set block "\n*D_NET $name $total[string range $text $header [expr {$cap - 1}]]\n$body"
      set text "[string range $text 0 [expr {$start - 1}]]$block[string range $text $end end]"
    }
    set file [open $path w]
    puts -nonewline $file $text
    close $file
    if {[llength $corners] > 1} { read_spef -corner $corner $path } else { read_spef $path }
  }
}
