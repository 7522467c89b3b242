# -----------------------------------------------------------------------------
# spares.tcl: spare islands at the planned places
# -----------------------------------------------------------------------------
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set db     [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]

# =============================================================================
# Island contents
# =============================================================================
# role, master and the row of the island that the cell starts in
set island_cells {
  tielo    sg13g2_tielo          0
  inv_0    sg13g2_inv_2          0
  inv_1    sg13g2_inv_2          0
  nand2_0  sg13g2_nand2_2        0
  nand2_1  sg13g2_nand2_2        0
  nor2_0   sg13g2_nor2_2         0
  nor2_1   sg13g2_nor2_2         0
  tiehi    sg13g2_tiehi          1
  and2     sg13g2_and2_2         1
  or2      sg13g2_or2_2          1
  a21oi    sg13g2_a21oi_2        1
  o21ai    sg13g2_o21ai_1        1
  xor2     sg13g2_xor2_1         1
  mux2     sg13g2_mux2_2         2
  buf      sg13g2_buf_4          2
  dlygate  sg13g2_dlygate4sd3_1  2
  flop_0   sg13g2_sdfrbp_1       2
  flop_1   sg13g2_sdfrbp_1       2
}

# =============================================================================
# Plan
# =============================================================================
set plan {}
set stream [open $::env(SPARE_PLAN)]
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 5 || ![string is integer [lindex $line 0]]} {
    utl::error FLW 860 "spare plan line not read: $line"
  }
  lappend plan $line
}
close $stream
if {![llength $plan]} { utl::error FLW 861 "no islands in $::env(SPARE_PLAN)" }

# =============================================================================
# Clock leaves
# =============================================================================
# A spare flop takes the clock net of the nearest flop of its clock that no
# enable gates. The level's regional gates (SPARE_REGIONAL_GATES) count as
# the region's clock, since every flop of their regions sits behind them.
proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source $iterm }
    }
    if {$source eq "NULL"} { return 0 }
    set inst [$source getInst]
    if {[$inst findITerm GCLK] ne "NULL" &&
        ![string match $::env(SPARE_REGIONAL_GATES) [$inst getName]]} {
      return 0
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
          [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

set leaves {}
foreach clock [lsort -unique [lmap row $plan { lindex $row 3 }]] {
  set flops {}
  foreach cell [all_registers -edge_triggered -cells -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    set pin  [$inst findITerm CLK]
    if {$pin eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [$pin getNet] eq "NULL"} continue
    if {![ungated [$pin getNet]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list [$inst getName] $x $y [[$pin getNet] getName]]
  }
  if {![llength $flops]} { utl::error FLW 862 "no ungated flop of $clock for the spare flops" }
  dict set leaves $clock [lsort -index 0 $flops]
}

proc nearest_leaf {flops x y} {
  set best ""
  set shortest 1e30
  foreach flop $flops {
    lassign $flop name fx fy net
    set gap [expr {hypot($fx - $x, $fy - $y)}]
    if {$gap < $shortest} {
      set shortest $gap
      set best $net
    }
  }
  return $best
}

# =============================================================================
# Islands
# =============================================================================
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
if {$vdd eq "NULL" || $vss eq "NULL"} { utl::error FLW 863 "no VDD or VSS net for the spares" }
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core       [$block getCoreArea]

set created 0
foreach row $plan {
  lassign $row island x_um y_um clock region
  set prefix "spare_island$island"
  set centre_x [expr {round($x_um * $dbu)}]
  set centre_y [expr {round($y_um * $dbu)}]

  set lo [odb::dbNet_create $block "${prefix}_lo"]
  set hi [odb::dbNet_create $block "${prefix}_hi"]
  set leaf [$block findNet [nearest_leaf [dict get $leaves $clock] $centre_x $centre_y]]

  # three rows of cells, centred on the planned place
  set widths {0 0 0}
  foreach {role master_name line} $island_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 864 "no master $master_name" }
    lset widths $line [expr {[lindex $widths $line] + [$master getWidth]}]
  }
  set offsets [lmap width $widths { expr {-$width / 2} }]
  set base_y [expr {$centre_y - $row_height * 3 / 2}]

  foreach {role master_name line} $island_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${prefix}_$role"]
    set cell_x [expr {$centre_x + [lindex $offsets $line]}]
    set cell_x [expr {$cell_x - ($cell_x - [$core xMin]) % $site_width}]
    set cell_y [expr {$base_y + $line * $row_height}]
    set cell_y [expr {$cell_y - ($cell_y - [$core yMin]) % $row_height}]
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    lset offsets $line [expr {[lindex $offsets $line] + [$master getWidth]}]

    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      switch -- [[$iterm getMTerm] getSigType] {
        POWER  { $iterm connect $vdd; continue }
        GROUND { $iterm connect $vss; continue }
      }
      if {$role eq "tielo"} {
        $iterm connect $lo
      } elseif {$role eq "tiehi"} {
        $iterm connect $hi
      } elseif {[string match flop_* $role]} {
        switch -- $pin {
          D       { $iterm connect $lo }
          RESET_B { $iterm connect $hi }
          SCE     { $iterm connect $enable }
          CLK     { $iterm connect $leaf }
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $lo
      }
    }

    # Supplies are joined above, since global_connect skips a dont_touch
    # instance. The flops stay free for the tree builder.
    if {![string match flop_* $role]} {
      $inst setDoNotTouch 1
    }
    incr created
  }
}
utl::info FLW 865 "[llength $plan] spare islands, $created cells, from $::env(SPARE_PLAN)"
