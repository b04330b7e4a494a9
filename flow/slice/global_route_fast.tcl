# Global-routing stage of the slice at the fast corner: the routes again, then hold repair on their parasitics

set platform_corners {fast FF}
source flow/common/settings.tcl
source flow/common/platform.tcl
set settings [read_settings flow/slice/settings.mk]
source flow/slice/views.tcl
source flow/slice/reports.tcl
source flow/slice/clocks.tcl
source flow/slice/hold_repair.tcl
source flow/slice/hold_protect.tcl
set build build/slice
read_db $build/7_global_route_slow.odb
apply_platform_settings

# The constraints follow the routes' parasitics, as in the slow session
source flow/slice/route_layers.tcl
global_route -congestion_report_file $build/reports/7_congestion_fast.rpt -congestion_iterations 20 \
  -allow_congestion
estimate_parasitics -global_routing
read_constraints_with_tree constraints/pbuf_slice.sdc
report_stage $build/reports/7_global_route_fast
report_clocks $build/reports/7_global_route_fast
# Hold repair stops after a bounded number of moves: past that it was seen inserting buffers for no gain. The
# slow session's setup-critical nets are left alone: unprotected, this repair put an HB4xp67 on out_ready's
# buffered net ahead of every select copy in build 5 (41 ps at SS once the ECO had resized it to a BUFx4).
repair_hold_protected_all_cells $build/7_global_route_slow.critical [dict get $settings HOLD_MARGIN_PS] \
  [read_slacks $build/7_global_route_slow.setup] [dict get $settings HOLD_DELAY_SCALE] -max_iterations 400 -verbose
detailed_placement -max_displacement {140 30}
global_route -congestion_report_file $build/reports/7_congestion_repaired_fast.rpt -congestion_iterations 20 \
  -allow_congestion
check_placement -verbose
estimate_parasitics -global_routing
report_stage $build/reports/7_global_route_repaired_fast


# New cells' supply pins
global_connect
write_db $build/7_global_route.odb
