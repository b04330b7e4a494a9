# Placement regions of the slice, read from the placed partitions
#
# The spine is the top's region between the partition columns. The bands are the north and south strips and the
# channel, which run the width of the die past the partitions. Each band has a port field at its west and east
# ends, beside the ports, with rows that hold the port registers.

proc slice_regions {block} {
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pbuf_bank"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] != 4} {
    error "regions: [llength $boxes] partitions placed, expected 4"
  }

  # Partition rows: the south pair and the north pair share their y spans
  set spans [lsort -unique -integer -index 0 [lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]
  if {[llength $spans] != 2} {
    error "regions: partitions in [llength $spans] rows, expected 2"
  }
  lassign $spans south north
  set bands [list [list [$die yMin] [lindex $south 0]] [list [lindex $south 1] [lindex $north 0]] \
    [list [lindex $north 1] [$die yMax]]]

  # The spine's rows are those beside the partitions
  set spine_left [$die xMax]
  set spine_right [$die xMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach span $spans {
      if {[$box yMin] >= [lindex $span 0] && [$box yMax] <= [lindex $span 1]} {
        set spine_left [expr {min($spine_left, [$box xMin])}]
        set spine_right [expr {max($spine_right, [$box xMax])}]
      }
    }
  }
  if {$spine_left >= $spine_right} {
    error "regions: no spine rows beside the partitions"
  }
  return [dict create spine_left $spine_left spine_right $spine_right bands $bands partition_spans $spans]
}

# M6 over the partitions
#
# The partition abstract obstructs M1 to M5 only, and the slice draws its M6 obstructions itself. The global
# router takes a block's whole area as closed one layer above the highest layer that its abstract obstructs, so
# with M6 in the abstract it counted no M7 over the partitions, and every net between two bands went round through
# the spine. Drawn in the slice, M6 stays closed over each partition except on its signal pins, and M7 is open. The
# obstructions stand from the power grid to the end of routing and are taken out before a database is written for
# signoff, whose routing check would count the grid's M6 vias onto the partitions' supply pins against them.
proc close_partition_m6 {block} {
  set m6 [[ord::get_db_tech] findLayer M6]
  foreach box [[[ord::get_db] findMaster pbuf_bank] getObstructions] {
    if {[$box getTechLayer] eq $m6} {
      error "regions: the partition abstract obstructs M6, so the global router would close M7 over it"
    }
  }

  # A pin's cut-out reaches one M6 spacing past the pin on either side, so that a wire on the pin keeps its spacing
  # to the obstructions, and two M6 pitches past its inner end, where the router's wires ran about 50 nm past the
  # pin into the obstruction (study N1: 121 of its 286 violations at the pin edges). The partition's own M6 keeps at
  # least a spacing from its pins. Past a pin's inner end we take its track to hold only the partition's wire to that
  # pin, which signoff's DRC of the merged layout checks.
  set spacing [$m6 getSpacing]
  set overrun [expr {2 * [$m6 getPitch]}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pbuf_bank"} {
      continue
    }
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        if {[[[lindex [$mpin getGeometry] 0] getTechLayer] getName] eq "M6"} {
          set pin [$iterm getBBox]
          set left [$pin xMin]
          set right [$pin xMax]
          if {$right >= [$box xMax]} {
            set left [expr {$left - $overrun}]
          } else {
            set right [expr {$right + $overrun}]
          }
          lappend pins [list $left [expr {[$pin yMin] - $spacing}] $right [expr {[$pin yMax] + $spacing}]]
        }
      }
    }

    # Whole-width strips between the pins' cut-outs, and in a cut-out's rows the partition beside the pin
    set y [$box yMin]
    foreach pin [lsort -integer -index 1 $pins] {
      lassign $pin x0 y0 x1 y1
      if {$y0 > $y} {
        odb::dbObstruction_create $block $m6 [$box xMin] $y [$box xMax] $y0
        incr count
      }
      if {$x0 > [$box xMin]} {
        odb::dbObstruction_create $block $m6 [$box xMin] $y0 $x0 $y1
        incr count
      }
      if {$x1 < [$box xMax]} {
        odb::dbObstruction_create $block $m6 $x1 $y0 [$box xMax] $y1
        incr count
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < [$box yMax]} {
      odb::dbObstruction_create $block $m6 [$box xMin] $y [$box xMax] [$box yMax]
      incr count
    }
  }
  return $count
}

proc open_partition_m6 {block} {
  set m6 [[ord::get_db_tech] findLayer M6]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pbuf_bank"} {
      lappend boxes [$inst getBBox]
    }
  }
  set count 0
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape getTechLayer] ne $m6} {
      continue
    }
    foreach box $boxes {
      if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && [$shape yMin] >= [$box yMin] &&
          [$shape yMax] <= [$box yMax]} {
        odb::dbObstruction_destroy $obstruction
        incr count
        break
      }
    }
  }
  return $count
}
