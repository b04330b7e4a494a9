# Global-route congestion estimate on the detailed placement; the database is not written back

source flow/common/settings.tcl
source flow/common/platform.tcl
set settings [read_settings flow/slice/settings.mk]
source flow/slice/views.tcl
set build build/slice
read_db $build/5_detail.odb
apply_platform_settings

set layers [dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER]
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers 0.25
global_route -verbose -allow_congestion -congestion_report_file $build/reports/5_congestion.rpt

# The router writes its report only when some tile overflows
set report $build/reports/5_congestion.rpt
if {![file exists $report]} {
  set handle [open $report w]
  puts $handle "global route: no overflow on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
  close $handle
}
