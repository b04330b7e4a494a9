# Detailed-routing stage of the slice, with the antenna check, then extraction for the stage's timing reports

source flow/common/settings.tcl
source flow/common/platform.tcl
set settings [read_settings flow/slice/settings.mk]
source flow/slice/views.tcl
set build build/slice
read_db $build/7_global_route.odb
apply_platform_settings
source flow/slice/route_layers.tcl

# Violations that the router leaves, counted from its report
proc drc_count {report} {
  set handle [open $report r]
  set count [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
  close $handle
  return $count
}

# The router's passes are bounded by ROUTE_END_ITERATION. With the full 64, run slice G's first pass left 40,334
# violations (most on M6 and M7) and its second took 40 minutes for 25,000.
set end_iteration [dict get $settings ROUTE_END_ITERATION]
detailed_route -output_drc $build/reports/8_route_drc.rpt -droute_end_iter $end_iteration -verbose 1
set drc [drc_count $build/reports/8_route_drc.rpt]

# The kit's technology LEF has no antenna rules, so the check finds nothing there. Repair, which also needs a
# diode cell that the kit lacks, runs only if it does find something.
set antennas [check_antennas -report_file $build/reports/8_antennas.rpt]
set rounds 0
while {$antennas > 0 && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $build/reports/8_route_drc.rpt -droute_end_iter $end_iteration -verbose 1
  set drc [drc_count $build/reports/8_route_drc.rpt]
  set antennas [check_antennas -report_file $build/reports/8_antennas.rpt]
  incr rounds
}
# Violations that the router leaves go on to the final stage, where signoff's DRC judges the layout
puts "route: $drc router violations, $antennas antenna violations"
write_db $build/8_route.odb

# Extraction drops the router's patches, so it comes after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/8_route.spef
