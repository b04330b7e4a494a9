# Global-route congestion estimate on the detailed placement; the database is not written back

source flow/common/settings.tcl
source flow/common/platform.tcl
set settings [read_settings flow/bank/settings.mk]
set build build/bank
read_db $build/5_detail.odb
apply_platform_settings

set layers [dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER]
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers 0.25
global_route -allow_congestion -congestion_report_file $build/reports/5_congestion.rpt -verbose
