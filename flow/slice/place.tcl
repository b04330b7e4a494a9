# Global placement stage of the slice, with scan stitching and electrical repair

source flow/common/settings.tcl
source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/ports.tcl
source flow/slice/output_buffers.tcl
set settings [read_settings flow/slice/settings.mk]
source flow/slice/views.tcl
set build build/slice
read_db $build/3_pdn.odb
apply_platform_settings
read_sdc constraints/pbuf_slice.sdc

source flow/slice/port_registers.tcl
global_placement -density [dict get $settings PLACE_DENSITY] -timing_driven -routability_driven

foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# The top's eight chains by location; chains 8 to 39 pass through the partitions as the RTL wires them
scan_stitch 8 {scan_in[%d]} {scan_out[%d]} {*stage1_q*}

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Inputs that repair left without a buffer get one at the pin: in run slice G signoff found 28 ports (the PLL's
# configuration, the resets and AXI4-Lite controls) that met logic or the PLL's pins directly
buffer_bare_inputs BUFx4_ASAP7_75t_R {}

# Outputs too: build 9's sign-off found the 512 out_data pins driven straight by the output select
buffer_bare_outputs BUFx4_ASAP7_75t_R

# The flow's view holds test_mode at 0, and repair leaves a constant net alone, so in run slice H its net ran
# 390 um from the south edge to the clock muxes beside the PLL with 1.2 ns of slew. It is repaired with the
# case analysis lifted.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
report_design_area

write_db $build/4_place.odb
