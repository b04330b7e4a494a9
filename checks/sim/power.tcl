# Power of one level over one activity window, at the typical corner in the functional mode

set platform_corners {typical TT}
source flow/common/platform.tcl
if {$::env(CHECK_LEVEL) eq "pbuf_slice"} {
  read_lef $::env(BANK_VIEWS)/pbuf_bank.lef
  read_lef views/core_pll.lef
  read_liberty -corner typical $::env(BANK_VIEWS)/pbuf_bank_typical.lib
  read_liberty -corner typical views/core_pll_tt.lib
}
read_db $::env(CHECK_ODB)
apply_platform_settings
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CHECK_SDC)

# Extracted parasitics once the level is routed, placement estimates before
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  puts "power: extracted parasitics"
} else {
  estimate_parasitics -placement
  puts "power: placement parasitics"
}

read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_SAIF)
report_activity_annotation > $::env(CHECK_OUT).annotation
report_power -format json -digits 6 > $::env(CHECK_OUT).json
