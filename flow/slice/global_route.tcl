# Global-routing stage of the slice at the slow corner: the PLL's pin-access band, global route, then setup and
# hold repair on its parasitics. The fast corner's hold repair follows in a session of its own.

set platform_corners {slow SS}
source flow/common/settings.tcl
source flow/common/platform.tcl
set settings [read_settings flow/slice/settings.mk]
source flow/slice/views.tcl
source flow/slice/reports.tcl
source flow/slice/clocks.tcl
source flow/slice/hold_repair.tcl
source flow/slice/hold_protect.tcl
set build build/slice
read_db $build/6_cts.odb
apply_platform_settings

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# PLL pin-access band. The floorplan's obstruction covers the PLL and its north, east and west halo on M1 to M7.
# The south halo is closed here on the same layers except for one M5 lane under each signal pin. A lane leads
# only to its pin, so no other net can cross the band.
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set halo [expr {round([dict get $settings PLL_HALO_UM] * $dbu)}]
set band_left [expr {[$pll_box xMin] - $halo}]
set band_right [expr {[$pll_box xMax] + $halo}]
set band_bottom [expr {[$pll_box yMin] - $halo}]
set band_top [$pll_box yMin]
set m5 [$tech findLayer M5]
# A lane is one track with a track's room either side, the narrowest that the global router counts as open
set lane_half [expr {[$m5 getPitch] + [$m5 getWidth] / 2}]
set lanes {}
foreach iterm [$pll getITerms] {
  if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
    continue
  }
  set box [$iterm getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend lanes [list [expr {$centre - $lane_half}] [expr {$centre + $lane_half}]]
}
set lanes [lsort -integer -index 0 $lanes]
foreach layer {M1 M2 M3 M4 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $band_left $band_bottom $band_right $band_top
}
set left $band_left
foreach lane $lanes {
  lassign $lane lane_left lane_right
  odb::dbObstruction_create $block $m5 $left $band_bottom $lane_left $band_top
  set left $lane_right
}
odb::dbObstruction_create $block $m5 $left $band_bottom $band_right $band_top
puts "pll band: [llength $lanes] M5 lanes of [format %.3f [expr {2.0 * $lane_half / $dbu}]] um"

source flow/slice/route_layers.tcl

# Clock nets take the default rule. Wherever gcells still overflow after the extra iterations, the router takes
# the tree builder's double-spaced rule off one clock net at a time, each after a full round of iterations: in
# studies K5, K6, L1 and L4 that took about ten minutes a net, the trunk's own net among them, and the global
# route did not end.
set rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
puts "global route: the default rule on $rules clock nets"

# Global route, then repair on its parasitics. A few gcells under the PLL band's south edge, which the band's
# obstructions cover only in part, count as closed, and the PLL's own nets jog through them. That overflow
# (108 units on M6, nothing else) is left to the detailed router, which sees the true shapes.
pin_access
global_route -congestion_report_file $build/reports/7_congestion.rpt -congestion_iterations 20 -allow_congestion \
  -verbose
estimate_parasitics -global_routing

# The constraints are read once the routes' parasitics are in, because the port budgets count from register
# arrivals that the SDC measures as it is read. Read before, they counted from a reference register chosen on
# arrivals without wires (build 14: out_ready's reference 739.5 ps against the registers' mean of 636.6 ps).
read_constraints_with_tree constraints/pbuf_slice.sdc
report_stage $build/reports/7_global_route_slow
report_clocks $build/reports/7_global_route_slow

# Slew repair first, legalised on its own: its repeaters on the port nets can land over the partitions, with
# the nearest row up to a partition's width away in the spine, beyond the reach of the legaliser inside timing
# repair. Each repair is followed by a whole new global route, because the incremental one stops on the
# PLL band's overflow (GRT-0232).
set legal_reach {140 30}
# With the margins, repair aims 25% under the limits: run slice H, repaired to the limits here, left 255 pins over
# the slew limit at the slow corner once the nets were routed and extracted, most within 40% of it.
repair_design -slew_margin 25 -cap_margin 25
detailed_placement -max_displacement $legal_reach
global_route -congestion_report_file $build/reports/7_congestion_slew.rpt -congestion_iterations 20 \
  -allow_congestion
estimate_parasitics -global_routing

# No setup repair here: on this database it made about 480 moves in 13 minutes (TNS -233.6 ns to -116.9 ns) and
# had not ended, so setup stays as the tree stage repaired it.
# Hold repair stops after a bounded number of moves: past that it was seen inserting buffers for no gain
repair_hold -hold_margin [dict get $settings HOLD_MARGIN_PS] -max_iterations 400 -verbose
detailed_placement -max_displacement $legal_reach
global_route -congestion_report_file $build/reports/7_congestion_repaired.rpt -congestion_iterations 20 \
  -allow_congestion
check_placement -verbose
estimate_parasitics -global_routing
report_stage $build/reports/7_global_route_repaired_slow

# Setup slack for the fast session's hold repair: each endpoint's, and the nets with under 100 ps, which that
# repair leaves alone (flow/slice/hold_protect.tcl)
write_slacks [setup_slacks 300] $build/7_global_route_slow.setup
set critical [setup_critical_nets 100]
write_slacks $critical $build/7_global_route_slow.critical
puts "global route: [dict size $critical] nets with under 100 ps of setup slack"


# New cells' supply pins
global_connect
write_db $build/7_global_route_slow.odb
