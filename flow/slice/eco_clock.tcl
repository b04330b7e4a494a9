# ECO of the port fields' clock groups on the routed slice, one corner a session, from ECO_IN. The fast session
# (ECO_CORNER fast) writes each group's spread of offsets from the registers' mean, and its delay buffers'
# delay, to ECO_OFFSETS. The slow session measures the same, reads the fast figures and each group's setup slack,
# and lengthens or shortens each group's delay line towards the group's useful skew, into ECO_OUT.
#
# The clock-tree stage aims the field groups on placement estimates at the slow corner alone. Routed, the south-west
# field stood 61 ps ahead of the mean at the slow corner (the clean-checkout build at commit 03c5cb6) against
# signoff's limit of 5% of the period, and the bands moved by different amounts between the corners.

set corner $::env(ECO_CORNER)
set platform_corners [list $corner [dict get {slow SS fast FF} $corner]]
source flow/common/settings.tcl
source flow/common/platform.tcl
set settings [read_settings flow/slice/settings.mk]
source flow/slice/views.tcl
source flow/slice/clocks.tcl
source flow/slice/clock_edits.tcl
source flow/slice/eco_figures.tcl
source flow/slice/regions.tcl
set build build/slice
read_db $::env(ECO_IN)
apply_platform_settings
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Extraction, with the new clock nets estimated from placement as in the func sessions
est::set_parasitics_src placement
repair_timing -hold -max_iterations 1
read_spef $build/6_final.spef
est::set_parasitics_src placement

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/pbuf_slice.sdc
set_propagated_clock [all_clocks]

# Field groups: a clock gate or a free registers' buffer whose registers all lie in one port field's band
set die [$block getDieArea]
set west_edge [expr {[$die xMin] + round([dict get $settings WEST_FIELD_UM] * $dbu)}]
set east_edge [expr {[$die xMax] - round([dict get $settings EAST_FIELD_UM] * $dbu)}]
set bands [dict get [slice_regions $block] bands]
proc field_band {inst} {
  set box [$inst getBBox]
  if {[$box xMax] <= $::west_edge} {
    set field west
  } elseif {[$box xMin] >= $::east_edge} {
    set field east
  } else {
    return spine
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set band 0
  foreach span $::bands {
    if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
      break
    }
    incr band
  }
  return "$field $band"
}

proc field_of_pins {pins} {
  set places [lsort -unique [lmap pin $pins {field_band [$::block findInst [file dirname $pin]]}]]
  return [expr {[llength $places] == 1 ? [lindex $places 0] : "spine"}]
}

set groups {}
foreach gate [clock_gates] {
  set pins [gated_register_pins $gate]
  if {[llength $pins] && [field_of_pins $pins] ne "spine"} {
    lappend groups [list [$gate findITerm CLK] $pins]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^(clone_[0-9]+_)?clock_free_[0-9]+$} [$inst getName]]} {
    set pins [free_register_pins [[$inst findITerm Y] getNet]]
    if {[llength $pins] && [field_of_pins $pins] ne "spine"} {
      lappend groups [list [$inst findITerm A] $pins]
    }
  }
}
puts "eco clock $corner: [llength $groups] field groups"

# Earliest and latest register of a group against the registers' mean, in ps
proc group_spread {pins mean} {
  set times [lmap pin $pins {expr {[clock_arrival_ps $pin core_clk $::corner] - $mean}}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Delay of the delay buffers at this corner, the mean over the lines' buffers
proc buffer_delay_ps {} {
  set delays {}
  foreach inst [$::block getInsts] {
    if {[string match clock_delay_group_* [$inst getName]] && [llength $delays] < 200} {
      set name [$inst getName]
      lappend delays [expr {[clock_arrival_ps $name/Y core_clk $::corner] - [clock_arrival_ps $name/A core_clk $::corner]}]
    }
  }
  if {[llength $delays] == 0} {
    error "eco clock: no delay buffer to measure"
  }
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

proc measure {} {
  set mean [lindex [register_arrivals_ps core_clk $::corner] 1]
  set spreads [dict create]
  foreach group $::groups {
    lassign $group input pins
    dict set spreads [iterm_name $input] [group_spread $pins $mean]
  }
  return $spreads
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc worst_offset {spreads} {
  set worst 0.0
  dict for {name spread} $spreads {
    foreach value $spread {
      if {abs($value) > abs($worst)} {
        set worst $value
      }
    }
  }
  return $worst
}

set spreads [measure]
set delay [buffer_delay_ps]
puts [format "eco clock %s: delay buffer %.1f ps, worst field register %+.1f ps from the mean" $corner $delay \
  [worst_offset $spreads]]

if {$corner eq "fast"} {
  set handle [open $::env(ECO_OFFSETS_OUT) w]
  puts $handle [list delay $delay spreads $spreads]
  close $handle
  exit
}

# Slow session. Each group aims half the gap between the setup slack of the paths that it launches and of those
# that it captures away from the mean, so that both sides of the field's registers gain alike. Routed, the tree
# stage's aims on placement estimates had moved by up to 55 ps: in build 9 the south-east strip's select copies
# stood about 35 ps before the mean, out_ready reached them with -55.8 ps and their outputs left with 79 ps. A group
# takes the change of its delay line, from -(the line's length) to +4 buffers, that brings both corners nearest its
# aim while both stay within 35 ps of the mean, which leaves 12 ps of signoff's limit for the mean's own move and the
# legalisation of the new buffers. Where no change keeps both corners within 35 ps, it takes the one that leaves
# the worse corner nearest the mean. A group moves only for a gain of half a buffer.
proc group_slacks {pins} {
  set capture 1e6
  set launch 1e6
  foreach clock_pin $pins {
    set inst [$::block findInst [file dirname $clock_pin]]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND} || $name in {CLK SE SI}} {
        continue
      }
      set pin [get_pins -quiet [list [string map {\\ {}} [$inst getName]/$name]]]
      if {[llength $pin] != 1} {
        error "eco clock: no timing pin [$inst getName]/$name"
      }
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e5} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set launch [expr {min($launch, $slack)}]
      } else {
        set capture [expr {min($capture, $slack)}]
      }
    }
  }
  return [list $capture $launch]
}

