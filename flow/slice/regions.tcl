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
