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
