# Global placement stage of the data-bank partition, with scan stitching and electrical repair

source flow/common/settings.tcl
source flow/common/platform.tcl
source flow/common/scan.tcl
set settings [read_settings flow/bank/settings.mk]
set build build/bank
read_db $build/3_pdn.odb
apply_platform_settings
read_sdc constraints/pbuf_bank.sdc

global_placement -density [dict get $settings PLACE_DENSITY] -timing_driven -routability_driven

# Eight chains by location; the synchronisers' first stages never end one
scan_stitch 8 {scan_in[%d]} {scan_out[%d]} {*u_sync*stage1_q* *sync*stage1*}

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design

report_design_area

write_db $build/4_place.odb
