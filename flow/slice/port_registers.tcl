# Port registers of the west and east ports, fixed in the port fields beside their pins while the rest is placed

proc port_registers {bterm side} {
  set net [$bterm getNet]
  set found {}
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential]} {
        lappend found [$iterm getInst]
      }
    }
    # An east input without a register, out_ready, forms the egress handshake in its first gates. They stay at the
    # pin, because their other inputs, the flags and the select, are placed by their loads in the spine and would
    # otherwise pull the gates away from the pin (build 12's first placement: 129 ps of pin wire into out_ready's
    # first buffer, -197 ps into the select copies).
    if {[llength $found] == 0 && $side eq "east"} {
      foreach iterm [$net getITerms] {
        lappend found [$iterm getInst]
      }
    }
    return $found
  }
  # An output comes from a register, or from a select whose own logic and registers feed only it. The cone is
  # followed three cells deep, and a register whose output fans out further, such as a shared select, stays free.
  set frontier [list $net]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach cone_net $frontier {
      foreach iterm [$cone_net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[lsearch -exact $found $driver] >= 0} {
          continue
        }
        set fanout [expr {[llength [$cone_net getITerms]] - 1}]
        if {[[$driver getMaster] isSequential]} {
          if {$depth == 0 || $fanout <= 2} {
            lappend found $driver
          }
          continue
        }
        if {$depth > 0 && $fanout > 1} {
          continue
        }
        lappend found $driver
        foreach input [$driver getITerms] {
          if {![$input isOutputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
source flow/slice/regions.tcl
set regions [slice_regions $block]

# Each band's ports, south to north, with the cells that go beside them
set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    continue
  }
  if {$x < [$die xMin] + $dbu} {
    set side west
  } elseif {$x > [$die xMax] - $dbu} {
    set side east
  } else {
    continue
  }
  set band 0
  foreach span [dict get $regions bands] {
    if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
      dict lappend ports [list $side $band] [list $y $bterm]
    }
    incr band
  }
}

# The cells of a field go into its rows in the order of their pins, each row taking an equal share of their
# width, spread evenly from the die edge and stepping over the tap cells. A port's register then sits within a
# few microns of its pin, and the path from the register to the spine, about 130 um along the band, has a whole
# cycle.
set tap_boxes [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend tap_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set fixed {}
set site [expr {round(0.054 * $dbu)}]
dict for {key entries} $ports {
  lassign $key side band
  lassign [lindex [dict get $regions bands] $band] low high
  set field [expr {round([dict get $settings [string toupper $side]_FIELD_UM] * $dbu)}]
  set cells {}
  foreach entry [lsort -integer -index 0 $entries] {
    foreach inst [port_registers [lindex $entry 1] $side] {
      if {[lsearch -exact $fixed $inst] < 0} {
        lappend cells $inst
        lappend fixed $inst
      }
    }
  }

  # Rows of the field, and the fixed cells already in them as distances from the die edge
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $low || [$box yMax] > $high} {
      continue
    }
    if {($side eq "west" && [$box xMin] != [$die xMin]) || ($side eq "east" && [$box xMax] != [$die xMax])} {
      continue
    }
    set field [$box dx]
    set taken {}
    set row_boxes [expr {[dict exists $tap_boxes [$box yMin]] ? [dict get $tap_boxes [$box yMin]] : {}}]
    foreach placed_box $row_boxes {
      lassign $placed_box left right
      if {$side eq "west" && $left < [$die xMin] + $field} {
        lappend taken [list [expr {$left - [$die xMin]}] [expr {$right - [$die xMin]}]]
      } elseif {$side eq "east" && $right > [$die xMax] - $field} {
        lappend taken [list [expr {[$die xMax] - $right}] [expr {[$die xMax] - $left}]]
      }
    }
    lappend rows [list [$box yMin] $row [lsort -integer -index 0 $taken]]
  }
  set rows [lsort -integer -index 0 $rows]
  if {[llength $rows] == 0} {
    error "port_registers: no rows in the $side field of band $band"
  }

  set total 0
  foreach inst $cells {
    incr total [[$inst getMaster] getWidth]
  }
  set share [expr {double($total) / [llength $rows]}]
  set fill [expr {100.0 * $share / $field}]
  if {$fill > 75.0} {
    error [format "port_registers: the %s field of band %d would be %.0f%% full" $side $band $fill]
  }
  set index 0
  set placed_width 0
  foreach item $rows {
    lassign $item row_y row taken
    set row_cells {}
    set row_width 0
    set row_number [expr {[lsearch -exact $rows $item] + 1}]
    while {$index < [llength $cells] && ($placed_width + $row_width < $share * $row_number || $row_number == [llength $rows])} {
      set inst [lindex $cells $index]
      lappend row_cells $inst
      incr row_width [[$inst getMaster] getWidth]
      incr index
    }
    incr placed_width $row_width
    set gap [expr {max(0, ($field - 2 * $site - $row_width) / ([llength $row_cells] + 1))}]
    set distance [expr {$site + $gap}]
    foreach inst $row_cells {
      set width [[$inst getMaster] getWidth]
      foreach interval $taken {
        lassign $interval start end
        if {$distance < $end && $distance + $width > $start} {
          set distance $end
        }
      }
      set distance [expr {(($distance + $site - 1) / $site) * $site}]
      set inst_x [expr {$side eq "west" ? [$die xMin] + $distance : [$die xMax] - $distance - $width}]
      $inst setOrient [$row getOrient]
      $inst setLocation $inst_x $row_y
      $inst setPlacementStatus FIRM
      set distance [expr {$distance + $width + $gap}]
    }
  }
  puts [format "port_registers: %d cells fixed in the %s field of band %d, %d rows at %.0f%%" \
    [llength $cells] $side $band [llength $rows] $fill]
}
