# Figures and netlist state shared by the slice's ECO sessions

# Pins over a slew or capacitance limit in one scene, and the worst slack among them
proc limit_violations {scene check} {
  set report $::build/reports/eco_${check}_[pid].tmp
  report_check_types -$check -violators -scenes $scene -digits 3 > $report
  set handle [open $report r]
  set count 0
  set worst 0.0
  foreach line [split [read $handle] \n] {
    if {[regexp {^\S+\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> limit value slack]} {
      incr count
      set worst [expr {min($worst, $slack)}]
    }
  }
  close $handle
  file delete $report
  return [list $count $worst]
}

# Setup and hold slack, and slew and capacitance misses, of every scene that the session loads
proc eco_figures {} {
  set figures [dict create]
  foreach name [dict keys $::platform_corners] {
    set scene [sta::find_scene $name]
    foreach {kind delay} {setup max hold min} {
      dict set figures ${name}_${kind}_wns_ps [expr {min(0.0, [sta::worst_slack_scene $scene $delay]) * 1e12}]
      dict set figures ${name}_${kind}_tns_ps [expr {[sta::total_negative_slack_scene_cmd $scene $delay] * 1e12}]
    }
    foreach check {max_slew max_capacitance} {
      lassign [limit_violations $name $check] count worst
      dict set figures ${name}_${check}_pins $count
      dict set figures ${name}_${check}_worst_slack $worst
    }
  }
  return $figures
}

proc write_figures {figures path} {
  set handle [open $path w]
  dict for {key value} $figures {
    puts $handle [format "%-34s %.3f" $key $value]
  }
  close $handle
}

proc read_figures {path} {
  set figures [dict create]
  set handle [open $path r]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $handle
  return $figures
}

proc print_figures {label figures} {
  foreach name [dict keys $::platform_corners] {
    puts [format "%s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), slew %d pins, cap %d pins" \
      $label $name [dict get $figures ${name}_setup_wns_ps] [dict get $figures ${name}_setup_tns_ps] \
      [dict get $figures ${name}_hold_wns_ps] [dict get $figures ${name}_hold_tns_ps] \
      [dict get $figures ${name}_max_slew_pins] [dict get $figures ${name}_max_capacitance_pins]]
  }
}

# Before and after, written to a report. A slack or TNS may not fall by more than a tenth of a picosecond,
# and no count may rise. Returns the number of figures that ended worse, leaving out those whose keys match a
# pattern of ADVISORY, which are marked in the report only.
proc compare_figures {before after report {advisory {}}} {
  set worse 0
  set handle [open $report w]
  puts $handle [format "%-34s %12s %12s" figure before after]
  dict for {key value} $before {
    set now [dict get $after $key]
    set line [format "%-34s %12.1f %12.1f" $key $value $now]
    if {[string match *_pins $key] ? $now > $value : $now < $value - 0.1} {
      set counted 1
      foreach pattern $advisory {
        if {[string match $pattern $key]} {
          set counted 0
        }
      }
      if {$counted} {
        append line "  worse"
        incr worse
      } else {
        append line "  worse (estimate, judged after extraction)"
      }
    }
    puts $handle $line
  }
  close $handle
  return $worse
}

# Master, location and orientation of every instance, and the pins of every signal net
proc netlist_state {} {
  set instances [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set instances [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach term [$net getITerms] {
      lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    foreach term [$net getBTerms] {
      lappend pins [$term getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $instances $nets]
}

# Cells that are new, resized or moved since the state was taken, and the signal nets that are new, whose pins
# changed, or that reach such a cell
proc netlist_changes {state} {
  lassign $state instances_before nets_before
  lassign [netlist_state] instances nets
  set cells [dict create]
  dict for {name value} $instances {
    if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne $value} {
      dict set cells $name 1
    }
  }
  set touched {}
  dict for {name pins} $nets {
    set moved [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach pin $pins {
      if {$moved} {
        break
      }
      set moved [dict exists $cells [file dirname $pin]]
    }
    if {$moved} {
      lappend touched $name
    }
  }
  return [list [dict keys $cells] $touched]
}

# The cells and nets that the ECO has changed so far travel with each database (NAME.cells and NAME.nets, one
# name a line), for the later sessions' estimates and the route stage
proc read_changes {odb} {
  set changes {}
  foreach kind {cells nets} {
    set names {}
    set path [file rootname $odb].$kind
    if {[file exists $path]} {
      set handle [open $path r]
      set names [split [string trim [read $handle]] \n]
      close $handle
    }
    lappend changes $names
  }
  return $changes
}

proc write_changes {odb cells nets} {
  foreach kind {cells nets} names [list $cells $nets] {
    set handle [open [file rootname $odb].$kind w]
    puts $handle [join [lsort -unique $names] \n]
    close $handle
  }
}

# Setup slacks between sessions and the setup-aware hold repair
source flow/slice/hold_repair.tcl

source flow/slice/hold_protect.tcl

# Legalisation inside an ECO session of the cells changed since STATE or by earlier sessions (earlier_cells),
# every other placed cell held where it stands, then a new estimate of every net changed since STATE, so that the next repair and the session's figures
# see the cells where the route stage will find them. Repair puts repeaters along a net's route, over a partition
# too, where there are no rows. The reach in y (100 um, over half a partition's height) lets such a repeater move
# to the strip or channel on its net's path: with the global-route stage's 30 um, a BUFx16f on out_ready's net from
# the east channel field to the south-east strip, placed over the partition between them, went 109 um west into the
# spine in the route stage, and setup on the extracted result read -438.1 ps against -58.2 ps at the session's
# end (study N1's ECO).
set eco_legal_reach {140 100}
# Stacked repeaters. The estimate of a net that crosses a partition reads it far slower than its route (see the
# advisory figures below), so repair_design buffers it along its Steiner path, over the partition, and
# legalisation takes those buffers back to the nearest rows, where they stand in a chain beside each other and
# only add delay. Study E2's database had a chain of six on out_ready's transfer net at the channel's east end, and
# the first five took 136 ps of the path to the south-east select copies; without them it read -2.6 ps, not -132.8.
# A chain of three or more single-load buffers, each within 10 um of the next, keeps only its last buffer. Hold
# buffers and clock nets are left alone.
proc remove_stacked_buffers {label} {
  set block [ord::get_db_block]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    if {![stacked_buffer_candidate $inst]} {
      continue
    }
    set output [stacked_buffer_output $inst]
    set loads [$output getITerms]
    if {[llength $loads] != 2 || [llength [$output getBTerms]]} {
      continue
    }
    set load ""
    foreach term $loads {
      if {[$term getInst] ne $inst && [[$term getMTerm] getName] eq "A"} {
        set load [$term getInst]
      }
    }
    if {$load eq "" || ![stacked_buffer_candidate $load]} {
      continue
    }
    set box0 [$inst getBBox]
    set box1 [$load getBBox]
    set dx [expr {([$box0 xMin] + [$box0 xMax] - [$box1 xMin] - [$box1 xMax]) / 2.0}]
    set dy [expr {([$box0 yMin] + [$box0 yMax] - [$box1 yMin] - [$box1 yMax]) / 2.0}]
    set distance [expr {(abs($dx) + abs($dy)) / $unit}]
    if {$distance < 10.0} {
      dict set next [$inst getName] [$load getName]
      dict set has_previous [$load getName] 1
    }
  }
  set chains 0
  set removed 0
  dict for {first following} $next {
    if {[dict exists $has_previous $first]} {
      continue
    }
    set chain [list $first]
    set name $first
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] < 3} {
      continue
    }
    set last [$block findInst [lindex $chain end]]
    set input_net [[[$block findInst $first] findITerm A] getNet]
    set last_input [$last findITerm A]
    $last_input disconnect
    foreach name [lrange $chain 0 end-1] {
      set inst [$block findInst $name]
      set output [stacked_buffer_output $inst]
      odb::dbInst_destroy $inst
      if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
    $last_input connect $input_net
    est::estimate_parasitic_net [get_nets [$input_net getName]]
    incr chains
  }
  puts "$label: $removed stacked buffers removed from $chains chains"
}

# Slew misses on a net with many loads that repair_design leaves as they are, such as study E2's scan_en branch
# to 23 clock gates of the egress hold registers (a BUFx24 on 54.8 fF, 85 to 89 ps at 11 SE pins). The loads of
# each such net are split in two halves along its longer side, and each half gets a BUFx12f at its centre.
proc split_slow_fanout_nets {label} {
  set report $::build/reports/eco_split_[pid].tmp
  report_check_types -max_slew -violators -digits 3 > $report
  set handle [open $report r]
  set nets [dict create]
  foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  close $handle
  file delete $report
  set block [ord::get_db_block]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set split 0
  foreach name [dict keys $nets] {
    set db_net [$block findNet $name]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial] || [$db_net isDoNotTouch]} {
      continue
    }
    set loads {}
    foreach term [$db_net getITerms] {
      if {[$term isInputSignal]} {
        set box [[$term getInst] getBBox]
        lappend loads [list [$term getInst] [$term getMTerm] [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
      }
    }
    if {[llength $loads] < 6 || [llength [$db_net getBTerms]]} {
      continue
    }
    set xs [lmap load $loads {lindex $load 2}]
    set ys [lmap load $loads {lindex $load 3}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 2 : 3}]
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      set pins [get_pins [lmap load $group {string cat [[lindex $load 0] getName] / [[lindex $load 1] getName]}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 3}]] / [llength $group]}]
      # insert_buffer crashes without names of its own
      set index 0
      while {[$block findInst split_slew_$index] ne "NULL" || [$block findNet split_slew_net_$index] ne "NULL"} {
        incr index
      }
      insert_buffer -buffer_cell [get_lib_cells */BUFx12f_ASAP7_75t_R] -net [get_nets $name] -load_pins $pins \
        -location [list $x $y] -buffer_name split_slew_$index -net_name split_slew_net_$index
    }
    incr split
  }
  puts "$label: $split nets with slew misses split in two"
}

