# Hold repair of the slice in signoff's shift mode, at one corner a session (HOLD_CORNER slow or fast), from
# HOLD_IN to HOLD_OUT, kept off the endpoints whose slow-corner setup in the functional mode (HOLD_SETUP) would
# not pay for the delay. The flow's own view times the functional clocks with scan_en free; signoff's shift mode
# also times the AXI4-Lite inputs and the resets' removal against the scan clock, with the tester's budgets,
# and run slice G missed those by up to 87 ps of hold and 167 ps of removal at the slow corner.

set hold_corner $::env(HOLD_CORNER)
set platform_corners [dict get {slow {slow SS} fast {fast FF}} $hold_corner]
source flow/common/settings.tcl
source flow/common/platform.tcl
set settings [read_settings flow/slice/settings.mk]
source flow/slice/views.tcl
source flow/slice/reports.tcl
source flow/slice/clocks.tcl
source flow/slice/hold_repair.tcl
source flow/slice/hold_protect.tcl
read_db $::env(HOLD_IN)
apply_platform_settings
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc constraints/pbuf_slice.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts "hold_shift $hold_corner: worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps before repair"
# At the fast corner the functional mode's setup-critical nets (HOLD_CRITICAL) are left alone as well
set deferred [defer_field_hold]
if {$hold_corner eq "fast"} {
  repair_hold_protected_all_cells $::env(HOLD_CRITICAL) [dict get $settings HOLD_MARGIN_PS] \
    [read_slacks $::env(HOLD_SETUP)] [dict get $settings HOLD_DELAY_SCALE] -verbose
} else {
  repair_hold_within [dict get $settings HOLD_MARGIN_PS] [read_slacks $::env(HOLD_SETUP)] 1.0 -verbose
}
restore_field_hold $deferred
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "hold_shift $hold_corner: worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps after repair"

# New cells' supply pins
global_connect
write_db $::env(HOLD_OUT)
