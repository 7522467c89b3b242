# -----------------------------------------------------------------------------
# floorplan.tcl: macro and pin places, regions, clock gate tests
# -----------------------------------------------------------------------------
source $::env(TOP_PLAN)/plan.tcl
set block [ord::get_db_block]

proc plan_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "floorplan: $name is not in the netlist" }
  return $inst
}

proc dbu_box {area} {
  return [lmap value $area { ord::microns_to_dbu $value }]
}

# =============================================================================
# Partitions and SRAMs
# =============================================================================
# The regional gates of the plan are placed once the rows are cut, since the
# macro placer refuses fixed standard cells.
foreach entry $::gadwall_plan::fixed {
  lassign $entry name x y orient
  set inst [plan_instance $name]
  if {![[$inst getMaster] isBlock]} continue
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus LOCKED
}

# =============================================================================
# Pins
# =============================================================================
foreach entry $::gadwall_plan::pins {
  lassign $entry name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# =============================================================================
# Regions
# =============================================================================
set fixed_names [lmap entry $::gadwall_plan::fixed { lindex $entry 0 }]

foreach entry $::gadwall_plan::regions {
  lassign $entry name prefixes areas members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach area $areas {
    odb::dbBox_create $region {*}[dbu_box $area]
  }
  set group [odb::dbGroup_create $region $name]

  foreach member $members {
    $group addInst [plan_instance $member]
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[$inst getName] in $fixed_names} continue
    foreach prefix $prefixes {
      if {[string match "$prefix/*" [$inst getName]]} { $group addInst $inst }
    }
  }
  puts "floorplan: region $name holds [llength [$group getInsts]] instances"
}

# =============================================================================
# Port buffers
# =============================================================================
# The global placer keeps every cell out of a region that it does not
# belong to, so a port buffer must share the group of the register behind
# it. The ports are buffered here rather than at global placement.
buffer_ports
set joined 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![string match "input*" [$buffer getName]] && ![string match "output*" [$buffer getName]]} continue
    set inner {}
    foreach pin [$buffer getITerms] {
      if {[$pin getNet] eq "NULL" || [$pin getNet] eq $net || [[$pin getMTerm] getSigType] ne "SIGNAL"} continue
      foreach other [[$pin getNet] getITerms] {
        if {[$other getInst] ne $buffer && [[$other getInst] getGroup] ne "NULL"} {
          lappend inner [[$other getInst] getGroup]
        }
      }
    }
    set inner [lsort -unique $inner]
    if {[llength $inner] == 1 && [$buffer getGroup] eq "NULL"} {
      [lindex $inner 0] addInst $buffer
      incr joined
    }
  }
}
puts "floorplan: $joined port buffers joined the groups of their registers"

# =============================================================================
# Clock gate test inputs
# =============================================================================
# Synthesis ties the test input of every inferred clock gate low. Those are
# joined to scan_en here, while the regional gates keep test_mode.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_cell    [lindex $::env(TIELO_CELL_AND_PORT) 0]
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
  set test_pin [$inst findITerm $::env(CLOCK_GATE_TEST_PIN)]
  set tie [$test_pin getNet]
  set tied 0
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $tie_cell} { set tied 1 }
  }
  if {!$tied} continue
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr joined
  if {[llength [$tie getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
  }
}
puts "floorplan: $joined inferred clock gates take scan_en"
