# -----------------------------------------------------------------------------
# bank_fences.tcl: each bank's pipeline fenced into its channel
# -----------------------------------------------------------------------------
# The placer prices wire straight across a bank, but nothing can be routed
# over one below Metal5. Logic that serves one bank is therefore fenced into
# the channel above that bank's pins, and the fences keep every other cell out,
# so that paths between banks run through the east column.
set block      [ord::get_db_block]
set max_fanout $::env(BANK_FENCE_MAX_FANOUT)
set max_stages $::env(BANK_FENCE_STAGES)
set max_hops   $::env(BANK_FENCE_HOPS)
set margin     $::env(BANK_FENCE_MARGIN)
set shared_hops $::env(BANK_FENCE_SHARED_HOPS)
lassign $::env(CHANNEL_HALO) halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
set channel [ord::microns_to_dbu $::env(CHANNEL_BANK_CHANNEL)]
set core    [$block getCoreArea]
set site    [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    regexp {u_bank(\d+)} [$inst getName] -> bank
    dict set srams $bank $inst
  }
}

# Signal nets small enough to follow, without clocks, resets and enables.
proc followed_net {iterm max_fanout} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    return NULL
  }
  if {[llength [$net getITerms]] > $max_fanout} {
    return NULL
  }
  return $net
}

# =============================================================================
# Cells of each bank
# =============================================================================
# A search from each bank's pins counts cell hops and stops after a given
# number of register stages. A cell belongs to the nearest bank when every
# other bank is at least a margin of hops further away. Logic that several
# banks reach about equally, such as the read-back select, stays unfenced.
set distance {}
dict for {bank sram} $srams {
  set hops   {}
  set stages {}
  set front  {}
  foreach pin [$sram getITerms] {
    set net [followed_net $pin $max_fanout]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $sram && ![dict exists $hops $inst]} {
        dict set hops $inst 0
        dict set stages $inst 0
        lappend front $inst
      }
    }
  }

  set hop 0
  while {[llength $front] && $hop < $max_hops} {
    incr hop
    set reached {}
    foreach inst $front {
      set next [expr {[dict get $stages $inst] + [[$inst getMaster] isSequential]}]
      if {$next > $max_stages} {
        continue
      }
      foreach pin [$inst getITerms] {
        set net [followed_net $pin $max_fanout]
        if {$net eq "NULL"} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {![dict exists $hops $neighbour] && ![[$neighbour getMaster] isBlock]} {
            dict set hops $neighbour $hop
            dict set stages $neighbour $next
            lappend reached $neighbour
          }
        }
      }
    }
    set front $reached
  }

  dict for {inst hop} $hops {
    dict lappend distance $inst $bank $hop
  }
}

set owner {}
dict for {inst found} $distance {
  set nearest [lsort -integer -stride 2 -index 1 $found]
  lassign $nearest bank hop
  set runner_up [expr {[llength $nearest] > 2 ? [lindex $nearest 3] : $max_hops + $margin}]
  if {$runner_up - $hop >= $margin} {
    dict set owner $inst $bank
  }
}

# A cell whose every load belongs to one bank joins that bank too, which
# brings in the rotator's registers and selects for that bank alone.
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[dict exists $owner $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set banks {}
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      foreach load [[$pin getNet] getITerms] {
        if {[$load isInputSignal]} {
          set sink [$load getInst]
          dict set banks [expr {[dict exists $owner $sink] ? [dict get $owner $sink] : "none"}] 1
        }
      }
      if {[llength [[$pin getNet] getBTerms]]} {
        dict set banks none 1
      }
    }
    if {[dict size $banks] == 1 && [lindex [dict keys $banks] 0] ne "none"} {
      dict set owner $inst [lindex [dict keys $banks] 0]
      set changed 1
    }
  }
}

