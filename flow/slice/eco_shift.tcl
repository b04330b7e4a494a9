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
# goes in wherever the endpoint's func setup slack pays for it at the slow corner. The cell is the smallest hold
# cell whose delay here brings the endpoint to +2 ps, and its cost is its delay at SS. Both come from the kit's RVT
# Liberty, the gain at a 10 ps slew into 0.72 fF and the cost at 20 ps into 1.44 fF, since the cell drives only the
# pin beside it. The scale of HOLD_DELAY_SCALE, which was measured on a net across a port field, took 100 ps for
# build 14's -26.8 ps on out_ready to u_egress.valid_sel_a_q at the fast corner and left it, with 87.4 ps of func
# setup slack; HB3xp67 gives 29.4 ps there and costs 70.2 ps.
set block [ord::get_db_block]
set setup [read_slacks $::env(ECO_SETUP)]
set hold_cells {
  HB1xp67_ASAP7_75t_R {fast 14.8 slow 28.3 cost 39.1}
  HB2xp67_ASAP7_75t_R {fast 21.7 slow 42.2 cost 54.0}
  HB3xp67_ASAP7_75t_R {fast 29.4 slow 57.8 cost 70.2}
  HB4xp67_ASAP7_75t_R {fast 37.8 slow 74.8 cost 88.1}
}
set index 0
set placed 0
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  set need [expr {2.0 - [get_property $path slack]}]
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[get_property $pin direction] ne "input" || ![dict exists $setup $name]} {
    continue
  }
  set master ""
  dict for {cell delays} $hold_cells {
    if {[dict get $delays $corner] >= $need} {
      set master $cell
      break
    }
  }
  if {$master eq "" || [dict get $setup $name] < [dict get $hold_cells $master cost] + 5.0} {
    continue
  }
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
