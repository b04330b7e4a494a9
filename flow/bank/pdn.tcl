# Power grid of the data-bank partition, M1 to M6, with the supply pins on M6

source flow/common/settings.tcl
source flow/common/platform.tcl
set settings [read_settings flow/bank/settings.mk]
set build build/bank
read_db $build/2_floorplan.odb
apply_platform_settings

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6 over cells and SRAMs alike
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 4.32 um: at 5.4 um the rails between them gave 0.54% of static drop against the 0.5% of the
# partition's share (run "partition clock tree and routing")
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 rails join the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} \
  -halo [lrepeat 4 [dict get $settings MACRO_HALO_UM]]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
