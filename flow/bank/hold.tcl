# Hold repair of the data-bank partition after the tree or after global route, with both corners loaded so
# that hold buffers keep the slow corner's setup

source flow/common/settings.tcl
source flow/common/platform.tcl
source flow/common/ports.tcl
set settings [read_settings flow/bank/settings.mk]
set build build/bank
set stage $::env(HOLD_STAGE)
set stages {cts {6_1_tree 6_cts} route {7_1_global_route 7_2_global_route_hold}}
lassign [dict get $stages $stage] input output
read_db $build/$input.odb
apply_platform_settings

# The margin covers the few ps by which partition paths read worse in the slice's flat timing
set margin [dict get $settings HOLD_MARGIN_PS]
if {$stage eq "cts"} {
  # Clock wires as the tree stage estimates them. On the platform's thin-layer estimate the trunk's long nets
  # read twice the skew, and the repair added more than twice the hold buffers.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  read_constraints_with_tree constraints/pbuf_bank.sdc
  repair_timing -hold -hold_margin $margin -max_buffer_percent 40 -verbose

  # Inputs that neither repair nor hold buffering left behind a buffer get one at the pin. Done earlier, it
  # put over 500 buffers into the pin band and global routing overflowed there.
  buffer_bare_inputs BUFx4_ASAP7_75t_R {clk}
  detailed_placement
} else {
  set_routing_layers -signal [dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER] \
    -clock M4-[dict get $settings MAX_ROUTING_LAYER]
  estimate_parasitics -global_routing
  read_constraints_with_tree constraints/pbuf_bank.sdc
  repair_timing -hold -hold_margin $margin -max_buffer_percent 40 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/7_congestion_hold.rpt
}
check_placement -verbose
write_db $build/$output.odb
