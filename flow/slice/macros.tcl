# Macro placement from the data flow
#
# The partitions stand in two columns with their pin fields on the spine's edges near the centre line: copy 0
# north-west R0, copy 1 south-west MX, copy 2 north-east MY, copy 3 south-east R180. The row-parity store is
# split between the spine's two ends, beyond the pin fields: at each end two beat SRAMs stand upright against
# the spine's edges with their pins facing inwards, and the column-parity SRAM that covers them stands between
# them, its pins facing the west one. The PLL sits on the centre line against the north strip.

# Origin at or above (x, y) that puts the master's signal pins on the routing tracks of their most used
# horizontal and vertical layers, for the orientation given
proc track_origin {master orient x y} {
  set counts [dict create]
  set centres [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set name [$layer getName]
        dict incr counts $name
        if {![dict exists $centres $name]} {
          dict set centres $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  foreach direction {HORIZONTAL VERTICAL} {
    set best ""
    dict for {name count} $counts {
      if {[[$::tech findLayer $name] getDirection] eq $direction && ($best eq "" || $count > [dict get $counts $best])} {
        set best $name
      }
    }
    if {$best eq ""} {
      continue
    }
    set grid [$::block findTrackGrid [$::tech findLayer $best]]
    lassign [dict get $centres $best] centre_x centre_y
    if {$direction eq "HORIZONTAL"} {
      lassign [$grid getGridPatternY 0] origin count step
      set local [expr {$orient in {MX R180} ? [$master getHeight] - $centre_y : $centre_y}]
      set y [snap_up $y [um $step] [um [expr {$origin - $local}]]]
    } else {
      lassign [$grid getGridPatternX 0] origin count step
      set local [expr {$orient in {MY R180} ? [$master getWidth] - $centre_x : $centre_x}]
      set x [snap_up $x [um $step] [um [expr {$origin - $local}]]]
    }
  }
  return [list $x $y]
}

proc place_on_track {inst x y orient} {
  lassign [track_origin [$inst getMaster] $orient $x $y] x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  return [list $x $y]
}

# Instances of a master in the order of the indices in their names
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set indices [lmap number [regexp -all -inline {\d+} [$inst getName]] {scan $number %d}]
      lappend found [list $indices $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

set banks [macros_of pbuf_bank]
set beats [macros_of fakeram_256x128]
set parities [macros_of fakeram7_64x256]
set plls [macros_of core_pll]
if {[llength $banks] != 4 || [llength $beats] != 4 || [llength $parities] != 2 || [llength $plls] != 1} {
  error "macros: found [llength $banks] partitions, [llength $beats] beat SRAMs, [llength $parities]\
    column-parity SRAMs and [llength $plls] PLLs, expected 4, 4, 2 and 1"
}
set pll [lindex $plls 0]

# Partitions. The south row sits on the strip, and the north row on the highest track position that keeps
# the channel within its width.
lassign [place_on_track [lindex $banks 1] 0 $strip MX] - south_y
place_on_track [lindex $banks 3] $east_x $south_y R180
set south_top [expr {$south_y + $bank_height}]
set track_step 0.048
lassign [track_origin [[lindex $banks 0] getMaster] R0 0 [expr {$south_top + $channel - $track_step}]] - north_y

# The partitions' pins lie on M4 and M6, and track_origin puts only the M4 ones on the die's tracks. The kit's
# tracks start 12 nm up on M4 and 16 nm up on M6, so an upright partition can have both on track, and the north
# row steps down by whole M4 pitches until its M6 pins are too. A partition flipped upside down keeps its M4
# pins on track but its M6 pins then lie 8 nm off any position that the die's M6 pitch allows; run slice G's
# router left 18,000 violations on M6, V6 and M7 at the partition edges from pins 8 and 48 nm off track. The
# south half of the die therefore gets M6 tracks of its own, on the south partitions' pins.
proc pin_centre_y {master orient layer_name} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          return [expr {$orient in {MX R180} ? [$master getHeight] - $centre : $centre}]
        }
      }
    }
  }
  error "macros: [$master getName] has no pin on $layer_name"
}
proc track_offset {layer_name y} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  lassign [$grid getGridPatternY 0] origin count step
  return [expr {(($y - $origin) % $step + $step) % $step}]
}
set bank_master [[lindex $banks 0] getMaster]
set north_m6 [pin_centre_y $bank_master R0 M6]
set north_track_y $north_y
set steps 0
while {[track_offset M6 [expr {[dbu $north_y] + $north_m6}]] != 0} {
  set north_y [expr {$north_y - $track_step}]
  if {[incr steps] > 4} {
    error "macros: no north partition position puts both M4 and M6 pins on track"
  }
}
place_on_track [lindex $banks 0] 0 $north_y R0
place_on_track [lindex $banks 2] $east_x $north_y MY
foreach inst $banks {
  set orient [$inst getOrient]
  set y [expr {[[$inst getBBox] yMin] + [pin_centre_y $bank_master $orient M6]}]
  puts [format "macros: %s %s, M4 pins %d nm and M6 pins %d nm off the die's tracks" [$inst getName] $orient \
    [track_offset M4 [expr {[[$inst getBBox] yMin] + [pin_centre_y $bank_master $orient M4]}]] [track_offset M6 $y]]
}

set north_top [expr {$north_y + $bank_height}]
set centre_y [expr {($south_top + $north_y) / 2}]
set channel_um [expr {$north_y - $south_top}]
set south_strip $south_y
set north_strip [expr {$die_height - $north_top}]

