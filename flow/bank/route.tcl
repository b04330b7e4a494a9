# Global routing stage of the data-bank partition, with setup repair on the routes' parasitics

source flow/common/settings.tcl
set platform_corners {slow SS}
source flow/common/platform.tcl
set settings [read_settings flow/bank/settings.mk]
set build build/bank
read_db $build/6_cts.odb
apply_platform_settings

# Layers and capacity. M2 and M3 carry the cells' pin access, so they keep more of their tracks free.
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_layer 0.2

# Global route, then repair on its parasitics
pin_access
global_route -congestion_report_file $build/reports/7_congestion.rpt -congestion_iterations 50
estimate_parasitics -global_routing
read_constraints_with_tree constraints/pbuf_bank.sdc
report_worst_slack -max -digits 1
# Setup is repaired with a margin, because the extracted routes came out about 45 ps slower than the global
# routes' estimate on the SRAM write data (run "partition routing")
repair_design
repair_timing -setup -setup_margin [dict get $settings SETUP_MARGIN_PS] -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/7_congestion_repaired.rpt

# Antennas on the global routes
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
write_db $build/7_1_global_route.odb
