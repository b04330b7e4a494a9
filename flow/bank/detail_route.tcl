# Detailed routing stage of the data-bank partition, then antenna repair until clean

source flow/common/settings.tcl
source flow/common/platform.tcl
set settings [read_settings flow/bank/settings.mk]
set build build/bank
read_db $build/7_2_global_route_hold.odb
apply_platform_settings

set_routing_layers -signal [dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER] \
  -clock M4-[dict get $settings MAX_ROUTING_LAYER]
set drc $build/reports/7_route_drc.rpt
detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
  incr rounds
}
check_antennas -report_file $build/reports/7_antennas.rpt
write_db $build/7_route.odb
