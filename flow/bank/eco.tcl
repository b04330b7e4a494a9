# ECO stage of the data-bank partition: the last slew, setup and hold misses of the routed database, repaired
# by sizing and buffering, with only the touched nets routed again

source flow/common/settings.tcl
source flow/common/platform.tcl
set settings [read_settings flow/bank/settings.mk]
set build build/bank
read_db $build/8_final.odb
apply_platform_settings
read_spef -corner slow $build/8_final.spef
read_spef -corner fast $build/8_final.spef
read_constraints_with_tree constraints/pbuf_bank.sdc
set_routing_layers -signal [dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER] \
  -clock M4-[dict get $settings MAX_ROUTING_LAYER]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# What each instance was before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# A small margin covers the difference between this session's parasitics and the next extraction
set margin 15
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $margin -verbose
repair_timing -hold -hold_margin [dict get $settings HOLD_MARGIN_PS] -verbose
detailed_placement

# Instances that are new, resized or moved lose the wires of their signal nets
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/9_eco_congestion.rpt
detailed_route -output_drc $build/reports/9_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/9_eco_antennas.rpt

# Fill again, then the database and DEF before extraction
set fillers {}
foreach vt {R L} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $build/9_eco.odb
write_def $build/9_eco.def
write_verilog $build/9_eco.v
write_verilog -include_pwr_gnd $build/9_eco_pg.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/9_eco.spef
