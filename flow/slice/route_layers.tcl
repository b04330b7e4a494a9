# Routing layers and global-routing capacity of the slice. M2 and M3 carry the spine cells' pin access, so they
# keep more of their tracks free.

set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_layer 0.2

# No M7 capacity for the global router over an 8 um strip of each partition beside its pin edge. Over a partition
# the slice has no other horizontal layer (M2 to M5 are in the abstract's obstruction, M6 in the drawn one), so a
# net that the global router puts on M7 there can change track or reach its pin only through those obstructions:
# study E2's routing check had 81 markers at the pin edges, 78 of them from 15 such nets. In routed copies of the
# west pin edge this took them from 111 to 0 and the copy's global-route overflow to 0; a 2 um strip left 31.
set strip [expr {round(8.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [[ord::get_db_block] getDieArea]
set spine_x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "pbuf_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $spine_x} {
    set region [list [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    set region [list [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]]
  }
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set_global_routing_region_adjustment [lmap value $region {expr {double($value) / $unit}}] -layer M7 -adjustment 1.0
}

# No M2 or M3 capacity for the global router along the bands between the spine and the east port fields. No cell
# stands there, and the router had put some of the next-beat word's 120 um strip runs on M2, at over twice M4's
# resistance (study S1: -92.8 to -43.0 ps at the slow global route).
set field [expr {round([dict get $settings EAST_FIELD_UM] * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set spans {}
set east_edge [$die xMin]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "pbuf_bank"} {
    set box [$inst getBBox]
    lappend spans [list [$box yMin] [$box yMax]]
    if {[$box xMin] > $spine_x} {
      set east_edge [$box xMin]
    }
  }
}
set spans [lsort -unique -integer -index 0 $spans]
set bands [list [list [$die yMin] [lindex $spans 0 0]] [list [lindex $spans 0 1] [lindex $spans 1 0]] \
  [list [lindex $spans 1 1] [$die yMax]]]
foreach band $bands {
  set region [list $east_edge [lindex $band 0] [expr {[$die xMax] - $field}] [lindex $band 1]]
  foreach layer {M2 M3} {
    set_global_routing_region_adjustment [lmap value $region {expr {double($value) / $unit}}] -layer $layer \
      -adjustment 1.0
  }
}
