# Utilization and outline of one level, and at the slice the channels between facing partitions.
# openroad -exit -no_init -threads 1 checks/layout/utilization.tcl with CHECK_LEVEL and CHECK_ODB set.

set level $::env(CHECK_LEVEL)
set odb_file $::env(CHECK_ODB)

# Targets. The outline snaps to the row height and the site width, so its ratio is held to 2%. The partition's
# utilization may stray one point from 53%: its outline is frozen at RTL freeze while every clock tree and
# repair run moves its cell area, and one point is about 240 um2, or 7% of the cells.
if {$level eq "pbuf_bank"} {
  set aspect_target 1.40
  set utilization_target 53.0
  set utilization_tolerance 1.0
} elseif {$level eq "pbuf_slice"} {
  set aspect_target 1.10
  set channel_limit_um 12.0
} else {
  puts "FAIL utilization: unknown level $level"
  exit 1
}
set aspect_tolerance [expr {0.02 * $aspect_target}]

if {![file readable $odb_file]} {
  puts "FAIL utilization $level: cannot read $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_area {box} {
  return [expr {[um [$box dx]] * [um [$box dy]]}]
}

set failures {}
set figures {}

# Outline
set die [$block getDieArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
set outline [format "outline %.3f x %.3f um, %.3f:1 tall (target %.2f +- %.3f)" \
  [um [$die dx]] [um [$die dy]] $aspect $aspect_target $aspect_tolerance]
puts "utilization $level: $outline"
lappend figures [format "outline %.3f:1" $aspect]
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
  lappend failures outline
}

# Cells and macros over the core. Cells are the logic cells (CORE, CORE TIEHIGH and CORE TIELOW), as in the
# plan's estimate; taps and end caps are given apart, fill and decap are left out.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set partition_area 0.0
set cells 0
set unplaced 0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master getName] eq "pbuf_bank"} {
    lappend partitions $inst
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set tap_area [expr {$tap_area + $area}]
  }
}
if {$unplaced > 0} {
  puts "FAIL utilization $level: $unplaced instances not placed"
  exit 1
}
if {$cells == 0} {
  puts "FAIL utilization $level: no standard cells in $odb_file"
  exit 1
}
set core_area [box_area [$block getCoreArea]]
set utilization [expr {100.0 * ($cell_area + $macro_area + $partition_area) / $core_area}]
set with_taps [expr {100.0 * ($cell_area + $tap_area + $macro_area + $partition_area) / $core_area}]
puts [format "utilization %s: %.2f%% of the %.0f um2 core (%d cells %.0f um2, macros %.0f um2, partitions %.0f um2);\
  with taps %.2f%%" $level $utilization $core_area $cells $cell_area $macro_area $partition_area $with_taps]
lappend figures [format "utilization %.1f%%" $utilization]
if {$level eq "pbuf_bank" && abs($utilization - $utilization_target) > $utilization_tolerance} {
  lappend failures [format "utilization %.1f%% against %.0f +- %.0f" $utilization $utilization_target $utilization_tolerance]
}

# At the slice, the top's own cells over its rows too; this figure has no target
if {$level eq "pbuf_slice"} {
  set row_area 0.0
  foreach row [$block getRows] {
    set row_area [expr {$row_area + [box_area [$row getBBox]]}]
  }
  puts [format "utilization %s: top cells fill %.2f%% of the %.0f um2 of rows" \
    $level [expr {100.0 * $cell_area / $row_area}] $row_area]
}

# Channels. Two partitions face each other when their outlines overlap along one axis. The gap between them is a
# channel when no macro lies in it and rows cover at most half of it. The spine is the gap that rows fill; a
# channel may hold the short rows of a port field at its end.
proc gap_between {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  set x_low [expr {max([$box_a xMin], [$box_b xMin])}]
  set x_high [expr {min([$box_a xMax], [$box_b xMax])}]
  set y_low [expr {max([$box_a yMin], [$box_b yMin])}]
  set y_high [expr {min([$box_a yMax], [$box_b yMax])}]
  if {$x_high > $x_low} {
    return [list [expr {$y_low - $y_high}] $x_low $y_high $x_high $y_low]
  }
  if {$y_high > $y_low} {
    return [list [expr {$x_low - $x_high}] $x_high $y_low $x_low $y_high]
  }
  return {}
}

proc overlaps {box x_low y_low x_high y_high} {
  return [expr {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low}]
}

if {$level eq "pbuf_slice"} {
  if {[llength $partitions] < 2} {
    puts "FAIL utilization $level: [llength $partitions] partitions in $odb_file"
    exit 1
  }
  set channels 0
  set widest 0.0
  for {set i 0} {$i < [llength $partitions]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $partitions]} {incr j} {
      set a [lindex $partitions $i]
      set b [lindex $partitions $j]
      set gap [gap_between $a $b]
      if {$gap eq ""} {
        continue
      }
      set width [um [lindex $gap 0]]
      set gap [lrange $gap 1 end]
      set pair "[$a getName]-[$b getName]"
      set between {}
      foreach inst [$block getInsts] {
        if {$inst ne $a && $inst ne $b && [[$inst getMaster] isBlock] && [overlaps [$inst getBBox] {*}$gap]} {
          lappend between [$inst getName]
        }
      }
      set rows 0
      set row_cover 0.0
      lassign $gap gap_left gap_bottom gap_right gap_top
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {[overlaps $box {*}$gap]} {
          incr rows
          set row_cover [expr {$row_cover + double(min([$box xMax], $gap_right) - max([$box xMin], $gap_left)) \
            * (min([$box yMax], $gap_top) - max([$box yMin], $gap_bottom))}]
        }
      }
      set gap_area [expr {double($gap_right - $gap_left) * ($gap_top - $gap_bottom)}]
      if {$row_cover <= 0.5 * $gap_area} {
        set rows 0
      }
      if {[llength $between] || $rows} {
        puts [format "utilization %s: %s gap %.3f um holds %d macros and %d rows, no channel" \
          $level $pair $width [llength $between] $rows]
        continue
      }
      incr channels
      set widest [expr {max($widest, $width)}]
      puts [format "utilization %s: channel %s %.3f um (at most %.0f)" $level $pair $width $channel_limit_um]
      if {$width > $channel_limit_um} {
        lappend failures [format "channel %s %.3f um" $pair $width]
      }
    }
  }
  if {$channels == 0} {
    lappend failures "no channel between facing partitions"
  }
  lappend figures [format "%d channels, widest %.3f um" $channels $widest]
}

if {[llength $failures]} {
  puts "FAIL utilization $level: [join $figures {, }]; failed: [join $failures {, }]"
  exit 1
}
puts "PASS utilization $level: [join $figures {, }]"
