# -----------------------------------------------------------------------------
# floorplan.tcl: banks, pins and test connections of the channel
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

# =============================================================================
# Bank column
# =============================================================================
# Banks are found by master and numbered by the u_bankN level of their names.
set banks_placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  if {![regexp {u_bank(\d+)} [$inst getName] -> bank]} {
    utl::error FLW 901 "SRAM [$inst getName] has no u_bankN level in its name"
  }
  if {![dict exists $::channel_plan::banks $bank] || $bank in $banks_placed} {
    utl::error FLW 902 "SRAM [$inst getName] is bank $bank, which the plan has no place for or holds already"
  }
  place_macro -macro_name [$inst getName] -location [dict get $::channel_plan::banks $bank] \
    -orientation MX -exact
  $inst setPlacementStatus FIRM
  lappend banks_placed $bank
}
if {[llength $banks_placed] != [dict size $::channel_plan::banks]} {
  utl::error FLW 903 "placed banks [lsort $banks_placed] of [dict keys $::channel_plan::banks]"
}

# =============================================================================
# Pins
# =============================================================================
set pin_layer $::channel_plan::pin_layer
set pin_width [[[ord::get_db_tech] findLayer $pin_layer] getWidth]
set pin_size  [list [ord::dbu_to_microns [expr {2 * $pin_width}]] 0.84]

dict for {name place} $::channel_plan::pins {
  lassign $place edge x
  set y [expr {$edge eq "north" ? $::channel_plan::die_top : 0.0}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
    -pin_size $pin_size -force_to_die_boundary
}

# =============================================================================
# Scan flops and clock-gate test enables
# =============================================================================
# Flops become scan flops before the grid is built, because scan_replace
# fails on a database with a power grid.
scan_replace

set scan_enable [[$block findBTerm scan_en] getNet]
set gates 0
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(CLOCK_GATE_CELL)} {
    set pin [$inst findITerm $::env(CLOCK_GATE_TEST_PIN)]
    incr gates
  } elseif {[$inst findITerm SCE] ne "NULL" && [[$inst getMaster] isSequential]} {
    set pin [$inst findITerm SCE]
    incr flops
  } else {
    continue
  }
  $pin disconnect
  $pin connect $scan_enable
}
utl::info FLW 904 "scan_en drives $flops scan flops and $gates clock gates"

# Tie cells left without loads by the test enables are removed.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [lindex $::env(TIELO_CELL_AND_PORT) 0]} {
    continue
  }
  set net [[$inst findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# =============================================================================
# Bank fences
# =============================================================================
source [file join [file dirname [info script]] bank_fences.tcl]
