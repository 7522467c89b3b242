# -----------------------------------------------------------------------------
# bank_clocks.tcl: one early clock buffer for each bank
# -----------------------------------------------------------------------------
# The banks' clock pins were taken off the net before the tree. Each bank
# now gets one buffer beside its clock pins, fed from the tap whose arrival
# plus the buffer's delay clocks it a set lead before the flops' median.
set block     [ord::get_db_block]
set port_net  [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set reach     $::env(CLOCK_BALANCE_REACH)
set wire_cost $::env(CLOCK_BALANCE_WIRE_COST)

estimate_parasitics -placement
lassign [flop_target $port_net] target earliest latest
set bank_time [expr {max($target - $::env(SRAM_CLOCK_LEAD), $latest - $::env(SRAM_CLOCK_SKEW))}]
set buffer    [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set taps      [ungated_taps $port_net]
set banks     {}

foreach entry $::bank_clock_pins {
  lassign $entry pin net
  dict lappend banks [$pin getInst] $pin
}

dict for {bank pins} $banks {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_point $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([mean $xs])}]
  set y [expr {round([mean $ys]) - [ord::microns_to_dbu 8.0]}]
  set name  "[$bank getName]_clock"
  set inst  [odb::dbInst_create $block $buffer "${name}_buffer"]
  set local [odb::dbNet_create $block $name]
  $local setSigType CLOCK
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm X] connect $local
  foreach pin $pins {
    $pin connect $local
  }
  set wanted [expr {$bank_time - $::env(SRAM_CLOCK_BUFFER_DELAY)}]
  set tap [best_tap $taps $wanted $x $y $reach $wire_cost]
  if {$tap eq ""} {
    utl::error FLW 942 "no clock tap within $reach um of [$bank getName]"
  }
  [$inst findITerm A] connect $tap
  dict set taps $tap [lreplace [dict get $taps $tap] 3 3 [expr {[lindex [dict get $taps $tap] 3] + 1}]]
}
global_connect
estimate_parasitics -placement

set bank_times {}
dict for {bank pins} $banks {
  foreach pin $pins {
    lappend bank_times [clock_arrival $bank [[$pin getMTerm] getName]]
  }
}
lassign [flop_target $port_net] target earliest latest
utl::info FLW 943 [format "clock after balance: flops %.3f to %.3f ns (median %.3f), banks %.3f to %.3f ns, bank target %.3f ns" \
  $earliest $latest $target [tcl::mathfunc::min {*}$bank_times] [tcl::mathfunc::max {*}$bank_times] $bank_time]