# Logic close to two banks or more, such as the read-back select and the
# rotator's common paths, serves them from the column east of the banks.
set shared {}
dict for {inst found} $distance {
  if {[dict exists $owner $inst]} {
    continue
  }
  set near 0
  foreach {bank hop} $found {
    if {$hop <= $shared_hops} {
      incr near
    }
  }
  if {$near >= 2} {
    lappend shared $inst
  }
}

# So do cells wired straight to the fenced cells of two banks or more, such
# as the pair and bucket registers that every bank's select reads.
foreach inst [$block getInsts] {
  if {[dict exists $owner $inst] || [[$inst getMaster] isBlock] || $inst in $shared} {
    continue
  }
  set banks {}
  foreach pin [$inst getITerms] {
    set net [followed_net $pin $max_fanout]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[dict exists $owner [$other getInst]]} {
        dict set banks [dict get $owner [$other getInst]] 1
      }
    }
  }
  if {[dict size $banks] >= 2} {
    lappend shared $inst
  }
}

# The output word is registered beside the south pins that it leaves from,
# so the registers that drive south outputs and the select in front of them
# join the east column as well.
set die [$block getDieArea]
set front {}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  if {[[$port getBBox] yMin] != [$die yMin]} {
    continue
  }
  foreach pin [[$port getNet] getITerms] {
    lappend front [$pin getInst]
  }
}
for {set hop 0} {$hop < 2 && [llength $front]} {incr hop} {
  set reached {}
  foreach inst $front {
    if {[dict exists $owner $inst] || $inst in $shared} {
      continue
    }
    lappend shared $inst
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set net [followed_net $pin $max_fanout]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend reached [$driver getInst]
        }
      }
    }
  }
  set front $reached
}

# =============================================================================
# Fences
# =============================================================================
# Channel k spans the bank's width, from its pin edge to the next bank up, or
# the planned channel height above the top bank, so that no row is left
# between a fence and the bank above it.
dict for {bank sram} $srams {
  set box [$sram getBBox]
  set top [expr {[$box yMax] + $halo_y}]
  set ceiling {}
  dict for {other neighbour} $srams {
    set bottom [[$neighbour getBBox] yMin]
    if {$bottom > [$box yMax] && ($ceiling eq "" || $bottom < $ceiling)} {
      set ceiling $bottom
    }
  }
  if {$ceiling eq ""} {
    set ceiling [expr {[$box yMax] + $channel}]
  }

  # Fence edges lie on the site and row grid. The east edge is where the rows
  # that the halo cuts beside the bank begin, since the legalizer misplaces a
  # region whose edge falls between sites of a row segment.
  set left  [$core xMin]
  set right [expr {$left + ([$box xMax] + $halo_x - $left + $site_width - 1) / $site_width * $site_width}]
  set top   [expr {[$core yMin] + ($top - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
  set ceiling [expr {[$core yMin] + ($ceiling - [$core yMin]) / $row_height * $row_height}]

  set region [odb::dbRegion_create $block "bank${bank}_channel"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $top $right $ceiling
  set group [odb::dbGroup_create $region "bank${bank}_logic"]

  set members 0
  set area 0
  dict for {inst owned} $owner {
    if {$owned eq $bank} {
      $group addInst $inst
      incr members
      set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
  }
  set room [expr {double($right - $left) * ($ceiling - $top)}]
  utl::info FLW 905 [format "bank %d fence holds %d cells, %.0f %% of its area" \
    $bank $members [expr {100.0 * $area / $room}]]
}

# The east column holds the shared logic and the south interface, and keeps
# the rest of the logic in the main region above.
set column_top 0
foreach sram [dict values $srams] {
  set column_top [expr {max($column_top, [[$sram getBBox] yMax] + $channel)}]
}
set column_top [expr {[$core yMin] + ($column_top - [$core yMin]) / $row_height * $row_height}]
set region [odb::dbRegion_create $block "east_column"]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $right [$core yMin] [$core xMax] $column_top
set group [odb::dbGroup_create $region "shared_logic"]
foreach inst $shared {
  $group addInst $inst
}
utl::info FLW 907 "east column holds [llength $shared] shared cells"
