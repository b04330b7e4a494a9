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

# Endpoints that both repairs leave. A delay cell at the register's own data pin lengthens no other path, so it
# goes in wherever the endpoint's func setup slack pays for it, HOLD_DELAY_SCALE times the delay needed here.
# The branch repair takes an endpoint only with 100 ps of setup slack, and build 13 kept -14.7 ps at the fast
# corner on out_ready to u_egress.valid_sel_a_q, whose func setup slack was 96 ps.
set block [ord::get_db_block]
set setup [read_slacks $::env(ECO_SETUP)]
set scale [dict get $settings HOLD_DELAY_SCALE]
set index 0
set placed 0
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  set need [expr {5.0 - [get_property $path slack]}]
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[get_property $pin direction] ne "input" || ![dict exists $setup $name] ||
    [dict get $setup $name] < $scale * $need + 5.0} {
    continue
  }
  set master [expr {$need <= 12.0 ? "HB1xp67_ASAP7_75t_R" : "HB2xp67_ASAP7_75t_R"}]
  while {[$block findInst hold_endpoint_$index] ne "NULL" || [$block findNet hold_endpoint_net_$index] ne "NULL"} {
    incr index
  }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -buffer_cell [get_lib_cells */$master] -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
    -buffer_name hold_endpoint_$index -net_name hold_endpoint_net_$index
  incr placed
}
puts "eco shift $corner: $placed delay cells at endpoints left by the hold repairs"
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
