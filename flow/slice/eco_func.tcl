# ECO of the routed slice in signoff's func mode at one corner a session (ECO_CORNER slow or fast), from ECO_IN
# to ECO_OUT: slew and capacitance repair, setup repair at the slow corner and hold repair. Cells are sized and
# added here, and the route stage legalises and routes them. The slow session writes its endpoints' setup
# slack beside its database (ECO_SETUP) and its setup-critical nets (ECO_CRITICAL), which the fast session reads.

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

# Parasitics
#
# The timer keeps the extraction of every net that the ECO leaves alone, and estimates from placement the
# nets that it changes, those of earlier sessions included. Estimating all nets from global routing would
# replace the extraction (setup read -230.7 ps in place of -204.4 ps), and the incremental global route of the
# routed database lacks some pins' routes (RSZ-0074), so only the source of the estimates is set.
# estimate_parasitic_net crashes until a repair has run, so a hold repair runs first, before the parasitics
# and constraints are read, where it changes nothing. Run after read_spef, it estimated some nets again (setup
# TNS -142.4 ns in place of -156.1 ns) and took global routes for the rest.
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
puts "eco func $corner: [llength $earlier_nets] nets of earlier sessions estimated"

# Constraints once the parasitics are in, since the SDC measures the port budgets' clock arrival
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/pbuf_slice.sdc
set_propagated_clock [all_clocks]

file mkdir $build/reports
set prefix $build/reports/[file rootname [file tail $::env(ECO_OUT)]]
set before [eco_figures]
write_figures $before ${prefix}_before.figures
print_figures "eco func before," $before
sta::redirect_file_begin ${prefix}_before.timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 10 -digits 1
sta::redirect_file_end

remove_fillers
set state [netlist_state]

# Weak drivers on the failing paths. A logic gate that drives a long wire on a failing path gets a strong buffer
# beside it, which takes the wire, because the setup repair leaves such a gate as it is: in build 13, out_ready's
# handshake AO21x2 drove 25.6 fF of wire across the spine with a slew of 174 ps, and the repeater at the wire's far
# end took 92 ps on that slew. A driver counts when its output slew is over 100 ps at the slow corner. It runs
# before the setup repair and again after it, since the repair's own moves leave new such drivers (an XNOR2x2 at
# 178.5 ps in front of the handshake select copy u_egress.sel_q[0], in a trial on build 13's database).
proc buffer_weak_drivers {state label} {
  set block [ord::get_db_block]
  set weak {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= 100.0} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock] || [regexp {^(BUF|INV|HB|TIE)} [$master getName]]} {
        continue
      }
      # The clock muxes stay as the tree stage built them, on the paths whose data is a clock too
      if {[[$iterm getNet] getSigType] eq "CLOCK" || [string match u_clocking.* [[$iterm getInst] getName]]} {
        continue
      }
      if {[lsearch -exact $weak $iterm] < 0} {
        lappend weak $iterm
      }
    }
  }
  set index 0
  foreach iterm $weak {
    while {[$block findInst eco_drive_$index] ne "NULL"} {
      incr index
    }
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] eco_drive_$index]
    set wire [odb::dbNet_create $block eco_drive_${index}_in]
    $iterm disconnect
    $iterm connect $wire
    [$buffer findITerm A] connect $wire
    [$buffer findITerm Y] connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "$label: [$inst getName] ([[$inst getMaster] getName]) drives [$net getName] through eco_drive_$index"
  }
  legalise_changes $state $label
}
if {$corner eq "slow"} {
  buffer_weak_drivers $state "eco func $corner, drivers"
}

# Tie cells. Synthesis leaves one tie cell for each constant, and the floorplan keeps it, so build 15's constant one
# ran to 16 pins from the west channel field to the east one and the north end. The fanout split below then put one
# buffer in the spine between them, and the handshake registers' SETN pins saw 700 ps of slew. Each tie pin gets a
# tie cell of its own beside it.
if {$corner eq "slow"} {
  foreach {cell port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation 1.0 $library/$cell/$port
  }
  legalise_changes $state "eco func $corner, tie cells"
}

# Slew and capacitance, with a margin for the next extraction of the changed nets. Each repair is legalised
# before the next one reads the timing.
repair_design -slew_margin 10 -cap_margin 10
legalise_changes $state "eco func $corner, slew and capacitance"

# Setup repair is bounded to the worst 5% of the failing endpoints and to four passes. A pass visits every
# endpoint that it works on, so on run slice I's 2,662 neither -max_iterations (100) nor -max_passes (80)
# stopped it: past 580 moves, WNS wandered between -150 and -215 ps. Bounded so, it ended in 6.6 minutes
# with both modes loaded, and takes under two at one corner. The fast corner has no setup misses.
if {$corner eq "slow"} {
  set start [clock seconds]
  repair_timing -setup -setup_margin 5 -repair_tns 5 -max_passes 4 -verbose
  puts "eco func $corner: setup repair took [expr {[clock seconds] - $start}] s"
  legalise_changes $state "eco func $corner, setup"
  buffer_weak_drivers $state "eco func $corner, drivers after setup"
  # Slew and capacitance again, on the legal places
  repair_design -slew_margin 10 -cap_margin 10
  legalise_changes $state "eco func $corner, slew and capacitance after setup"
}

# Hold repair. At the fast corner it leaves the endpoints whose slow setup slack would not pay for the delay.
if {$corner eq "slow"} {
  repair_hold -hold_margin 5 -verbose
} else {
  repair_hold_protected $::env(ECO_CRITICAL) 5 [read_slacks $::env(ECO_SETUP)] [dict get $settings HOLD_DELAY_SCALE]
  repair_hold_branches $::env(ECO_CRITICAL) $::env(ECO_SETUP) 5 "eco func $corner"
}
legalise_changes $state "eco func $corner, hold"
# Slew and capacitance once more, for the hold buffers and the cells that legalisation moved: at the fast corner
# of study N1's ECO, a repeater moved 42.8 um and the hold buffers left 5 pins over the slew limit
repair_design -slew_margin 10 -cap_margin 10
split_slow_fanout_nets "eco func $corner"
legalise_changes $state "eco func $corner, slew and capacitance after hold"

set after [eco_figures]
write_figures $after ${prefix}_after.figures
print_figures "eco func after," $after
sta::redirect_file_begin ${prefix}_after.timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 10 -digits 1
sta::redirect_file_end

lassign [netlist_changes $state] cells nets
puts "eco func $corner: [llength $cells] cells added, resized or moved, [llength $nets] nets touched"
set worse [compare_figures $before $after $prefix.compare $eco_session_advisory]
if {$worse > 0} {
  error "eco func $corner: $worse figures worse than before the repair, see $prefix.compare"
}

# The slow session's setup, for the hold repairs of the later sessions: each endpoint's slack up to 300 ps
# (repair_hold_within), and the nets whose drivers have under 100 ps, which those repairs leave alone
# (repair_hold_protected). An HB4xp67 took 100 to 164 ps at the slow corner on build 5's routed paths; the
# protected repairs take only the two smaller delay cells.
if {$corner eq "slow"} {
  write_slacks [setup_slacks 300] [file rootname $::env(ECO_OUT)].setup
  set critical [setup_critical_nets 100]
  write_slacks $critical [file rootname $::env(ECO_OUT)].critical
  puts "eco func $corner: [dict size $critical] nets with under 100 ps of setup slack"
}

# New cells' supply pins
global_connect
write_db $::env(ECO_OUT)
write_changes $::env(ECO_OUT) [concat $earlier_cells $cells] [concat $earlier_nets $nets]
