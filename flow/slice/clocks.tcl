# Clock arrivals of the slice once the tree is built: the top's registers, the partitions' registers and the
# CSR domain, measured as the port budgets measure them (midway between early and late). With several corners
# loaded, the timer gives a generated clock another corner's latency, so these are read in a session of one corner.

# Insertion delay of the partition at a corner in ps, the mean of the earliest and latest register in its Liberty
# view (min and max clock tree path of the clock pin). A view written with ideal clocks has none, which counts
# as 0.
proc partition_insertion_ps {corner} {
  set path $::bank_views/pbuf_bank_$corner.lib
  set handle [open $path r]
  set text [read $handle]
  close $handle
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
    set scale 1000.0
  }
  # The first quantifier sets a Tcl expression's greed, so every one here is lazy
  set values {}
  foreach {- kind body} [regexp -all -inline {timing_type\s*?:\s*?(min|max)_clock_tree_path;(.*?)cell_fall} $text] {
    if {![regexp {cell_rise[^\{]*\{\s*values\s*\(\s*"\s*([-0-9.eE+]+)} $body -> value]} {
      error "partition_insertion_ps: unreadable $kind clock tree path in $path"
    }
    lappend values [expr {$value * $scale}]
  }
  if {[llength $values] == 0} {
    return 0.0
  }
  if {[llength $values] != 2} {
    error "partition_insertion_ps: [llength $values] clock tree paths in $path, expected 2"
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Arrival of a clock's rising edge at a pin or port and corner in ps. The timer's names are the database's
# without the escapes of bus bits.
proc clock_arrival_ps {pin_name clock corner} {
  set pin [[sta::top_instance] find_pin $pin_name]
  if {$pin eq "NULL"} {
    set pin [get_pins [list [string map {\\ {}} $pin_name]]]
  }
  if {[llength $pin] != 1} {
    error "clock_arrival_ps: no pin $pin_name"
  }
  # Arrivals are searched only on demand
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    error "clock_arrival_ps: no $clock arrival at $pin_name at the $corner corner"
  }
  return [expr {[dict get $times $clock $corner] * 1e12}]
}

proc partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "pbuf_bank"} {
      lappend pins [$inst getName]/clk
    }
  }
  return [lsort $pins]
}

# Mean arrival at the partitions' registers: clock pin plus the insertion delay of the view
proc partition_arrival_ps {corner} {
  set total 0.0
  set pins [partition_clock_pins]
  foreach pin $pins {
    set total [expr {$total + [clock_arrival_ps $pin core_clk $corner]}]
  }
  return [expr {$total / [llength $pins] + [partition_insertion_ps $corner]}]
}

# Top registers of a clock at a corner: count, mean, earliest and latest arrival in ps
proc register_arrivals_ps {clock corner} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  dict for {pin corners} [dict get $all $clock] {
    lappend times [expr {[dict get $corners $corner] * 1e12}]
  }
  return [list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Clock pins of the registers behind a clock gate, through buffers and further gates
proc gated_register_pins {gate} {
  set pins {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set output [[lindex [lmap term [$inst getITerms] {
          if {![$term isOutputSignal]} continue
          set term
        }] 0] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc mean_arrival_ps {pins clock corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival_ps $pin $clock $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Registers of the port fields against the top's mean arrival, by field and band (0 south, 1 channel, 2 north):
# the mean offset of each, and the largest offset either way, which signoff holds to its port-register limit
proc field_offsets {corner core} {
  if {[info procs slice_regions] eq ""} {
    source flow/slice/regions.tcl
  }
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set west_edge [expr {[$die xMin] + round([dict get $::settings WEST_FIELD_UM] * $dbu)}]
  set east_edge [expr {[$die xMax] - round([dict get $::settings EAST_FIELD_UM] * $dbu)}]
  set bands [dict get [slice_regions $block] bands]
  set offsets [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    if {[$box xMax] <= $west_edge} {
      set field west
    } elseif {[$box xMin] >= $east_edge} {
      set field east
    } else {
      continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band 0
    foreach span $bands {
      if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
        break
      }
      incr band
    }
    dict lappend offsets ${field}_$band [expr {[dict get $corners $corner] * 1e12 - $core}]
  }
  set figures [dict create]
  dict for {key values} $offsets {
    dict set figures field_${key}_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst 0.0
    foreach value $values {
      if {abs($value) > abs($worst)} {
        set worst $value
      }
    }
    dict set figures field_${key}_worst $worst
  }
  return $figures
}

proc clock_figures {} {
  set figures [dict create]
  foreach corner [dict keys $::platform_corners] {
    foreach clock {core_clk csr_clk} {
      lassign [register_arrivals_ps $clock $corner] count mean earliest latest
      dict set figures ${clock}_registers $count
      dict set figures ${clock}_mean_${corner}_ps $mean
      dict set figures ${clock}_skew_${corner}_ps [expr {$latest - $earliest}]
    }
    set core [dict get $figures core_clk_mean_${corner}_ps]
    set sram_offsets {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend sram_offsets [expr {[clock_arrival_ps [$inst getName]/clk core_clk $corner] - $core}]
      }
    }
    dict set figures sram_minus_top_earliest_${corner}_ps [tcl::mathfunc::min {*}$sram_offsets]
    dict set figures sram_minus_top_latest_${corner}_ps [tcl::mathfunc::max {*}$sram_offsets]
    set gate_offsets {}
    foreach gate [clock_gates] {
      set pins [gated_register_pins $gate]
      if {[llength $pins]} {
        lappend gate_offsets [expr {[mean_arrival_ps $pins core_clk $corner] - $core}]
      }
    }
    dict set figures gated_minus_top_earliest_${corner}_ps [tcl::mathfunc::min {*}$gate_offsets]
    dict set figures gated_minus_top_latest_${corner}_ps [tcl::mathfunc::max {*}$gate_offsets]
    set pins [partition_clock_pins]
    set pin_times [lmap pin $pins {clock_arrival_ps $pin core_clk $corner}]
    dict set figures partition_pin_${corner}_ps [expr {[tcl::mathop::+ {*}$pin_times] / [llength $pins]}]
    dict set figures partition_pin_spread_${corner}_ps \
      [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]
    dict set figures partition_insertion_${corner}_ps [partition_insertion_ps $corner]
    dict set figures partition_minus_top_${corner}_ps [expr {[partition_arrival_ps $corner] - $core}]
    dict set figures csr_minus_core_${corner}_ps [expr {[dict get $figures csr_clk_mean_${corner}_ps] - $core}]
    set worst 0.0
    set over 0
    foreach pin [get_pins -hierarchical */CLK] {
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > 60.0} {
        incr over
      }
    }
    dict set figures clock_pin_slew_worst_${corner}_ps $worst
    set divider_pin [get_pins [list u_clocking.u_div_q/CLK]]
    if {[llength $divider_pin] != 1} {
      error "clock_figures: no divider clock pin"
    }
    dict set figures divider_clock_slew_${corner}_ps [get_property $divider_pin slew_max]
    dict for {key value} [field_offsets $corner $core] {
      dict set figures ${key}_${corner}_ps $value
    }
    dict set figures clock_pins_over_60ps_${corner} $over
    dict set figures forwarded_minus_csr_${corner}_ps \
      [expr {[clock_arrival_ps u_clocking.u_csr_clk_out_buf/Y csr_clk $corner] - [dict get $figures csr_clk_mean_${corner}_ps]}]
  }
  return $figures
}

proc report_clocks {prefix} {
  set figures [clock_figures]
  set handle [open $prefix.clocks w]
  dict for {key value} $figures {
    puts $handle [format "%-34s %.1f" $key $value]
  }
  close $handle
  foreach clock [all_clocks] {
    sta::redirect_file_append_begin $prefix.clocks
    report_clock_latency -clocks $clock -include_internal_latency -digits 1
    sta::redirect_file_end
  }
  foreach corner [dict keys $::platform_corners] {
    puts "report_clocks [file tail $prefix]: core registers at\
      [format %.1f [dict get $figures core_clk_mean_${corner}_ps]] ps $corner, skew\
      [format %.1f [dict get $figures core_clk_skew_${corner}_ps]] ps, partition registers minus top\
      [format %.1f [dict get $figures partition_minus_top_${corner}_ps]] ps (insertion\
      [format %.1f [dict get $figures partition_insertion_${corner}_ps]] ps), CSR minus core\
      [format %.1f [dict get $figures csr_minus_core_${corner}_ps]] ps, SRAMs minus top\
      [format %.1f [dict get $figures sram_minus_top_earliest_${corner}_ps]] to\
      [format %.1f [dict get $figures sram_minus_top_latest_${corner}_ps]] ps"
  }
  return $figures
}
