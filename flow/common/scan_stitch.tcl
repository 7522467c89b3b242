# -----------------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched by placement
# -----------------------------------------------------------------------------
set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set strip  [ord::microns_to_dbu $::env(SCAN_STRIP)]
set buffer [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
set gate   [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)]
set enable [[$block findBTerm scan_en] getNet]
set core   [$block getCoreArea]

# =============================================================================
# Chain order
# =============================================================================
# Scan flops are visited in a serpentine over horizontal strips of the
# placement, so that each shift path joins two neighbours, and the visit is
# cut into chains of equal length.
set flops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $strip}]
  lappend flops [list $band [expr {$band % 2 ? -$x : $x}] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

set count  [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
if {$length > $::env(SCAN_MAX_LENGTH)} {
  utl::error FLW 910 "$count scan flops need chains of $length, over $::env(SCAN_MAX_LENGTH)"
}

# =============================================================================
# Stitching
# =============================================================================
# A chain runs from its scan_in port through a port buffer to the first SCD,
# from every Q to the next SCD, and from the last Q to scan_out, which then
# no longer takes the RTL's tie-off. The last Q passes an AND gate with
# scan_en, so that scan_out stays low in functional mode as in the RTL and
# never shows a chain end loaded from unread bank data.
proc port_buffer {block master name port} {
  set box  [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set members  [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || ![llength $members]} {
    utl::error FLW 911 "chain $chain has no scan_in or scan_out port, or no flops"
  }

  # scan_in port buffer
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_port_$chain"]
    $scan_in connect $port_net
  }
  set input [port_buffer $block $buffer "scan_in_buffer_$chain" $scan_in]
  set shift [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$input findITerm A] connect $port_net
  [$input findITerm X] connect $shift

  # flop to flop
  foreach member $members {
    set inst [lindex $member 2]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $shift
    set shift [[$inst findITerm Q] getNet]
    if {$shift eq "NULL"} {
      set shift [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $shift
    }
  }

  # scan_out gate, replacing the tie-off
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set output [port_buffer $block $gate "scan_out_gate_$chain" $scan_out]
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$output findITerm A] connect $shift
  [$output findITerm B] connect $enable
  [$output findITerm X] connect $port_net
  $scan_out connect $port_net

  # The tie-off is a cell with no inputs, removed once it drives nothing.
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    set inputs 0
    foreach pin [$tie getITerms] {
      if {[$pin isInputSignal]} {
        incr inputs
      }
    }
    if {$inputs == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}
utl::info FLW 912 "stitched $count scan flops into $chains chains of at most $length"
