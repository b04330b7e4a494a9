# Reports of a stage's database of the data-bank partition, with both corners loaded

source flow/common/settings.tcl
source flow/common/platform.tcl
source flow/bank/reports.tcl
set settings [read_settings flow/bank/settings.mk]
set build build/bank
set stage $::env(REPORT_STAGE)
read_db $build/$stage.odb
apply_platform_settings
if {[file exists $build/$stage.spef]} {
  read_spef -corner slow $build/$stage.spef
  read_spef -corner fast $build/$stage.spef
} elseif {[grt::have_routes]} {
  set_routing_layers -signal [dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER] \
    -clock M4-[dict get $settings MAX_ROUTING_LAYER]
  estimate_parasitics -global_routing
} else {
  # Clock wires as the tree stage estimates them: the tree runs on M5 and M6
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_constraints_with_tree constraints/pbuf_bank.sdc
report_stage $build/reports/$stage
report_clock_skew -digits 1 > $build/reports/${stage}_skew.rpt
