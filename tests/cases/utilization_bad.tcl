# Copy of the placed slice with the two southern partitions moved 4 um down, which widens both channels past
# 12 um. The utilization and channel check must fail on this copy.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set step [expr {4 * [[ord::get_db_tech] getDbUnitsPerMicron]}]

foreach name {u_bank_1 u_bank_3} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y - $step}]
}
write_db $::env(BAD_ODB)
