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

# An input whose port buffer feeds a partition pin and logic in the south
# strip (smp_chK_valid) would have that buffer drawn 1.6 mm south to the
# logic, and the partition pin fed back over the same wire. The far loads
# get a buffer of their own in their group, and gates.tcl fixes the port
# buffer in the top row at its pin.
set split 0
set split_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} continue
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![string match "input*" [$buffer getName]]} continue
    set out [[lindex [lmap pin [$buffer getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0] getNet]
    set near {}
    set far {}
    foreach load [$out getITerms] {
      if {[$load isOutputSignal]} continue
      if {[[[$load getInst] getMaster] isBlock]} { lappend near $load } else { lappend far $load }
    }
    if {![llength $near] || ![llength $far]} continue

    set far_buffer [odb::dbInst_create $block $split_master "[$buffer getName]_far"]
    set far_net [odb::dbNet_create $block "[$out getName]_far"]
    set groups {}
    foreach load $far {
      $load disconnect
      $load connect $far_net
      if {[[$load getInst] getGroup] ne "NULL"} { lappend groups [[$load getInst] getGroup] }
    }
    [$far_buffer findITerm A] connect $out
    [$far_buffer findITerm X] connect $far_net
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1} { [lindex $groups 0] addInst $far_buffer }
    if {[$buffer getGroup] ne "NULL"} { [$buffer getGroup] removeInst $buffer }
    incr split
  }
}
puts "floorplan: $split port buffers split from their far loads"

# =============================================================================
# Scan flops and test enables
# =============================================================================
# Flops become scan flops here, ahead of the power grid, because scan_replace
# fails on a database that has one. Their chains are stitched after global
# placement.
scan_replace

# scan_replace makes new instances, and the SDC's exceptions lose the
# synchronizer and pointer registers that they name. The constraints are
# cleared and read again, so that the floorplan's SDC names the scan flops.
sta::clear_sta
read_sdc $::env(TOP_SDC)

# Synthesis ties the test input of every inferred clock gate low. Those and
# the scan enables of the flops are joined to scan_en, while the regional
# gates keep test_mode.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_cell    [lindex $::env(TIELO_CELL_AND_PORT) 0]
set gates 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(CLOCK_GATE_CELL)} {
    set test_pin [$inst findITerm $::env(CLOCK_GATE_TEST_PIN)]
    set tied 0
    foreach iterm [[$test_pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $tie_cell} { set tied 1 }
    }
    if {!$tied} continue
    incr gates
  } elseif {[$master isSequential] && [$inst findITerm SCE] ne "NULL"} {
    set test_pin [$inst findITerm SCE]
    incr flops
  } else {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
}

# tie cells left without loads
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_cell} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "floorplan: scan_en drives $flops scan flops and $gates inferred clock gates"
