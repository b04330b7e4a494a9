# Netlist and placement-estimated SPEF of one level, for a flat timing run before routed parasitics exist

source flow/common/settings.tcl
source flow/common/platform.tcl
if {$::env(CHECK_LEVEL) eq "pbuf_slice"} {
  set settings [read_settings flow/slice/settings.mk]
  source flow/slice/views.tcl
}
read_db $::env(CHECK_ODB)
apply_platform_settings

file mkdir [file dirname $::env(CHECK_NETLIST)] [file dirname $::env(CHECK_SPEF)]
write_verilog $::env(CHECK_NETLIST)
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
puts "placed_parasitics: $::env(CHECK_NETLIST) and $::env(CHECK_SPEF) from $::env(CHECK_ODB)"