set handle [open $::env(ECO_OFFSETS) r]
set fast [read $handle]
close $handle
set fast_delay [dict get $fast delay]
set fast_spreads [dict get $fast spreads]
set bound 35.0
set delay_cell [dict get $settings CLOCK_DELAY_CELL]
set state [netlist_state]
set moved 0
set added 0
set index 0
proc line_offsets {slow fast count slow_delay fast_delay} {
  set values [lmap value $slow {expr {$value + $count * $slow_delay}}]
  lappend values {*}[lmap value $fast {expr {$value + $count * $fast_delay}}]
  return $values
}
proc distance {values aim} {
  return [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $aim)}}]]
}
foreach group $groups {
  lassign $group input pins
  set name [iterm_name $input]
  lassign [group_slacks $pins] capture launch
  set middle [expr {([tcl::mathop::+ {*}[dict get $spreads $name]]) / 2.0}]
  if {$capture < 1e6 && $launch < 1e6} {
    set aim [expr {$middle + max(-$bound, min($bound, ($launch - $capture) / 2.0))}]
  } else {
    set aim $middle
  }
  if {![dict exists $fast_spreads $name]} {
    error "eco clock: no fast-corner figures for $name"
  }
  set line [line_ahead $input]
  set slow_spread [dict get $spreads $name]
  set fast_spread [dict get $fast_spreads $name]
  set choices {}
  for {set count [expr {-[llength $line]}]} {$count <= 4} {incr count} {
    set values [line_offsets $slow_spread $fast_spread $count $delay $fast_delay]
    lappend choices [list $count [distance $values 0.0] [distance $values $aim]]
  }
  set inside [lmap choice $choices {if {[lindex $choice 1] <= $bound} {set choice} else continue}]
  if {[llength $inside]} {
    set pick [lindex [lsort -real -index 2 $inside] 0]
    set score 2
  } else {
    set pick [lindex [lsort -real -index 1 $choices] 0]
    set score 1
  }
  set now [lindex $choices [lsearch -exact -index 0 $choices 0]]
  set best [lindex $pick 0]
  puts [format "eco clock: %s slow %+.1f to %+.1f, fast %+.1f to %+.1f ps, setup slack in %.1f out %.1f ps, aim %+.1f" \
    $name {*}$slow_spread {*}$fast_spread $capture $launch $aim]
  if {$best == 0 || ([lindex $now 1] <= $bound && [lindex $now $score] - [lindex $pick $score] < $delay / 2.0)} {
    continue
  }
  set now [lindex $now $score]
  set best_worst [lindex $pick $score]
  puts [format "eco clock: %s %+d buffers, %s %.1f to %.1f ps" $name $best \
    [expr {$score == 2 ? "worse corner from the aim" : "worse corner from the mean"}] $now $best_worst]
  incr moved
  if {$best < 0} {
    foreach buffer [lrange $line 0 [expr {-$best - 1}]] {
      remove_buffer $buffer
      incr added -1
    }
  } else {
    set box [[$input getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set loads [list $input]
    for {set step 0} {$step < $best} {incr step} {
      while {[$block findInst clock_delay_group_eco_$index] ne "NULL"} {
        incr index
      }
      set buffer [buffer_loads clock_delay_group_eco_$index $delay_cell $loads $x $y]
      set loads [list [$buffer findITerm A]]
      incr added
    }
  }
}

# Port registers of the spine's free groups. The tree stage aims the spine's groups at its target alone, and routed,
# build 14's scrubber group behind clock_free_7 stood about 80 ps after the registers' mean at the slow corner. Its
# registers include the tail of a top scan chain (u_scrub.wait_q[8]), a port register through scan_out in func mode,
# which signoff's port skew check failed. A port register with no clock gate that stands more than 35 ps from the
# mean moves to the free leaf within 30 um whose registers stand nearest the mean. The func and shift sessions then
# repair the hold that the move costs.
proc free_tree {net} {
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    if {[regexp {^(clone_[0-9]+_)?clock_free_[0-9]+$} [$driver getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set mean [lindex [register_arrivals_ps core_clk slow] 1]
set port_registers {}
foreach port [get_ports -quiet {in_* rd_* out_* s_axi_* irq pll_locked scan_in* scan_out*}] {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -flat -endpoints_only]
  } else {
    set pins [get_fanin -to $port -flat -startpoints_only]
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] &&
        [lsearch -exact $port_registers $inst] < 0} {
      lappend port_registers $inst
    }
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![free_tree $net]} {
    continue
  }
  set registers [lmap load [loads_of $net] {
    set master [[$load getInst] getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set load
  }]
  if {[llength $registers]} {
    lappend leaves [list $net [expr {[clock_arrival_ps [iterm_name [lindex $registers 0]] core_clk slow] - $mean}]]
  }
}

set rehung 0
foreach inst $port_registers {
  set clock_pin [$inst findITerm CLK]
  set own [$clock_pin getNet]
  if {$own eq "NULL" || ![free_tree $own]} {
    continue
  }
  set offset [expr {[clock_arrival_ps [iterm_name $clock_pin] core_clk slow] - $mean}]
  if {abs($offset) <= $bound} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_offset
    if {$net eq $own || abs($leaf_offset) >= 15.0} {
      continue
    }
    set driver [lindex [lmap term [$net getITerms] {if {![$term isOutputSignal]} continue; set term}] 0]
    set driver_box [[$driver getInst] getBBox]
    set distance [expr {(abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $x) +
      abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $y)) / double($dbu)}]
    if {$distance <= 30.0 && ($best eq "" || abs($leaf_offset) < abs([lindex $best 1]))} {
      set best [list $net $leaf_offset $distance]
    }
  }
  if {$best eq ""} {
    puts [format "eco clock slow: port register %s %+.1f ps from the mean, no free leaf within 30 um" \
      [$inst getName] $offset]
    continue
  }
  lassign $best net leaf_offset distance
  $clock_pin disconnect
  $clock_pin connect $net
  incr rehung
  puts [format "eco clock slow: port register %s %+.1f ps from the mean moves to %s (%+.1f ps, %.1f um)" \
    [$inst getName] $offset [$net getName] $leaf_offset $distance]
}
puts "eco clock slow: [llength $port_registers] port registers, $rehung moved to another free leaf"