# Row-parity SRAMs: beats 0 and 1 with column parity 0 at the north end, beats 2 and 3 with column parity 1
# at the south end, mirrored about the channel so that both halves are equally far from the check stage
set halo [dict get $settings MACRO_HALO_UM]
set pll_halo [dict get $settings PLL_HALO_UM]
lassign [master_size fakeram_256x128] beat_width beat_height
lassign [master_size fakeram7_64x256] parity_width parity_height
lassign [master_size core_pll] pll_width pll_height

set north_beat_y [expr {$north_top - $halo - $beat_height}]
set south_beat_y [expr {2 * $centre_y - $north_beat_y - $beat_height}]
set beat_east_x [expr {$spine_right - $beat_width}]
place_on_track [lindex $beats 0] $spine_left $north_beat_y MY
place_on_track [lindex $beats 1] $beat_east_x $north_beat_y R0
place_on_track [lindex $beats 2] $spine_left $south_beat_y R180
place_on_track [lindex $beats 3] $beat_east_x $south_beat_y MX

# The PLL's pins leave through its south halo and the escape gap above the column-parity SRAM. Its place counts
# from the north partitions' top before their step down onto the M6 tracks: 48 nm lower, its halo ended just
# short of a row, whose tap cells then stood where the grid round the PLL has no rails.
set pll_y [expr {$north_track_y + $bank_height - $pll_halo - $pll_height}]
set north_parity_y [expr {$pll_y - $pll_halo - [dict get $settings PLL_ESCAPE_UM] - $parity_height}]
set south_parity_y [expr {2 * $centre_y - $north_parity_y - $parity_height}]
set parity_x [expr {$spine_centre - $parity_width / 2}]
place_on_track [lindex $parities 0] $parity_x $north_parity_y R0
place_on_track [lindex $parities 1] $parity_x $south_parity_y MX
place_on_track $pll [expr {$spine_centre - $pll_width / 2}] $pll_y R0

# M6 tracks: the die's own pattern above the channel's centre line, and below it one through the south
# partitions' M6 pins, at least a pitch short of the first track above
set m6 [$tech findLayer M6]
set m6_grid [$block findTrackGrid $m6]
set x_patterns {}
for {set index 0} {$index < [$m6_grid getNumGridPatternsX]} {incr index} {
  lappend x_patterns [$m6_grid getGridPatternX $index]
}
lassign [$m6_grid getGridPatternY 0] m6_origin m6_count m6_step
set south_pin_y [expr {[[[lindex $banks 1] getBBox] yMin] + [pin_centre_y $bank_master MX M6]}]
set south_origin [expr {$south_pin_y % $m6_step}]
set boundary [dbu [expr {($south_top + $north_y) / 2}]]
set north_first [expr {$m6_origin + int(ceil(double($boundary - $m6_origin) / $m6_step)) * $m6_step}]
set south_count [expr {($north_first - $m6_step - $south_origin) / $m6_step}]
set north_count [expr {$m6_count - ($north_first - $m6_origin) / $m6_step}]
odb::dbTrackGrid_destroy $m6_grid
set m6_grid [odb::dbTrackGrid_create $block $m6]
foreach pattern $x_patterns {
  $m6_grid addGridPatternX {*}$pattern
}
$m6_grid addGridPatternY $south_origin $south_count $m6_step
$m6_grid addGridPatternY $north_first $north_count $m6_step
puts [format "macros: M6 tracks from %.3f um every %.3f um up to %.3f um, then from %.3f um" [um $south_origin] \
  [um $m6_step] [um [expr {$south_origin + ($south_count - 1) * $m6_step}]] [um $north_first]]

# Halos: the SRAMs' and partitions' keep the spine's cells off their pin edges, the PLL's is its 4 um keep-out
foreach inst [concat $banks $beats $parities] {
  odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
}
odb::dbBox_create $pll [dbu $pll_halo] [dbu $pll_halo] [dbu $pll_halo] [dbu $pll_halo]
set pll_box [$pll getBBox]
set pll_left [expr {[um [$pll_box xMin]] - $pll_halo}]
set pll_bottom [expr {[um [$pll_box yMin]] - $pll_halo}]
set pll_right [expr {[um [$pll_box xMax]] + $pll_halo}]
set pll_top [expr {[um [$pll_box yMax]] + $pll_halo}]
create_blockage -region [list $pll_left $pll_bottom $pll_right $pll_top]

# No signal routing over the PLL or its north, east and west halo below M8. The south halo stays open: it is
# the band in which the PLL's own nets reach its pins.
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [dbu $pll_left] [$pll_box yMin] [dbu $pll_right] [dbu $pll_top]
}

# Read-modify-write distance of each column-parity SRAM to the beat SRAMs it covers
proc pin_centre {inst bus} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match "$bus\\\[*" [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [list [um [expr {$x / $count}]] [um [expr {$y / $count}]]]
}
foreach index {0 1} {
  set parity [lindex $parities $index]
  lassign [pin_centre $parity wd_in] parity_x parity_y
  foreach beat [lrange $beats [expr {2 * $index}] [expr {2 * $index + 1}]] {
    lassign [pin_centre $beat rd_out] beat_x beat_y
    puts [format "macros: %s rd_out to %s wd_in, %.1f um between field centres" [$beat getName] \
      [$parity getName] [expr {abs($beat_x - $parity_x) + abs($beat_y - $parity_y)}]]
  }
}
