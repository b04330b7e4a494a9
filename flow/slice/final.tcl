# Finishing stage of the slice: fill, the final database, DEF and netlist, then extraction for the final reports

source flow/common/settings.tcl
source flow/common/platform.tcl
set settings [read_settings flow/slice/settings.mk]
source flow/slice/views.tcl
set build build/slice
read_db $build/8_route.odb
apply_platform_settings

# Fill, decaps first
# Rows of both thresholds get fill of their own flavour
set fillers {}
foreach vt {R L} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the database and DEF are written first
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
