# -----------------------------------------------------------------------------
# trunk_rules.tcl: every rule net routed under its rule
# -----------------------------------------------------------------------------
# A rule net's wire must run under the rule that the net had when the trunk
# was first routed (RULE_SOURCE). Prints a line a net and a verdict.
proc block_of {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

foreach name {RULE_ODB RULE_SOURCE RULE_NETS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "trunk_rules: FAIL no input $name"
    exit 1
  }
}
set block [block_of $::env(RULE_ODB)]
set dbu [$block getDbUnitsPerMicron]
set source [block_of $::env(RULE_SOURCE)]

set stream [open $::env(RULE_NETS)]
set names [split [string trim [read $stream]] "\n"]
close $stream
if {![llength $names]} {
  puts "trunk_rules: FAIL no net in $::env(RULE_NETS)"
  exit 1
}

# Length of a wire under the rule and off it, in um. A path takes the rule
# from a rule opcode (11) right after it, and each point after the first of a
# path adds its distance from the one before.
proc rule_lengths {net rule_name} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set lengths [dict create ruled 0.0 off 0.0 longest 0.0]
  set kind off
  set last {}
  set piece 0
  while {[set op [$decoder next]] != 12} {
    if {$op in {0 1 2 3}} {
      if {$kind eq "off"} { dict set lengths longest [expr {max([dict get $lengths longest], $piece)}] }
      set kind off
      set last {}
      set piece 0
    } elseif {$op == 11} {
      if {[[[$decoder getRule] getNonDefaultRule] getName] eq $rule_name} { set kind ruled }
    } elseif {$op in {4 5}} {
      lassign [$decoder getPoint] x y
      if {[llength $last]} {
        set step [expr {double(abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])) / $::dbu}]
        dict set lengths $kind [expr {[dict get $lengths $kind] + $step}]
        if {$kind eq "off"} { set piece [expr {$piece + $step}] }
      }
      set last [list $x $y]
    } elseif {$op in {6 7}} {
      set last {}
      if {[llength [$decoder getPoint]] >= 2} { set last [lrange [$decoder getPoint] 0 1] }
    }
  }
  if {$kind eq "off"} { dict set lengths longest [expr {max([dict get $lengths longest], $piece)}] }
  return $lengths
}

# A net is off its rule when the share of its length under the rule falls
# more than RULE_MARGIN below the share in the trunk's first routing. The
# router leaves pin access and some short pieces of a rule net at the default
# width, so the first routing is the reference, not all of the length.
set margin [expr {[info exists ::env(RULE_MARGIN)] ? $::env(RULE_MARGIN) : 0.05}]
proc share {lengths} {
  set total [expr {[dict get $lengths ruled] + [dict get $lengths off]}]
  return [expr {$total > 0 ? [dict get $lengths ruled] / $total : 0.0}]
}

set off 0
puts [format "%-40s %-12s %10s %10s %8s %8s" net rule "ruled um" "off um" share first]
foreach name $names {
  set before [$source findNet $name]
  set net [$block findNet $name]
  if {$before eq "NULL" || $net eq "NULL" || [$before getNonDefaultRule] eq "NULL"} {
    puts "trunk_rules: FAIL $name is no rule net in both databases"
    exit 1
  }
  set rule_name [[$before getNonDefaultRule] getName]
  if {[$net getWire] eq "NULL" || [$before getWire] eq "NULL"} {
    puts "trunk_rules: FAIL $name has no wire in both databases"
    exit 1
  }
  set lengths [rule_lengths $net $rule_name]
  set first [share [rule_lengths $before $rule_name]]
  set state ""
  if {[share $lengths] < $first - $margin} {
    set state "OFF RULE"
    incr off
  }
  puts [format "%-40s %-12s %10.1f %10.1f %8.3f %8.3f %s" $name $rule_name [dict get $lengths ruled] \
    [dict get $lengths off] [share $lengths] $first $state]
}
puts "trunk_rules: [expr {[llength $names] - $off}] of [llength $names] rule nets under their rule as in the first routing"
puts "trunk_rules: [expr {$off ? "FAIL" : "PASS"}]"
exit [expr {$off ? 1 : 0}]
