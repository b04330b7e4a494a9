# Session of the routed slice at the corners in platform_corners, with the partition and PLL views of each

set pll_codes {slow ss typical tt fast ff}
source flow/common/platform.tcl
set bank_views $::env(BANK_VIEWS)
read_lef $bank_views/pbuf_bank.lef
read_lef views/core_pll.lef
foreach corner [dict keys $platform_corners] {
  read_liberty -corner $corner $bank_views/pbuf_bank_$corner.lib
  read_liberty -corner $corner views/core_pll_[dict get $pll_codes $corner].lib
}

set source $::env(HANDOFF_SOURCE)
read_db $source
apply_platform_settings
foreach corner [dict keys $platform_corners] {
  read_spef -corner $corner [file rootname $source].spef
}
