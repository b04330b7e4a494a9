# Finishing stage of the data-bank partition: fill, final reports, and the DEF and netlist for the GDS

source flow/common/settings.tcl
source flow/common/platform.tcl
source flow/bank/reports.tcl
set build build/bank
read_db $build/7_route.odb
apply_platform_settings

# Fill, decaps first, in both Vt flavours so that every gap can match the implant of its neighbours
set fillers {}
foreach vt {R L} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the router's patch wires
write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog $build/8_final.v
write_verilog -include_pwr_gnd $build/8_final_pg.v

# Final timing on extracted parasitics, one extraction for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/8_final.spef
read_spef -corner slow $build/8_final.spef
read_spef -corner fast $build/8_final.spef
read_constraints_with_tree constraints/pbuf_bank.sdc
report_stage $build/reports/8_final
report_clock_skew -digits 1 > $build/reports/8_final_skew.rpt
