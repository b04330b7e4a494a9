# ECO of the routed slice in signoff's shift mode at one corner a session (ECO_CORNER slow or fast), from ECO_IN
# to ECO_OUT: hold repair on the tester's input budgets, the scan hops and the resets' removal. The func mode's
# slow setup slack (ECO_SETUP and ECO_CRITICAL, from the func sessions) keeps the repair off endpoints and nets
# that func cannot spare.

set corner $::env(ECO_CORNER)
set platform_corners [list $corner [dict get {slow SS fast FF} $corner]]
source flow/common/settings.tcl
source flow/common/platform.tcl
set settings [read_settings flow/slice/settings.mk]
source flow/slice/views.tcl
source flow/slice/eco_figures.tcl
set build build/slice
read_db $::env(ECO_IN)
apply_platform_settings

# Extraction of the untouched nets, with the nets that earlier sessions changed estimated from placement, as
# in the func sessions
est::set_parasitics_src placement
repair_timing -hold -max_iterations 1
read_spef $build/6_final.spef
est::set_parasitics_src placement
lassign [read_changes $::env(ECO_IN)] earlier_cells earlier_nets
foreach name $earlier_nets {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    est::estimate_parasitic_net $net
  }
}
puts "eco shift $corner: [llength $earlier_nets] nets of earlier sessions estimated"

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc constraints/pbuf_slice.sdc
set_propagated_clock [all_clocks]

file mkdir $build/reports
set prefix $build/reports/[file rootname [file tail $::env(ECO_OUT)]]
set before [eco_figures]
write_figures $before ${prefix}_before.figures
print_figures "eco shift before," $before
sta::redirect_file_begin ${prefix}_before.timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1
sta::redirect_file_end

remove_fillers
set state [netlist_state]

# Hold repair. A delay for hold here lengthens the same path in func mode, so the endpoints whose func setup
# slack would not pay for it are left, and the nets on func's setup-critical paths are not touched.
set left [repair_hold_protected $::env(ECO_CRITICAL) 5 [read_slacks $::env(ECO_SETUP)] \
  [dict get $settings HOLD_DELAY_SCALE]]
puts "eco shift $corner: $left hold endpoints left for func setup"
repair_hold_branches $::env(ECO_CRITICAL) $::env(ECO_SETUP) 5 "eco shift $corner"
legalise_changes $state "eco shift $corner, hold"

set after [eco_figures]
write_figures $after ${prefix}_after.figures
print_figures "eco shift after," $after
sta::redirect_file_begin ${prefix}_after.timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1
sta::redirect_file_end

lassign [netlist_changes $state] cells nets
puts "eco shift $corner: [llength $cells] cells added, resized or moved, [llength $nets] nets touched"
set worse [compare_figures $before $after $prefix.compare $eco_session_advisory]
if {$worse > 0} {
  error "eco shift $corner: $worse figures worse than before the repair, see $prefix.compare"
}

# New cells' supply pins
global_connect
write_db $::env(ECO_OUT)
write_changes $::env(ECO_OUT) [concat $earlier_cells $cells] [concat $earlier_nets $nets]
