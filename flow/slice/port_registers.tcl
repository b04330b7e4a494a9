# Port registers of the strip bands, fixed beside the spine's corners while the rest is placed

proc port_registers {bterm} {
  set net [$bterm getNet]
  set found {}
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential]} {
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
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Spine rows and the macros at its two ends
set spine_left [$die xMax]
set spine_right [$die xMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_left [expr {min($spine_left, [$box xMin])}]
  set spine_right [expr {max($spine_right, [$box xMax])}]
}
set north_limit [$die yMax]
set south_limit [$die yMin]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "pbuf_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $centre_y} {
    set north_limit [expr {min($north_limit, [$box yMin])}]
  } else {
    set south_limit [expr {max($south_limit, [$box yMax])}]
  }
}
set corner_gap [expr {round(3.0 * $dbu)}]

# A west or east port in the north or south strip reaches the spine at its corner, about 200 um from the centre
# where the placer would put the register among the logic it feeds. Beside the corner, the port net takes only the
# strip, and the register's other side, which has a whole cycle, runs to the centre. In a study on run slice I's
# netlist this took the west inputs from -40.3 to +60.1 ps of setup slack at placement. Each corner's registers
# form a block of columns from the spine edge and the macros' edge.
set fixed {}
set placed [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    continue
  }
  set west [expr {$x < [$die xMin] + $dbu}]
  set east [expr {$x > [$die xMax] - $dbu}]
  if {!$west && !$east} {
    continue
  }
  if {$y > $north_limit} {
    set band north
  } elseif {$y < $south_limit} {
    set band south
  } else {
    continue
  }
  set spine_corner "$band [expr {$west ? "west" : "east"}]"
  foreach inst [port_registers $bterm] {
    if {[lsearch -exact $fixed $inst] >= 0} {
      continue
    }
    set count [expr {[dict exists $placed $spine_corner] ? [dict get $placed $spine_corner] : 0}]
    dict set placed $spine_corner [expr {$count + 1}]
    set column [expr {$count / 24}]
    set slot [expr {$count % 24}]
    set column_x [expr {round($column * 2.0 * $dbu)}]
    set row_y [expr {round($slot * 0.27 * $dbu)}]
    set inst_x [expr {$west ? $spine_left + $corner_gap + $column_x : $spine_right - $corner_gap - $column_x}]
    set inst_y [expr {$band eq "north" ? $north_limit - $corner_gap - $row_y : $south_limit + $corner_gap + $row_y}]
    $inst setLocation $inst_x $inst_y
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
}
dict for {spine_corner count} $placed {
  puts "port_registers: $count cells fixed at the $spine_corner corner"
}
