# Pin placement by interface and edge
#
# West (ingress, read requests) and east (egress) pins can reach the die edge past the partitions only in the
# north and south strips and the channel. They go in bus order, whole 32-bit groups to a band, with the handshakes
# and addresses in the middle of the channel, each band taking its share of the bus over its M4 and M6 tracks. North (AXI4-Lite, status, clocking) and south (test) pins sit on M5 and M7 over the spine,
# clear of the PLL's routing keep-out, ordered by the pin placer.

set edge_margin 0.5
set west_bands [list [list $edge_margin [expr {$south_y - $edge_margin}]] \
  [list [expr {$south_top + $edge_margin}] [expr {$north_y - $edge_margin}]] \
  [list [expr {$north_top + $edge_margin}] [expr {$die_height - $edge_margin}]]]

# Track positions on M4 and M6 inside a band, south to north
proc band_slots {band} {
  lassign $band low high
  set slots {}
  foreach layer {M4 M6} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    foreach y [$grid getGridY] {
      if {[um $y] >= $low && [um $y] <= $high} {
        lappend slots [list [um $y] $layer]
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

# Ports come in units that stay in one band: each 32-bit data group, whose output select is one flop, and the
# control ports. Units fill the bands south to north, each band up to its share of the tracks, or up to the
# number of units given for it, and each band's ports are spread evenly over its tracks.
proc spread_pins {units x bands {counts {}}} {
  set band_slots [lmap band $bands {band_slots $band}]
  set total_slots [llength [concat {*}$band_slots]]
  set total_ports [llength [concat {*}$units]]
  set band_ports [lrepeat [llength $bands] {}]
  set index 0
  set taken 0
  foreach unit $units {
    set target [expr {double($total_ports) * [llength [lindex $band_slots $index]] / $total_slots}]
    set count [llength [lindex $band_ports $index]]
    if {[llength $counts]} {
      if {$index < [llength $bands] - 1 && $taken == [lindex $counts $index]} {
        incr index
        set taken 0
      }
    } elseif {$index < [llength $bands] - 1 && $count > 0 && $count + [llength $unit] / 2.0 > $target} {
      incr index
    }
    incr taken
    lset band_ports $index [concat [lindex $band_ports $index] $unit]
  }
  set worst 0.0
  foreach ports $band_ports slots $band_slots {
    if {[llength $ports] == 0} {
      continue
    }
    set step [expr {double([llength $slots]) / [llength $ports]}]
    if {$step < 1.0} {
      error "pins: [llength $ports] pins for [llength $slots] tracks"
    }
    set worst [expr {max($worst, 100.0 / $step)}]
    set index 0
    foreach port $ports {
      lassign [lindex $slots [expr {int($index * $step)}]] y layer
      set size [expr {$layer eq "M4" ? {0.072 0.024} : {0.072 0.032}}]
      place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
      centre_pin $port $y
      incr index
    }
  }
  return [list $total_slots $worst]
}

# Data groups first and last, control in the middle
proc edge_units {data control {width 32}} {
  set data [lsort -dictionary $data]
  set units {}
  for {set first 0} {$first < [llength $data]} {incr first $width} {
    lappend units [lrange $data $first [expr {$first + $width - 1}]]
  }
  set half [expr {[llength $units] / 2}]
  return [concat [lrange $units 0 [expr {$half - 1}]] [list [lsort -dictionary $control]] [lrange $units $half end]]
}

set west_units [edge_units [lmap port [get_ports {in_data[*]}] {get_full_name $port}] \
  [lmap port [get_ports {in_valid in_ready in_addr[*] rd_valid rd_ready rd_addr[*]}] {get_full_name $port}] 16]
set east_units [edge_units [lmap port [get_ports {out_data[*]}] {get_full_name $port}] \
  [lmap port [get_ports {out_valid out_ready out_last out_error}] {get_full_name $port}]]
# The west inputs have no select, so they go in 16-bit units, 144 bits to each strip and 224 with the controls to
# the channel. The global router overflowed the west field next to its pins with 160 in the south strip (studies
# L4 and L5) and with 276 in the channel, and not with 128 in a strip or 244 in the channel.
lassign [spread_pins $west_units 0 $west_bands {9 15}] tracks west_share
lassign [spread_pins $east_units $die_width $west_bands] tracks east_share
puts [format "pins: west and east bands %d tracks, at most %.0f%% and %.0f%% taken in a band" $tracks $west_share \
  $east_share]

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
