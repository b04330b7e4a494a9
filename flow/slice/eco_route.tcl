# Route stage of the slice's ECO, from ECO_IN to ECO_OUT: legalisation of the cells that the timing sessions
# added, resized or moved, new guides for the nets that they touched, detailed routing of every signal net, fill,
# then the database, DEF, netlist and extraction as the final stage writes them

set platform_corners {slow SS}
source flow/common/settings.tcl
source flow/common/platform.tcl
set settings [read_settings flow/slice/settings.mk]
source flow/slice/views.tcl
source flow/slice/eco_figures.tcl
set build build/slice
read_db $::env(ECO_IN)
set block [ord::get_db_block]
source flow/slice/regions.tcl
puts "eco route: [close_partition_m6 $block] M6 obstructions over the partitions"

# The PLL's south band is the PLL's own nets' way to its pins, and no other net may cross it. Build 9's ECO route
# ran three other nets through the band's west end (15 shapes in the PLL halo check), which its first route had kept
# clear, so the band's two ends beyond the pins stay closed to the router while it runs.
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set pll_halo [expr {round([dict get $settings PLL_HALO_UM] * $unit)}]
set pin_boxes [lmap iterm [$pll getITerms] {
  if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
  $iterm getBBox
}]
set pins_left [tcl::mathfunc::min {*}[lmap box $pin_boxes {$box xMin}]]
set pins_right [tcl::mathfunc::max {*}[lmap box $pin_boxes {$box xMax}]]
set band_bottom [expr {[$pll_box yMin] - $pll_halo}]
set band_ends {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lappend band_ends [odb::dbObstruction_create $block $tech_layer [expr {[$pll_box xMin] - $pll_halo}] $band_bottom \
    [expr {$pins_left - $unit}] [$pll_box yMin]]
  lappend band_ends [odb::dbObstruction_create $block $tech_layer [expr {$pins_right + $unit}] $band_bottom \
    [expr {[$pll_box xMax] + $pll_halo}] [$pll_box yMin]]
}
puts [format "eco route: the PLL band closed west of %.3f um and east of %.3f um" \
  [expr {double($pins_left - $unit) / $unit}] [expr {double($pins_right + $unit) / $unit}]]
lassign [read_changes $::env(ECO_IN)] cell_names net_names
puts "eco route: [llength $cell_names] cells and [llength $net_names] nets changed by the timing sessions"

