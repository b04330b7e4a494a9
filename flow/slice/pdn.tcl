# Power grid of the slice
#
# VDD and VSS come down from bumps on a 50 um pitch through M9 and M8 straps over the whole die, then M7
# straps that drop onto the partitions' M6 pins and onto the spine's own M6 and M5 straps, which feed the
# cell rails and the SRAMs' M4 pins. The PLL's AVDD is a net of its own, fed by its own bump through M9 and
# M8 straps over the PLL that drop onto its M7 pins.

source flow/common/settings.tcl
source flow/common/platform.tcl
set settings [read_settings flow/slice/settings.mk]
source flow/slice/views.tcl
set build build/slice
read_db $build/2_floorplan.odb
apply_platform_settings

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# The M5 and M6 straps stay in the spine and the port fields: the strips and the channel between keep those
# layers for signals. Temporary obstructions over the rest fence them in while the grid is built. The fields'
# straps also keep a micron clear of the die edge, where the ports sit on M4 and M6.
source flow/slice/regions.tcl
set regions [slice_regions $block]
set spine_left [dict get $regions spine_left]
set spine_right [dict get $regions spine_right]
set west_field [expr {[$die xMin] + round([dict get $settings WEST_FIELD_UM] * $dbu)}]
set east_field [expr {[$die xMax] - round([dict get $settings EAST_FIELD_UM] * $dbu)}]
set edge [expr {round(1.0 * $dbu)}]
set fenced [list \
  [list $west_field [$die yMin] $spine_left [$die yMax]] \
  [list $spine_right [$die yMin] $east_field [$die yMax]] \
  [list [$die xMin] [$die yMin] [expr {[$die xMin] + $edge}] [$die yMax]] \
  [list [expr {[$die xMax] - $edge}] [$die yMin] [$die xMax] [$die yMax]]]
foreach span [dict get $regions partition_spans] {
  lassign $span low high
  lappend fenced [list [$die xMin] $low $west_field $high] [list $east_field $low [$die xMax] $high]
}
set fences {}
foreach layer {M5 M6} {
  foreach box $fenced {
    lappend fences [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
  }
}

# Nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net AVDD -inst_pattern {u_pll} -pin_pattern {^AVDD$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power AVDD

# Die grid: cell rails and spine straps, then M7 to M9 over everything
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.88 -offset 1.05 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.5 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.5 -nets {VDD VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 pins join the spine's M5 straps
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_64x256} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}

# Partitions: their M6 pins join the M7 straps above them
define_pdn_grid -name banks -macro -cells {pbuf_bank} -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# PLL: a grid over its body whose straps lie on the die grid's tracks, AVDD on the VDD rows and column and
# VSS on the VSS ones. The die grid counts its offsets from the core's corner. The M9 columns start with VSS,
# so the PLL's ground leaves on two columns. pdngen cuts the die grid's straps back to 1 um beyond the PLL's halo.
set strap_pitch 10.0
set vdd_centre 2.5
set vss_centre 7.5
set pll_halo [dict get $settings PLL_HALO_UM]
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set pll_left [expr {double([$pll_box xMin]) / $dbu}]
set pll_bottom [expr {double([$pll_box yMin]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set first_column [expr {$core_left + $vss_centre + $strap_pitch * ceil(($pll_left + 1.0 - $core_left - $vss_centre) / $strap_pitch)}]
set first_row [expr {$core_bottom + $vdd_centre + $strap_pitch * ceil(($pll_bottom + 1.0 - $core_bottom - $vdd_centre) / $strap_pitch)}]
define_pdn_grid -name pll -macro -instances [$pll getName] -voltage_domains CORE -grid_over_boundary \
  -halo [list $pll_halo $pll_halo $pll_halo $pll_halo]
add_pdn_stripe -grid pll -layer M8 -width 1.5 -spacing 1.0 -pitch [expr {$strap_pitch / 2}] \
  -offset [expr {$first_row - $pll_bottom}] -nets {AVDD VSS}
add_pdn_stripe -grid pll -layer M9 -width 2.0 -spacing 3.0 -pitch $strap_pitch \
  -offset [expr {$first_column - $pll_left}] -nets {VSS AVDD} -extend_to_boundary
add_pdn_connect -grid pll -layers {M7 M8}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

# The PLL's M7 keep-out would stop the vias onto its own supply pins, so it is lifted while the grid is built
set m7 [$tech findLayer M7]
set pll_keepouts {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box xMin] <= [$pll_box xMin] && [$box xMax] >= [$pll_box xMax]} {
    lappend pll_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}

pdngen

foreach fence $fences {
  odb::dbObstruction_destroy $fence
}

foreach keepout $pll_keepouts {
  odb::dbObstruction_create $block $m7 {*}$keepout
}

# VSS bridges: each VSS strap of the PLL grid (the straps inside its box) is joined across the halo to the die
# grid's strap in line with it, above and below on M9, left and right on M8
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set vss [$block findNet VSS]
set columns {}
set rows {}
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      continue
    }
    if {[$box getTechLayer] eq $m9} {
      lappend columns [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    if {[$box getTechLayer] eq $m8} {
      lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
  }
}
set bridges [odb::dbSWire_create $vss ROUTED]
foreach strap $columns {
  lassign $strap x_min x_max y_min y_max
  if {$x_min < [$pll_box xMin] || $x_max > [$pll_box xMax] || $y_min < [$pll_box yMin] || $y_max > [$pll_box yMax]} {
    continue
  }
  foreach other $columns {
    lassign $other other_min other_max other_bottom other_top
    if {$other_min != $x_min || $other_max != $x_max} {
      continue
    }
    if {$other_top < $y_min && $y_min - $other_top < 20 * $dbu} {
      odb::dbSBox_create $bridges $m9 $x_min $other_top $x_max $y_min STRIPE
    }
    if {$other_bottom > $y_max && $other_bottom - $y_max < 20 * $dbu} {
      odb::dbSBox_create $bridges $m9 $x_min $y_max $x_max $other_bottom STRIPE
    }
  }
}
foreach strap $rows {
  lassign $strap y_min y_max x_min x_max
  if {$y_min < [$pll_box yMin] || $y_max > [$pll_box yMax] || $x_min < [$pll_box xMin] || $x_max > [$pll_box xMax]} {
    continue
  }
  foreach other $rows {
    lassign $other other_min other_max other_left other_right
    if {$other_min != $y_min || $other_max != $y_max} {
      continue
    }
    if {$other_right < $x_min && $x_min - $other_right < 20 * $dbu} {
      odb::dbSBox_create $bridges $m8 $other_right $y_min $x_min $y_max STRIPE
    }
    if {$other_left > $x_max && $other_left - $x_max < 20 * $dbu} {
      odb::dbSBox_create $bridges $m8 $x_max $y_min $other_left $y_max STRIPE
    }
  }
}

# The AVDD bump lands on the PLL grid's M9 straps, which become the net's pins as the die grid's do
set avdd [$block findNet AVDD]
set avdd_term [odb::dbBTerm_create $avdd AVDD]
$avdd_term setSigType POWER
$avdd_term setIoType INOUT
set avdd_pin [odb::dbBPin_create $avdd_term]
foreach swire [$avdd getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m9} {
      odb::dbBox_create $avdd_pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
$avdd_pin setPlacementStatus FIRM

# M6 over the partitions, now that the grid's vias onto their supply pins are in
puts "pdn: [close_partition_m6 $block] M6 obstructions over the partitions"

check_power_grid -net VDD
check_power_grid -net VSS
check_power_grid -net AVDD
write_db $build/3_pdn.odb
