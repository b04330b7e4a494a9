# Views of the slice's own macros: the partition abstract and the PLL, at each corner that the session loads

set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : [dict get $settings BANK_VIEWS]}]
read_lef $bank_views/pbuf_bank.lef
read_lef views/core_pll.lef
foreach {view_corner pll_corner} {slow ss fast ff} {
  if {[dict exists $platform_corners $view_corner]} {
    read_liberty -corner $view_corner $bank_views/pbuf_bank_$view_corner.lib
    read_liberty -corner $view_corner views/core_pll_$pll_corner.lib
  }
}
