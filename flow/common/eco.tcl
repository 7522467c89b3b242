# -----------------------------------------------------------------------------
# eco.tcl: timing, port buffer and antenna ECO on the routed database
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
source [file join [file dirname [info script]] corner_spef.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]



read_corner_spef $::env(RESULTS_DIR)/5_4_routed.spef
slack_summary "routed"
remove_fillers
set before [cell_states $block]
global_route -start_incremental

# =============================================================================
# Port buffers
# =============================================================================
# Sign-off wants a buffer between each port and its logic. An output port
# driven by anything else gets one beside the port.
set port_buffer [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
set added 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver eq "" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  # Bus brackets stay out of the new names, which sign-off's parasitics
  # could not match to the netlist.
  set name [string map {[ _ ] {}} [$port getName]]
  set inst [odb::dbInst_create $block $port_buffer "${name}_port_buffer"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "${name}_port"]
  $port disconnect
  $port connect $port_net
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $port_net
  incr added
}
global_connect
utl::info FLW 981 "$added output ports given a buffer"

# =============================================================================
# Clock pins over the slew limit
# =============================================================================
# The tree builder left a few registers on long inner nets of the tree,
# whose clock pins then saw up to 0.29 ns of slew at the slow corner (242 ps
# at the typical corner against sign-off's 150 ps, R11). The partition's
# tree now takes them off those nets. The pins of one net still over the
# limit get a buffer of their own beside them, fed from that net.
set clock_buffer [[ord::get_db] findMaster $::env(ECO_CLOCK_BUFFER)]
set over {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {![$pin isClocked] || [$pin getNet] eq "NULL"} {
      continue
    }
    set slew [get_property [sta::find_pin "[$inst getName]/[[$pin getMTerm] getName]"] slew_max]
    if {$slew > $::env(ECO_CLOCK_SLEW)} {
      dict lappend over [[$pin getNet] getName] $pin
    }
  }
}
set added 0
dict for {name pins} $over {
  set net [$block findNet $name]
  set sx 0
  set sy 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  incr added
  set inst [odb::dbInst_create $block $clock_buffer "clock_slew_buffer_$added"]
  set out [odb::dbNet_create $block "clock_slew_net_$added"]
  $out setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  $inst setLocation [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]
  $inst setPlacementStatus PLACED
}
global_connect
utl::info FLW 984 "$added clock buffers in front of [llength [concat {*}[dict values $over]]] clock pins over $::env(ECO_CLOCK_SLEW) ns"

# =============================================================================
# Timing
# =============================================================================
# The routed database is repaired against the flow's extraction at each
# corner's capacitance, with a margin. Sizing may leave the cell's
# footprint, since every changed net is routed again.
unset -nocomplain ::env(MATCH_CELL_FOOTPRINT)
repair_design -cap_margin $::env(ECO_CAP_MARGIN) -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing_helper -setup -sequence "sizeup,swap,buffer" -setup_margin $::env(ECO_SETUP_MARGIN)

# Slow edges on failing paths
# Rebuffering fails on the routed database (RSZ-0075), and the partition's
# worst paths end in a nand4 and a nand3 of the library's only size, each
# over 1 ns into 70 to 80 fF (R13). A gate on a path still inside the margin
# whose output edge is slower than ECO_PATH_SLEW gets a buffer beside it that
# takes over its loads.
set slow_drivers {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max $::env(ECO_SETUP_MARGIN)] {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output" &&
        [get_property $pin slew_max] > $::env(ECO_PATH_SLEW)} {
      lappend slow_drivers $pin
    }
  }
}

# repair_design leaves a routed net with the capacitance of its SPEF, so a
# long net can stay over its driver's limit: a scan flop drove 0.32 pF
# against 0.30 (pair_e5[46]). Such a driver gets a buffer beside it too.
set heavy [heavy_drivers $block]
utl::info FLW 987 "[llength $heavy] drivers over their capacitance limit"

set drivers $heavy
foreach pin $slow_drivers {
  lappend drivers [list [sta::sta_to_db_inst [$pin instance]] [get_property $pin lib_pin_name]]
}
set isolated [isolate_drivers $block [unique_drivers $drivers] eco_isolation]
utl::info FLW 985 "$isolated slow or heavy drivers given a buffer"
if {$isolated} {
  repair_timing_helper -setup -sequence "sizeup,swap" -setup_margin $::env(ECO_SETUP_MARGIN)
}
repair_timing_helper -hold
legalize

# =============================================================================
# Routing of the changed nets
# =============================================================================
# Wires that end on an SRAM pin carry off-grid jogs that the router cannot
# read back (DRT-1010), so those nets are routed again as well. A
# partition's pins lie on the routing grid and its nets stay as they are.
set macro_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend macro_nets $net
    }
  }
}
utl::info FLW 982 "[unroute_changed $block $before $macro_nets] nets routed again"
route_changed
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Extraction drops the router's patches from the database in memory, so
# it comes after the database is written, and the late round
# (eco_late.tcl) runs in a session of its own.
extract_corners
slack_summary "after the ECO"
