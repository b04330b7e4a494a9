# Trimming of the tree builder's delay chains
#
# The tree builder balances the registers that a clock gate's input net drives directly against the gated
# subtrees with a chain of delay buffers. It sizes the chain for its own estimate, and on the partition the
# chain came out long: those registers were clocked about 50 ps after the rest at the slow corner and 30 ps
# at the fast one, which put the command registers at the ports outside the port skew and made hold repair
# pad every command input. Each chain loses buffers until its registers' mean arrival is nearest the mean
# of all other registers.

# The database keeps some instance names with escaped brackets and some without
proc sta_pin {inst mterm_name} {
  set name [$inst getName]
  set pin [get_pins -quiet $name/$mterm_name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/$mterm_name]
  }
  if {$pin eq ""} {
    error "sta_pin: no pin $name/$mterm_name"
  }
  return $pin
}

proc clock_pin_arrival {term} {
  set pin [sta_pin [$term getInst] [[$term getMTerm] getName]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [expr {($late + $early) / 2.0}]
}

proc is_delay_buffer {inst} {
  return [string match delaybuf_* [$inst getName]]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

# Clock pins of registers and SRAMs below a net, through buffers, inverters and clock gates
proc sink_pins_below {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV|HB|ICG)} $master]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } else {
        lappend sinks $term
      }
    }
  }
  return $sinks
}

proc mean_arrival {terms} {
  set total 0.0
  foreach term $terms {
    set total [expr {$total + [clock_pin_arrival $term]}]
  }
  return [expr {$total / [llength $terms]}]
}

proc trim_delay_chains {clock_net_names} {
  set block [ord::get_db_block]

  # Every register and SRAM clock pin of the tree
  set all_sinks {}
  foreach name $clock_net_names {
    lappend all_sinks {*}[sink_pins_below [$block findNet $name]]
  }

  # Chain heads: delay buffers not driven by another delay buffer
  set heads {}
  foreach inst [$block getInsts] {
    if {![is_delay_buffer $inst]} {
      continue
    }
    set driver ""
    foreach term [[[$inst findITerm A] getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![is_delay_buffer $driver]} {
      lappend heads $inst
    }
  }

  foreach head $heads {
    set chain [list $head]
    while {1} {
      set loads {}
      foreach term [[output_net [lindex $chain end]] getITerms] {
        if {[$term isInputSignal]} {
          lappend loads [$term getInst]
        }
      }
      if {[llength $loads] == 1 && [is_delay_buffer [lindex $loads 0]]} {
        lappend chain [lindex $loads 0]
      } else {
        break
      }
    }
    set sinks [sink_pins_below [output_net [lindex $chain end]]]
    set others {}
    foreach term $all_sinks {
      if {$term ni $sinks} {
        lappend others $term
      }
    }
    if {[llength $sinks] == 0 || [llength $others] == 0} {
      continue
    }
    set excess [expr {[mean_arrival $sinks] - [mean_arrival $others]}]
    set first [sta_pin $head A]
    set last [sta_pin [lindex $chain end] Y]
    set step [expr {([get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]) / [llength $chain]}]
    set count [expr {min([llength $chain], max(0, int(round($excess / $step))))}]
    puts [format "trim_delay_chains: %s, %d buffers, %d sinks %.1f ps late, removing %d" \
      [$head getName] [llength $chain] [llength $sinks] $excess $count]
    if {$count > 0} {
      set names {}
      foreach inst [lrange $chain end-[expr {$count - 1}] end] {
        lappend names [$inst getName]
      }
      remove_buffers {*}$names
    }
  }
}
