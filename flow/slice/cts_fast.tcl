# Clock-tree stage of the slice at the fast corner: hold repair in a session of its own, where the generated CSR
# clocks get this corner's latency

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
read_db $build/6_cts_slow.odb
apply_platform_settings
set ::clock_tree_built 1
read_sdc constraints/pbuf_slice.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clocks $build/reports/6_cts_fast

# Hold repair that keeps off the endpoints whose slow-corner setup would not pay for the delay, off the port
# fields, and off the slow session's setup-critical nets. Unprotected, it put an HB4xp67 on
# u_sched.cmd_addr[0]'s net (120 ps at SS on the write-data select to 151 u_ingress.wr_data endpoints, -105.2 ps at
# build 7's global route).
set deferred [defer_field_hold]
repair_hold_protected_all_cells $build/6_cts_slow.critical [dict get $settings HOLD_MARGIN_PS] \
  [read_slacks $build/6_cts_slow.setup] [dict get $settings HOLD_DELAY_SCALE] -verbose
restore_field_hold $deferred
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage $build/reports/6_cts_fast
report_clock_skew -digits 1 > $build/reports/6_cts_skew_fast.rpt


# New cells' supply pins
global_connect
write_db $build/6_cts_fast.odb