# Long leaves on the routed parasitics. The clock-tree stage splits leaves on placement estimates, and routed,
# 13 register clock pins of build 13's CSR leaves still stood at 64.5 ps in signoff at the typical corner (limit
# 60 ps). A leaf whose registers see more than 50 ps here is split by a copy of its buffer. A net with one register
# is no leaf to split: its slew comes from the wire to it, and a copy of its driver beside the register would leave
# the ECO route to take the driver's input net across the die, over the PLL for the divider's. Such a register's
# clock pin gets a buffer of its own beside it instead, which ends the wire and drives the pin alone, as the
# clock-tree stage's end buffer does for the divider.
set long_nets {}
set lone_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 50.0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set net [$iterm getNet]
  set registers 0
  foreach load [loads_of $net] {
    set load_master [[$load getInst] getMaster]
    if {[$load_master isSequential] && ![$load_master isBlock] && ![string match ICG* [$load_master getName]]} {
      incr registers
    }
  }
  if {$registers >= 2 && [lsearch -exact $long_nets $net] < 0} {
    lappend long_nets $net
  } elseif {$registers < 2} {
    lappend lone_pins [list $iterm [get_full_name $pin] $slew]
  }
}
set index 0
set split 0
foreach net $long_nets {
  while {[$block findInst clock_split_eco_$index] ne "NULL"} {
    incr index
  }
  if {[split_leaf $net clock_split_eco_$index] ne ""} {
    incr split
  }
}
puts "eco clock slow: [llength $long_nets] leaves over 50 ps, $split split"

# Each register clock pin over 50 ps on a net of one register: a BUFx4 at the register, which the func session's
# legalisation puts beside it
set index 0
foreach item $lone_pins {
  lassign $item iterm pin_name slew
  while {[$block findInst clock_end_eco_$index] ne "NULL"} {
    incr index
  }
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  buffer_loads clock_end_eco_$index BUFx4_ASAP7_75t_R [list $iterm] $x $y
  puts [format "eco clock slow: %s at %.1f ps on a net of one register, clock_end_eco_%d at %.1f, %.1f um ends its wire" \
    $pin_name $slew $index $x $y]
}
puts "eco clock slow: [llength $lone_pins] register clock pins over 50 ps on nets of one register, each given a buffer"

lassign [netlist_changes $state] cells nets
foreach name $nets {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    est::estimate_parasitic_net $net
  }
}
set after [measure]
puts [format "eco clock slow: %d groups moved, %+d delay buffers; worst field register %+.1f ps from the mean before,\
  %+.1f ps after (slow corner, new nets estimated)" $moved $added [worst_offset $spreads] [worst_offset $after]]

global_connect
write_db $::env(ECO_OUT)
write_changes $::env(ECO_OUT) $cells $nets
