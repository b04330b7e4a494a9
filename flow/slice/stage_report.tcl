# Timing reports of a routed stage at one corner (REPORT_CORNER), on its database (REPORT_ODB) and extracted
# parasitics (REPORT_SPEF), one corner a session as signoff times them

set corner $::env(REPORT_CORNER)
set platform_corners [list $corner [dict get {slow SS fast FF} $corner]]
source flow/common/settings.tcl
source flow/common/platform.tcl
set settings [read_settings flow/slice/settings.mk]
source flow/slice/views.tcl
source flow/slice/reports.tcl
source flow/slice/clocks.tcl
read_db $::env(REPORT_ODB)
apply_platform_settings

# Parasitics first, since the SDC measures the port budgets' clock arrival
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/pbuf_slice.sdc
set_propagated_clock [all_clocks]

set prefix $::env(REPORT_PREFIX)_$corner
report_stage $prefix
report_clocks $prefix
report_clock_skew -digits 1 > ${prefix}_skew.rpt