proc stacked_buffer_candidate {inst} {
  if {![string match BUFx* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
    return 0
  }
  if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  set output [stacked_buffer_output $inst]
  if {$input eq "NULL" || $output eq "NULL"} {
    return 0
  }
  foreach net [list $input $output] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
      return 0
    }
  }
  return 1
}

proc stacked_buffer_output {inst} {
  return [[$inst findITerm Y] getNet]
}

# Delay cells on port nets. Hold repair puts a new delay cell at its driver, and for an input port that is the
# pile of port and hold buffers that fills the first 5 um of the port field's rows beside the pins. In study E2
# the shift-mode session added 90 HB2xp67 at the pile's east face; the ECO route then rerouted every net near
# them, and signoff's routing check found 18 markers there, against none on the same box before the ECO (study
# P2). A new delay cell whose input is an input port is therefore moved to the end of the port's chain of delay
# and buffer cells, ahead of the register that the chain feeds, and placed on that register's far side from the
# port, so that it adds the same delay but neither stands in the pile nor takes new wiring there.
proc delay_cell_chain_end {net} {
  # The chain of single-load buffer and delay cells from NET: {cells last_net load}, or {} where it forks
  set cells {}
  while {1} {
    if {[llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      return {}
    }
    set loads [lmap term [$net getITerms] {if {[$term isInputSignal]} {set term} else continue}]
    if {[llength $loads] != 1} {
      return {}
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {![string match HB* $master] && ![string match BUFx* $master]} {
      return [list $cells $net $load]
    }
    if {[$inst isDoNotTouch] || [llength $cells] > 20} {
      return {}
    }
    lappend cells $inst
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
}

proc move_port_delay_cells {instances_before label} {
  set block [ord::get_db_block]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set moved 0
  set rewired 0
  foreach inst [$block getInsts] {
    if {[dict exists $instances_before [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set port_net [$input getNet]
    if {$port_net eq "NULL"} {
      continue
    }
    set ports [lmap term [$port_net getBTerms] {if {[$term getIoType] eq "INPUT"} {set term} else continue}]
    if {[llength $ports] != 1} {
      continue
    }
    set chain [delay_cell_chain_end [[$inst findITerm Y] getNet]]
    if {![llength $chain]} {
      continue
    }
    lassign $chain cells last_net load
    if {[llength $cells]} {
      # Port -> this cell -> chain -> load becomes port -> chain -> this cell -> load
      set first [[lindex $cells 0] findITerm A]
      set own_net [[$inst findITerm Y] getNet]
      $first disconnect
      $first connect $port_net
      $input disconnect
      $input connect $last_net
      $load disconnect
      $load connect $own_net
      incr rewired
    }
    set port_x [[[lindex $ports 0] getBBox] xMin]
    set target [$load getInst]
    set box [$target getBBox]
    set width [expr {[[$inst getMaster] getWidth]}]
    set gap [expr {round(0.5 * $unit)}]
    if {[$box xMin] >= $port_x} {
      set x [expr {[$box xMax] + $gap}]
    } else {
      set x [expr {[$box xMin] - $gap - $width}]
    }
    $inst setLocation $x [$box yMin]
    incr moved
  }
  puts "$label: $moved new delay cells on input port nets placed at their registers, $rewired of them moved to\
    the end of their port's delay chain"
}

proc legalise_changes {state label} {
  move_port_delay_cells [lindex $state 0] $label
  lassign [netlist_changes $state] cells
  # The cells of earlier sessions move too: the clock stage places its delay buffers without legalising them
  set cells [lsort -unique [concat $cells $::earlier_cells]]
  set changed [dict create]
  foreach name $cells {
    dict set changed $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before [dict create]
  foreach name $cells {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      dict set before $name [$inst getLocation]
    }
  }
  detailed_placement -max_displacement $::eco_legal_reach
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  set farthest 0.0
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  dict for {name location} $before {
    lassign $location x0 y0
    lassign [[[ord::get_db_block] findInst $name] getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($unit)}]
    if {$distance > 0} {
      incr moved
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  remove_stacked_buffers $label
  lassign [netlist_changes $state] cells nets
  foreach name $nets {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
    }
  }
  puts [format "%s: legalisation moved %d of %d changed cells, farthest %.1f um; %d nets estimated again" \
    $label $moved [dict size $before] $farthest [llength $nets]]
}

# The timing sessions' slew and capacitance figures rest on placement estimates of the nets that they change.
# A net from the spine or the channel to a strip field crosses a partition, where no repeater can stand, and
# the estimate on the platform's signal layers reads it far slower than its route on the upper layers: study N1's
# fast session put 5 pins at 345 ps on out_ready's 185 um net to the south-east strip, a net whose extracted
# slew before the ECO was within the limit. Within the sessions those figures are reported but do not stop the
# flow; the check after extraction (eco_check.tcl) judges every figure.
set eco_session_advisory {*_max_slew_* *_max_capacitance_*}
