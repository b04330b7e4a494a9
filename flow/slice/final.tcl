# Finishing stage of the slice: fill, the final database, DEF and netlist, then extraction for the final reports

source flow/common/settings.tcl
source flow/common/platform.tcl
set settings [read_settings flow/slice/settings.mk]
source flow/slice/views.tcl
set build build/slice
read_db $build/8_route.odb
apply_platform_settings

# The obstructions that close the PLL's pin band beside each lane guided the router only. Left in the database,
# signoff's routing check counted the PLL's own wires in the lanes against them (32 markers in run slice H).
set block [ord::get_db_block]
set pll_box [[$block findInst u_pll] getBBox]
set band_bottom [expr {[$pll_box yMin] - round([dict get $settings PLL_HALO_UM] * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box yMin] == $band_bottom && [$box yMax] == [$pll_box yMin]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "final: $removed obstructions of the PLL band removed"
source flow/slice/regions.tcl
puts "final: [open_partition_m6 $block] M6 obstructions over the partitions removed"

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
