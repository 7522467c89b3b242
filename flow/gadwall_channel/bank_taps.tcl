# -----------------------------------------------------------------------------
# bank_taps.tcl: nets into the channels tapped from the east column
# -----------------------------------------------------------------------------
# The global router prices a wire straight across a bank and cannot find the
# long way round. A net whose loads in a channel lie past a bank from its
# driver, or that reaches several channels, therefore gets a buffer for each
# such channel in the east column beside the channel's east end. The wire then
# runs down the column and into each channel.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(BANK_TAP_BUFFER)]
set margin [expr {2 * [$master getWidth]}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend banks [$inst getBBox]
  }
}

# Whether a bank stands between height y and the span from low to high.
proc bank_between {banks y low high} {
  foreach box $banks {
    if {($y < [$box yMin] && [$box yMax] <= $low) || ($y > [$box yMax] && [$box yMin] >= $high)} {
      return 1
    }
  }
  return 0
}

set index 0
set taps 0
set tapped_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }

  # driver and fenced loads
  set driver_y {}
  set driver_group NULL
  set loads {}
  set clocked 0
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] in $::env(BANK_TAP_SKIP_PINS)} {
      set clocked 1
      break
    }
    set inst [$pin getInst]
    if {[$pin isOutputSignal]} {
      set driver_y [lindex [$inst getLocation] 1]
      set driver_group [$inst getGroup]
      continue
    }
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL" &&
        [string match bank*_channel [[$group getRegion] getName]]} {
      dict lappend loads $group $pin
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      set driver_y [[$port getBBox] yMin]
    }
  }
  if {$clocked || $driver_y eq "" || ![dict size $loads]} {
    continue
  }

  set several [expr {[dict size $loads] > 1}]
  set count $taps
  dict for {group pins} $loads {
    if {$group eq $driver_group} {
      continue
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    if {!$several && ![bank_between $banks $driver_y [$box yMin] [$box yMax]]} {
      continue
    }

    set y 0
    foreach pin $pins {
      incr y [lindex [[$pin getInst] getLocation] 1]
    }
    set y [expr {min(max($y / [llength $pins], [$box yMin]), [$box yMax] - [$master getHeight])}]

    while {[$block findInst "bank_tap_$index"] ne "NULL" || [$block findNet "bank_tap_net_$index"] ne "NULL"} {
      incr index
    }
    set tap [odb::dbInst_create $block $master "bank_tap_$index"]
    set tapped [odb::dbNet_create $block "bank_tap_net_$index"]
    $tap setLocation [expr {[$box xMax] + $margin}] $y
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $net
    [$tap findITerm X] connect $tapped
    foreach pin $pins {
      $pin disconnect
      $pin connect $tapped
    }
    incr taps
  }
  if {$taps > $count} {
    incr tapped_nets
  }
}
utl::info FLW 909 "$taps channel taps on $tapped_nets nets"
