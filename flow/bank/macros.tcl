# Macro placement from the data flow
#
# The beat SRAMs stand in two pairs along the north edge, each pair with its pin edges facing across a
# shared channel. Each column-parity SRAM sits below the mouth of its pair's channel, its pin edge on
# the channel's centre line, so that the read-modify-write runs from the beat pins down the channel into
# the column-parity pins. Pair 0 (beats 0 and 1) is against the west edge, pair 1 against the east edge.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set channel [dict get $settings BEAT_CHANNEL_UM]
set halo [dict get $settings MACRO_HALO_UM]

# Instances of a master in the order of the indices in their paths
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set indices [lmap number [regexp -all -inline {\d+} [$inst getName]] {scan $number %d}]
      lappend found [list $indices $inst]
    }
  }
  set ordered {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Manhattan distance between the centres of two pin fields, by bus name
proc pin_centre {inst bus} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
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
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

proc pin_distance {from from_bus to to_bus} {
  lassign [pin_centre $from $from_bus] x1 y1
  lassign [pin_centre $to $to_bus] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Snap down to a pitch, so that macro pins on M4 land on tracks
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

set beats [macros_of fakeram_256x128]
set parities [macros_of fakeram7_64x256]
if {[llength $beats] != 4 || [llength $parities] != 2} {
  error "macros: found [llength $beats] beat and [llength $parities] column-parity SRAMs, expected 4 and 2"
}
lassign [master_size [lindex $beats 0]] beat_width beat_height
lassign [master_size [lindex $parities 0]] parity_width parity_height

# Beat SRAM pairs
set site 0.054
set m4_pitch 0.048
set beat_y [snap [expr {$core_top - $beat_height}] $m4_pitch]
set beat_x(0) $core_left
set beat_x(1) [snap [expr {$beat_x(0) + $beat_width + $channel}] $site]
set beat_x(3) [snap [expr {$core_right - $beat_width}] $site]
set beat_x(2) [snap [expr {$beat_x(3) - $channel - $beat_width}] $site]
set beat_orient {MY R0 MY R0}
foreach index {0 1 2 3} {
  set inst [lindex $beats $index]
  place_macro -macro_name [$inst getName] -location [list $beat_x($index) $beat_y] \
    -orientation [lindex $beat_orient $index]
}

# Column-parity SRAMs at the channel mouths: pins facing west for pair 0 and east for pair 1
set parity_y [snap [expr {$beat_y - 2 * $halo - $parity_height}] $m4_pitch]
set mouth(0) [expr {$beat_x(0) + $beat_width + $channel / 2.0}]
set mouth(1) [expr {$beat_x(2) + $beat_width + $channel / 2.0}]
set parity_x(0) [snap $mouth(0) $site]
set parity_x(1) [snap [expr {$mouth(1) - $parity_width}] $site]
if {$parity_x(1) - ($parity_x(0) + $parity_width) < 2 * $halo} {
  error "macros: column-parity SRAMs overlap their halos; widen the beat channels or narrow the pairs"
}
place_macro -macro_name [[lindex $parities 0] getName] -location [list $parity_x(0) $parity_y] -orientation R0
place_macro -macro_name [[lindex $parities 1] getName] -location [list $parity_x(1) $parity_y] -orientation MY

# Halos on every macro; the rows are cut with the same width when the taps go in
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat $beats $parities] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# The column between the two pairs holds only the SRAMs' backs. The global placer keeps logic out of it,
# while repair buffers may still go there.
set gap_left [expr {$beat_x(1) + $beat_width + $halo}]
set gap_right [expr {$beat_x(2) - $halo}]
create_blockage -soft -region [list $gap_left $beat_y $gap_right $core_top]

# Distance from each column-parity SRAM's write-data pins to the read-data pins of its two beat SRAMs
foreach index {0 1} {
  set parity [lindex $parities $index]
  foreach beat [lrange $beats [expr {2 * $index}] [expr {2 * $index + 1}]] {
    set distance [pin_distance $beat rd_out $parity wd_in]
    puts [format "macros: %s rd_out to %s wd_in, %.1f um between field centres" \
      [$beat getName] [$parity getName] $distance]
  }
}
