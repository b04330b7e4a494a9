# Pin placement by interface and edge
#
# West (ingress, read requests) and east (egress) pins can reach the die edge past the partitions only in the
# north and south strips and the channel. They are spread evenly over every M4 and M6 track of those bands, in
# bus order with the handshakes and addresses in the middle of the channel, so that each band carries the same
# share of the bus. North (AXI4-Lite, status, clocking) and south (test) pins sit on M5 and M7 over the spine,
# clear of the PLL's routing keep-out, ordered by the pin placer.

set edge_margin 0.5
set west_bands [list [list $edge_margin [expr {$south_y - $edge_margin}]] \
  [list [expr {$south_top + $edge_margin}] [expr {$north_y - $edge_margin}]] \
  [list [expr {$north_top + $edge_margin}] [expr {$die_height - $edge_margin}]]]

# Track positions on M4 and M6 inside the bands, south to north
proc band_slots {bands} {
  set slots {}
  foreach layer {M4 M6} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    foreach y [$grid getGridY] {
      foreach band $bands {
        lassign $band low high
        if {[um $y] >= $low && [um $y] <= $high} {
          lappend slots [list [um $y] $layer]
        }
      }
    }
  }
  return [lsort -real -index 0 $slots]
}

# The pin placer snaps a pin to the first track pattern of its layer, which on M6 is the south half's. A pin off
# its track is drawn again on the track.
proc centre_pin {port y} {
  set wanted [dbu $y]
  foreach bpin [[$::block findBTerm $port] getBPins] {
    foreach box [$bpin getBoxes] {
      set half [expr {([$box yMax] - [$box yMin]) / 2}]
      if {[$box yMin] + $half == $wanted} {
        continue
      }
      set layer [$box getTechLayer]
      set left [$box xMin]
      set right [$box xMax]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer $left [expr {$wanted - $half}] $right [expr {$wanted + $half}]
    }
  }
}

proc spread_pins {ports x slots} {
  set step [expr {double([llength $slots]) / [llength $ports]}]
  if {$step < 1.0} {
    error "pins: [llength $ports] pins for [llength $slots] tracks"
  }
  set index 0
  foreach port $ports {
    lassign [lindex $slots [expr {int($index * $step)}]] y layer
    set size [expr {$layer eq "M4" ? {0.072 0.024} : {0.072 0.032}}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    centre_pin $port $y
    incr index
  }
  return [expr {100.0 / $step}]
}

# Data bits first and last, control in the middle
proc edge_order {data control} {
  set data [lsort -dictionary $data]
  set half [expr {[llength $data] / 2}]
  return [concat [lrange $data 0 [expr {$half - 1}]] [lsort -dictionary $control] [lrange $data $half end]]
}

set slots [band_slots $west_bands]
set west_order [edge_order [lmap port [get_ports {in_data[*]}] {get_full_name $port}] \
  [lmap port [get_ports {in_valid in_ready in_addr[*] rd_valid rd_ready rd_addr[*]}] {get_full_name $port}]]
set east_order [edge_order [lmap port [get_ports {out_data[*]}] {get_full_name $port}] \
  [lmap port [get_ports {out_valid out_ready out_last out_error}] {get_full_name $port}]]
set west_share [spread_pins $west_order 0 $slots]
set east_share [spread_pins $east_order $die_width $slots]
puts [format "pins: west and east bands %d tracks, %.0f%% and %.0f%% taken" [llength $slots] $west_share $east_share]

set north_pins [get_ports {s_axi_* irq pll_locked ref_clk pll_rst pll_cfg* rst_n csr_clk_out}]
set south_pins [get_ports {scan_* test_mode}]
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
set pin_excludes {}
foreach side {top bottom} {
  lappend pin_excludes -exclude $side:0-[expr {$spine_left + 2}]
  lappend pin_excludes -exclude $side:[expr {$spine_right - 2}]-$die_width
}
lappend pin_excludes -exclude top:[expr {$pll_left - 2}]-[expr {$pll_right + 2}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance $edge_margin -min_distance 1 \
  -min_distance_in_tracks {*}$pin_excludes
