# Damaged copy of a placed partition for the floorplan check: one beat SRAM turned on its side and one
# signal pin moved to the north edge. The check must fail on both.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}

set die [$block getDieArea]
set bterm [$block findBTerm "wr_data\[0\]"]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBPin_destroy $bpin
  set moved [odb::dbBPin_create $bterm]
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  odb::dbBox_create $moved $layer $x [expr {[$die yMax] - 48}] [expr {$x + 24}] [$die yMax]
  $moved setPlacementStatus PLACED
}

write_db $::env(BAD_ODB)
