# -----------------------------------------------------------------------------
# east_column.tcl: south port buffers beside their pins
# -----------------------------------------------------------------------------
# Port buffers are added just before global placement and belong to no
# group, so the placer may leave the south ones anywhere. They are put back
# beside their pins in the east column, whose group they then join.
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set moved 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [[$port getBBox] yMin] != [$die yMin] || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst  [[lindex [$net getITerms] 0] getInst]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {min([[$port getBBox] xMin], [$core xMax] - $width)}] [$core yMin]
  incr moved
}
utl::info FLW 908 "$moved south port buffers moved beside their pins"
