# -----------------------------------------------------------------------------
# check_supplies.tcl: every supply net reaches every instance
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

# Before placement only the placed instances and the grid itself are judged.
set mode {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { set mode -floorplanning; break }
}

set failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$mode} message]} {
    puts "check_supplies: $net: $message"
    set failed 1
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "check_supplies: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      set failed 1
    }
  }
}
if {$failed} { error "check_supplies: the power grid leaves a supply unconnected" }
