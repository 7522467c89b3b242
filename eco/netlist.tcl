# -----------------------------------------------------------------------------
# netlist.tcl: changed register cones copied into the routed top
# -----------------------------------------------------------------------------
package require json
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
set block [ord::get_db_block]
set db    [ord::get_db]

set stream [open $::env(ECO_PATCH_JSON)]
set patch [json::json2dict [read $stream]]
close $stream

# =============================================================================
# Released registers, macros and ports
# =============================================================================
# Registers go by their name without the synthesis suffix and without
# escapes, as the patch gives them.
proc plain {name} {
  set name [string map {\\ ""} $name]
  set cut [string first {$_} $name]
  return [expr {$cut < 0 ? $name : [string range $name 0 [expr {$cut - 1}]]}]
}

set registers {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros [string map {\\ ""} [$inst getName]] $inst
  } elseif {[$master isSequential]} {
    dict set registers [plain [$inst getName]] $inst
  }
}

# =============================================================================
# New cells
# =============================================================================
set added {}
set touched {}
set serial 0

proc new_inst {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 801 "no master $master_name for $name" }
  if {[$::block findInst $name] ne "NULL"} { utl::error FLW 802 "an instance $name exists already" }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  dict set ::touched [$net getName] 1
  return $net
}

# The net that a reference of the patch names, made where it is new
proc resolve {reference inst pin} {
  if {[dict exists $reference net]} {
    return [new_net [dict get $reference net]]
  }
  if {[dict exists $reference cell]} {
    set gate [$::block findInst [dict get $reference cell]]
    if {$gate eq "NULL"} { utl::error FLW 807 "no released gate [dict get $reference cell]" }
    set net [[$gate findITerm [dict get $reference pin]] getNet]
    if {$net eq "NULL"} { utl::error FLW 807 "released gate [dict get $reference cell] drives no net" }
    dict set ::touched [$net getName] 1
    return $net
  }
  if {[dict exists $reference register]} {
    set base [dict get $reference register]
    set pin_name [dict get $reference pin]
    if {[dict exists $::flop_outputs $base $pin_name]} {
      return [new_net [dict get $::flop_outputs $base $pin_name]]
    }
    if {![dict exists $::registers $base]} { utl::error FLW 803 "no released register $base" }
    set iterm [[dict get $::registers $base] findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [new_net "[[dict get $::registers $base] getName]_eco_$pin_name"]
      $iterm connect $net
    }
    dict set ::touched [$net getName] 1
    return $net
  }
  if {[dict exists $reference port]} {
    set bterm [$::block findBTerm [dict get $reference port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { utl::error FLW 804 "no port [dict get $reference port]" }
    dict set ::touched [[$bterm getNet] getName] 1
    return [$bterm getNet]
  }
  if {[dict exists $reference macro]} {
    set path [dict get $reference macro]
    set cut [string last / $path]
    set name [string range $path 0 [expr {$cut - 1}]]
    if {![dict exists $::macros $name]} { utl::error FLW 805 "no macro $name" }
    set net [[[dict get $::macros $name] findITerm [string range $path [expr {$cut + 1}] end]] getNet]
    dict set ::touched [$net getName] 1
    return $net
  }
  # A constant gets a tie cell of its own beside its load, as the flow's
  # tie repair leaves them. Its net's name has no dollar sign, which the
  # parasitics reader does not take in a net's nodes.
  lassign [expr {[dict get $reference tie] ? $::env(TIEHI_CELL_AND_PORT) : $::env(TIELO_CELL_AND_PORT)}] master port
  set tie [new_inst $master "[$inst getName]_tie_$pin"]
  set net [new_net "[string map {$ _} [$inst getName]]_tie_$pin"]
  [$tie findITerm $port] connect $net
  return $net
}

# New flops first, so that references to them find their outputs
set flop_outputs {}
set flops {}
foreach flop [dict get $patch flops] {
  set inst [new_inst [dict get $flop master] [dict get $flop name]]
  lappend flops $inst
  dict for {pin net_name} [dict get $flop outputs] {
    dict set flop_outputs [dict get $flop base] $pin $net_name
  }
}

foreach cell [dict get $patch cells] {
  new_inst [dict get $cell master] [dict get $cell name]
}
foreach cell [dict get $patch cells] {
  set inst [$block findInst [dict get $cell name]]
  dict for {pin reference} [dict get $cell pins] {
    if {$reference eq "null"} continue
    [$inst findITerm $pin] connect [resolve $reference $inst $pin]
  }
}

foreach flop [dict get $patch flops] inst $flops {
  dict for {pin net_name} [dict get $flop outputs] {
    [$inst findITerm $pin] connect [new_net $net_name]
  }
  dict for {pin reference} [dict get $flop pins] {
    [$inst findITerm $pin] connect [resolve $reference $inst $pin]
  }
}

# =============================================================================
# Changed registers
# =============================================================================
set released_nets {}
foreach item [dict get $patch reconnect] {
  set base [dict get $item register]
  if {![dict exists $registers $base]} { utl::error FLW 806 "no released register $base" }
  set inst [dict get $registers $base]
  set iterm [$inst findITerm [dict get $item pin]]
  set old [$iterm getNet]
  set net [resolve [dict get $item net] $inst [dict get $item pin]]
  if {$old ne "NULL" && [$old getName] eq [$net getName]} continue
  $iterm disconnect
  $iterm connect $net
  if {$old ne "NULL"} { lappend released_nets $old }
}

# =============================================================================
# Sweep
# =============================================================================
# Gates whose outputs load nothing any more are removed, back to the
# registers, ports and macros.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

set swept {}
while {[llength $released_nets]} {
  set net [lindex $released_nets 0]
  set released_nets [lrange $released_nets 1 end]
  if {[loads $net]} {
    dict set touched [$net getName] 1
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock] ||
      [$driver isDoNotTouch]} {
    dict set touched [$net getName] 1
    continue
  }
  set busy 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} continue
    if {[$iterm isOutputSignal] && [loads $other]} { set busy 1 }
    if {[$iterm isInputSignal]} { lappend inputs $other }
  }
  if {$busy} continue
  lappend swept "[$driver getName] [[$driver getMaster] getName]"
  set outputs [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
  }
  foreach name [lsort -unique [lmap input $inputs { $input getName }]] {
    lappend released_nets [$block findNet $name]
  }
}
foreach name [dict keys $touched] {
  if {[$block findNet $name] eq "NULL"} { dict unset touched $name }
}
global_connect

# =============================================================================
# Report
# =============================================================================
set masters {}
foreach inst $added { dict incr masters [[$inst getMaster] getName] }
set report [open $::env(ECO_RESULTS)/eco_1_netlist.txt w]
puts $report "registers added   [join [dict get $patch added] { }]"
puts $report "registers changed [join [dict get $patch changed] { }]"
puts $report "gates reused      [llength [dict get $patch reused]]"
foreach line [dict get $patch reused] { puts $report "  $line" }
puts $report "cells added       [llength $added]"
dict for {master count} $masters { puts $report [format "  %-22s %4d" $master $count] }
puts $report "cells swept       [llength $swept]"
foreach line $swept { puts $report "  $line" }
puts $report "nets touched      [dict size $touched]"
close $report

set listed [open $::env(ECO_RESULTS)/eco_1_cells.txt w]
foreach inst $added { puts $listed [$inst getName] }
close $listed
set listed [open $::env(ECO_RESULTS)/eco_1_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $listed $name }
close $listed

utl::info FLW 800 "[llength $added] cells added, [llength $swept] swept, [dict size $touched] nets touched"
orfs_write_db $::env(ECO_RESULTS)/eco_1_netlist.odb
