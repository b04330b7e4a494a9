# Clock-tree edits of the ECO stage. The clock-tree stage keeps its own copies of these procedures, with which its
# databases were built.

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
}

# A buffer ahead of the load pins, at (x, y) in um, driving them on a new net. It is built in the database,
# because the timer's pin names lose the escapes of bus bits in the database's names.
proc buffer_loads {name master loads x y} {
  set block [ord::get_db_block]
  set input_net [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output_net
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Takes out a buffer that buffer_loads made, its loads going back to its input net
proc remove_buffer {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  set loads [loads_of $output_net]
  odb::dbInst_destroy $buffer
  foreach load $loads {
    $load disconnect
    $load connect $input_net
  }
  odb::dbNet_destroy $output_net
}

# Registers that a clock net reaches through buffers alone
proc free_register_pins {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        # The tree builder's dummy loads are buffers with no output net
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Delay buffers of a group's line, from its input back towards the tree
proc line_ahead {input} {
  set line {}
  set net [$input getNet]
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match clock_delay_group_* [$driver getName]]} {
      return $line
    }
    lappend line $driver
    set net [[$driver findITerm A] getNet]
  }
}

# Splits a leaf net by location into two halves, the driving buffer keeping the first and a copy of it on the
# same input net taking the second, so that the registers keep their depth in the tree
proc split_leaf {net name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  set loads [loads_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $loads] < 2} {
    return ""
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach load $loads {
    set box [[$load getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $load]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $keyed]
  set half [expr {[llength $sorted] / 2}]
  set first [lrange $sorted 0 [expr {$half - 1}]]
  set second [lrange $sorted $half end]
  # Each buffer stands at the register nearest its half's centroid. At the centroid itself, build 14's copy on a CSR
  # leaf whose registers lay on both sides of the PLL was legalised to the PLL halo's edge, and its route crossed
  # the PLL.
  set centre {}
  foreach part [list $first $second] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 0}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 1}]] / [llength $part]}]
    set nearest [lindex [lsort -integer -index 0 [lmap item $part {
      list [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}] [lindex $item 0] [lindex $item 1]
    }]] 0]
    lappend centre [lindex $nearest 1] [lindex $nearest 2]
  }
  $driver setLocation [lindex $centre 0] [lindex $centre 1]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_out]
  $copy_net setSigType CLOCK
  foreach item $second {
    set load [lindex $item 2]
    $load disconnect
    $load connect $copy_net
  }
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  $copy setLocation [lindex $centre 2] [lindex $centre 3]
  $copy setPlacementStatus PLACED
  return $copy
}
