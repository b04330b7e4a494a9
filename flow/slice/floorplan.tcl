# Floorplan stage of the slice: outline, spine rows, scan flops, macros, pins and taps

source flow/common/settings.tcl
source flow/common/platform.tcl
source flow/common/scan.tcl
set settings [read_settings flow/slice/settings.mk]
source flow/slice/views.tcl
set build build/slice

read_verilog $build/1_synth.v
link_design pbuf_slice
apply_platform_settings
read_sdc constraints/pbuf_slice.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# Smallest value at or above wanted that lies on pitch after offset (um)
proc snap_up {wanted pitch {offset 0.0}} {
  return [expr {$offset + ceil(($wanted - $offset) / $pitch - 1e-6) * $pitch}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Outline: two partition columns either side of the spine, each column two partitions with the channel between
# them and a strip along the north and south edges
set strip [dict get $settings STRIP_UM]
set channel [dict get $settings CHANNEL_UM]
set spine_width [dict get $settings SPINE_UM]
set site_width 0.054
set row_height 0.27
lassign [master_size pbuf_bank] bank_width bank_height
set die_width [snap_up [expr {2 * $bank_width + $spine_width}] $site_width]
set die_height [snap_up [expr {2 * $bank_height + $channel + 2 * $strip}] $row_height]
# The core stops two rows short of the north and south edges, where the outer rails would lose their vias
set core_inset [expr {2 * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_inset $die_width [expr {$die_height - $core_inset}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Rows only in the spine, ending a little short of the partition edges
set row_gap [expr {18 * $site_width}]
set east_x [expr {$die_width - $bank_width}]
set spine_left [expr {$bank_width + $row_gap}]
set spine_right [expr {$east_x - $row_gap}]
set spine_centre [expr {($bank_width + $east_x) / 2}]
set spine_sites [expr {round(($spine_right - $spine_left) / $site_width)}]
foreach row [$block getRows] {
  lassign [$row getOrigin] - row_y
  odb::dbRow_create $block spine_[$row getName] [$row getSite] [dbu $spine_left] $row_y [$row getOrient] \
    HORIZONTAL $spine_sites [dbu $site_width]
  odb::dbRow_destroy $row
}

# Scan flops replace plain ones before placement, so that placement sees their size
scan_swap scan_en

# The divider flop makes csr_clk, so it goes back to its plain cell and stays out of the chains
set divider [$block findInst u_clocking.u_div_q]
set nets {}
foreach term {D CLK QN} {
  dict set nets $term [[$divider findITerm $term] getNet]
}
odb::dbInst_destroy $divider
set divider [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] u_clocking.u_div_q]
dict for {term net} $nets {
  [$divider findITerm $term] connect $net
}

source flow/slice/macros.tcl
source flow/slice/pins.tcl

# Port fields. Every west and east port enters through a strip or the channel, about 130 um from the spine, so the
# bands get rows at their west and east ends, where the port registers stand beside their pins. The stretch
# between a field and the spine holds no rows: its M4 and M6 tracks carry the buses, and a driver at either end
# takes a net across it (116 um of M4 is about 2.4 kohm and 22 fF). Rows keep a halo's width from the partitions.
source flow/slice/regions.tcl
set regions [slice_regions $block]
set halo [dict get $settings MACRO_HALO_UM]
set core [$block getCoreArea]
set site_dbu [dbu $site_width]
set field_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach band [dict get $regions bands] {
    lassign $band low high
    if {[$box yMin] < $low + [dbu $halo] || [$box yMax] > $high - [dbu $halo]} {
      continue
    }
    foreach side {west east} {
      set sites [expr {[dbu [dict get $settings [string toupper $side]_FIELD_UM]] / $site_dbu}]
      set x [expr {$side eq "west" ? [$core xMin] : [$core xMax] - $sites * $site_dbu}]
      odb::dbRow_create $block ${side}_field_[$row getName] [$row getSite] $x [$box yMin] [$row getOrient] \
        HORIZONTAL $sites $site_dbu
      incr field_rows
    }
  }
}
puts "floorplan: $field_rows rows in the port fields"

# Taps and end caps, with rows cut round the spine's macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net AVDD -inst_pattern {u_pll} -pin_pattern {^AVDD$} -power
global_connect

puts [format "floorplan: outline %.3f x %.3f um, spine %.3f um wide, channel %.3f um, strips %.3f and %.3f um" \
  $die_width $die_height [expr {$east_x - $bank_width}] $channel_um $south_strip $north_strip]
report_design_area
write_db $build/2_floorplan.odb