# Legalisation moves only the changed cells. The timing sessions have legalised their own (legalise_changes),
# so this moves nothing unless a session's database was edited after it.
set changed [dict create]
foreach name $cell_names {
  dict set changed $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set state [netlist_state]
detailed_placement -max_displacement $::eco_legal_reach
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
lassign [netlist_changes $state] moved_cells moved_nets
puts "eco route: legalisation moved [llength $moved_cells] cells"

# Nets whose wires pass within 0.5 um of a changed or moved cell get new guides with the touched ones.
set margin [expr {round(0.5 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set bucket [expr {40 * $margin}]
set hot [dict create]
foreach name [lsort -unique [concat $cell_names $moved_cells]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set rect [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
    [expr {[$box yMax] + $margin}]]
  for {set bx [expr {[lindex $rect 0] / $bucket}]} {$bx <= [lindex $rect 2] / $bucket} {incr bx} {
    for {set by [expr {[lindex $rect 1] / $bucket}]} {$by <= [lindex $rect 3] / $bucket} {incr by} {
      dict lappend hot "$bx $by" $rect
    }
  }
}
proc near_change {wire} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes [odb::dbWirePathItr]
  $shapes begin $wire
  while {[$shapes getNextPath $path]} {
    while {[$shapes getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      for {set bx [expr {$x0 / $::bucket}]} {$bx <= $x1 / $::bucket} {incr bx} {
        for {set by [expr {$y0 / $::bucket}]} {$by <= $y1 / $::bucket} {incr by} {
          if {![dict exists $::hot "$bx $by"]} {
            continue
          }
          foreach rect [dict get $::hot "$bx $by"] {
            if {$x0 <= [lindex $rect 2] && $x1 >= [lindex $rect 0] && $y0 <= [lindex $rect 3] && $y1 >= [lindex $rect 1]} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}
set near {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[near_change $wire]} {
    lappend near [$net getName]
  }
}
puts "eco route: [llength $near] more nets pass within 0.5 um of a changed cell"

# Nets that the routed database left shorted to each other, most on M6 at the east partitions' pin edge, get new
# guides with the touched nets.
set shorted {}
set gone 0
set handle [open $build/reports/8_route_drc.rpt r]
set report [read $handle]
close $handle
foreach block_text [split [regsub -all {violation type:} $report "\x01"] "\x01"] {
  if {![regexp {^\s*Short} $block_text] || ![regexp {srcs:([^\n]*)} $block_text -> sources]} {
    continue
  }
  set names [regexp -all -inline {net:(\S+)} $sources]
  set signal {}
  foreach {- name} $names {
    if {$name ni {VDD VSS AVDD}} {
      lappend signal $name
    }
  }
  if {[llength $signal] != 2 || [string match *obstruction* $sources]} {
    continue
  }
  foreach name $signal {
    if {[$block findNet $name] eq "NULL"} {
      set name [string map {\\ {}} $name]
    }
    if {[$block findNet $name] eq "NULL"} {
      incr gone
      continue
    }
    lappend shorted $name
  }
}
set shorted [lsort -unique $shorted]
puts "eco route: [llength $shorted] nets of the routed database's shorts guided again ($gone no longer in the netlist)"

# Touched nets lose their wires
set touched {}
foreach name [lsort -unique [concat $net_names $moved_nets $near $shorted]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  lappend touched $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco route: [llength $touched] nets guided again"

# Global route of the touched nets
#
# The incremental global route starts only after the edits: built from the routed wires, it stopped repair at
# the first resized cell (GRT-0703, no route segment at the pin). Each touched net is connected again so that
# it counts as changed. The nets that the timing sessions created are unknown to it and got no route that way
# (228 on run slice I), so each of them is then made again under its own name, in a second round.
source flow/slice/route_layers.tcl
set start [clock seconds]
global_route -start_incremental
foreach net $touched {
  set term [lindex [$net getITerms] 0]
  if {$term ne ""} {
    $term disconnect
    $term connect $net
  }
}
global_route -end_incremental -congestion_report_file $build/reports/9_eco_congestion.rpt

set unrouted {}
foreach net $touched {
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] > 1 && [llength [$net getBTerms]] == 0} {
    lappend unrouted $net
  }
}
global_route -start_incremental
foreach net $unrouted {
  set name [$net getName]
  set remade [odb::dbNet_create $block ${name}_eco]
  $remade setSigType [$net getSigType]
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $remade
  }
  odb::dbNet_destroy $net
  $remade rename $name
}
global_route -end_incremental -congestion_report_file $build/reports/9_eco_congestion_new.rpt
set touched {}
foreach name [lsort -unique [concat $net_names $moved_nets $near $shorted]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend touched $net
  }
}
puts "eco route: global route took [expr {[clock seconds] - $start}] s, [llength $unrouted] nets in the second round"

# Detailed route of the slice: every signal net goes to the router without wires, on its guide, and every pin's
# access points are cleared, so that the router computes pin access for every cell and routes every net afresh,
# as the route stage does. A net that reaches the router with its wires can meet, when a later pass rips it up, a pin
# that the router has no access point for (DRT-1231), and the router then stops.
set cleared 0
set unguided {}
set wired $touched
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    lappend wired $net
    incr cleared
  }
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
puts "eco route: wires of $cleared nets destroyed, [llength $unguided] nets without a guide"
if {[llength $unguided] > 0} {
  error "eco route: no guide for [llength $unguided] nets, first [lrange $unguided 0 9]"
}
set access_pins 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    $term clearPrefAccessPoints
    incr access_pins
  }
}
puts "eco route: access points of $access_pins pins cleared"
set start [clock seconds]
detailed_route -output_drc $build/reports/9_eco_drc.rpt -droute_end_iter [dict get $settings ROUTE_END_ITERATION] \
  -verbose 1
puts "eco route: detailed route took [expr {[clock seconds] - $start}] s"

set handle [open $build/reports/9_eco_drc.rpt r]
set drc [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
close $handle
set antennas [check_antennas -report_file $build/reports/9_eco_antennas.rpt]
set open 0
foreach net [lsort -unique $wired] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
puts "eco route: $drc router violations, $antennas antenna violations, $open nets without wires"
if {$open > 0 || $antennas > 0} {
  error "eco route: $open nets left open, $antennas antenna violations"
}

# Fill, decaps first, with each row's own threshold flavour
set fillers {}
foreach vt {R L} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

puts "eco route: [open_partition_m6 $block] M6 obstructions over the partitions removed"
foreach obstruction $band_ends {
  odb::dbObstruction_destroy $obstruction
}

# Extraction drops the router's patches, so the database and DEF are written first
set output [file rootname $::env(ECO_OUT)]
write_db $output.odb
write_def $output.def
write_verilog $output.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output.spef
