# Floorplan stage of the data-bank partition: outline, rows, scan flops, macros, pins and taps

source flow/common/settings.tcl
source flow/common/platform.tcl
source flow/common/scan.tcl
set settings [read_settings flow/bank/settings.mk]
set build build/bank

read_verilog $build/1_synth.v
link_design pbuf_bank
apply_platform_settings
read_sdc constraints/pbuf_bank.sdc

# Outline and rows
initialize_floorplan -die_area [dict get $settings DIE_AREA] -core_area [dict get $settings CORE_AREA] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Scan flops replace plain ones before placement, so that placement sees their size
scan_swap scan_en

source flow/bank/macros.tcl
source flow/bank/pins.tcl

# Taps and end caps. Rows are cut around the macros with the halo, and the short pieces left between
# the two column-parity SRAMs are dropped.
set halo [dict get $settings MACRO_HALO_UM]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo -row_min_width [dict get $settings ROW_MIN_WIDTH_UM]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

report_design_area
write_db $build/2_floorplan.odb
