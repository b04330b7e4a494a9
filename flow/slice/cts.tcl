# Clock-tree stage of the slice at the slow corner: the top's tree, the partition clock pins and the CSR divider,
# then setup and hold repair. The fast corner's hold repair follows in a session of its own (cts_fast.tcl).
#
# The core clock leaves the mux beside the PLL. One strong buffer beside the mux starts the spine trunk, which
# splits at the die's centre into an early net for the root clock gates (those that gate other gates or the
# SRAMs) and a two-buffer chain for everything else, so that the gates' own delay is taken out of the skew
# between gated and ungated registers. The registers with no gate sit in groups of at most CLOCK_GATE_SINKS
# behind a buffer each. The tree builder then builds only below those nets and every gate's output
# (-clk_nets), and none of its own trunk. The four partition clock pins have a trunk of their own from the
# mux, because each partition's registers lie behind a tree of its own (its Liberty view gives that insertion
# delay as the clock tree path): a buffer beside the mux, one halfway to the centre, and one for each column of
# partitions beside its pins. A delay line ahead of whichever side is earlier then puts the top's registers at
# the partitions' mean register arrival, from which the partition budgets count. Shorter lines bring the
# register groups and the SRAMs to the same arrival. The divider flop is clocked from the core mux output, and
# a delay line behind the CSR mux puts the CSR registers with the core registers in both modes.
#
# A study of this tree on run slice G's placement brought the spread of the register groups' mean arrivals
# from 166 to 61 ps before balancing, and the top's registers from 836 to about 740 ps at the slow corner.
#
# Every arrival is measured with one corner loaded. With several, the timer gives the generated CSR clocks the
# latency of another corner up to their source, which misplaced the CSR registers by 90 ps at the slow corner.

set platform_corners {slow SS}
source flow/common/settings.tcl
source flow/common/platform.tcl
set settings [read_settings flow/slice/settings.mk]
source flow/slice/views.tcl
source flow/slice/reports.tcl
source flow/slice/clocks.tcl
source flow/slice/hold_repair.tcl
source flow/slice/hold_protect.tcl
set build build/slice
read_db $build/5_detail.odb
apply_platform_settings
read_sdc constraints/pbuf_slice.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc insts_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre_um {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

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
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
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

# Clock-gate clones. A gate's enable is checked at the gate's clock pin, which its own subtree puts ahead of its
# registers, and on the egress and ingress gates (512 to 2,560 registers, enables from the east and west ports)
# that was 330 ps of the cycle. Each gate that drives only registers is therefore split by location into clones
# of at most CLOCK_GATE_SINKS registers, with the same clock, enable and test enable, so that each clone's
# subtree is one level deep.
proc split_by_location {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex [centre_um [[$load getInst] getBBox]] 0}]
  set ys [lmap load $loads {lindex [centre_um [[$load getInst] getBBox]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap load $loads x $xs y $ys {list [expr {$axis == 0 ? $x : $y}] $load}]
  set sorted [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

# Port fields. A load at the west or east end of a band lies in a port field, and a clone or a group never mixes
# a field's registers with the spine's, or one band's field with another's. In study L1 a clone whose registers
# lay in both the channel's and the south strip's east fields was split again by the tree builder, and the copy
# in the south strip took its enable over 190 um of the partition's M7 (339 ps of slew, 61 ps of setup missed).
set die [$block getDieArea]
set west_field [expr {[$die xMin] + round([dict get $settings WEST_FIELD_UM] * $dbu)}]
set east_field [expr {[$die xMax] - round([dict get $settings EAST_FIELD_UM] * $dbu)}]
proc field_of {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[$box xMax] <= $::west_field} {
    return west
  } elseif {[$box xMin] >= $::east_field} {
    return east
  }
  return spine
}
proc band_of {iterm} {
  set y [lindex [centre_um [[$iterm getInst] getBBox]] 1]
  set index 0
  foreach band [dict get $::regions bands] {
    if {$y * $::dbu >= [lindex $band 0] && $y * $::dbu <= [lindex $band 1]} {
      return $index
    }
    incr index
  }
  return ""
}
proc split_by_field {loads limit} {
  set parts [dict create]
  foreach load $loads {
    set field [field_of $load]
    dict lappend parts [expr {$field eq "spine" ? "spine" : "$field [band_of $load]"}] $load
  }
  set groups {}
  dict for {field part} $parts {
    lappend groups {*}[split_by_location $part $limit]
  }
  return $groups
}

# A clone stands at its registers' centroid. Clones of field registers were placed at the spine's edge up to
# study K6, but the tree builder moves a gate that is only PLACED to its registers, and it did so with every one.
# Fixed at the spine's edge (study L2), the east fields' gated clocks crossed the bands and their registers came
# over 50 ps after the registers' mean arrival.
source flow/slice/regions.tcl
set regions [slice_regions $block]
set spine_left_dbu [dict get $regions spine_left]
set spine_right_dbu [dict get $regions spine_right]

set gate_limit [dict get $settings CLOCK_GATE_SINKS]
set clones 0
foreach gate [insts_of ICG*] {
  set loads [loads_of [[$gate findITerm GCLK] getNet]]
  set registers_only 1
  foreach load $loads {
    set master [[$load getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      set registers_only 0
    }
  }
  if {!$registers_only} {
    continue
  }
  set groups [split_by_field $loads $gate_limit]
  if {[llength $groups] == 1 && [field_of [lindex $loads 0]] eq "spine"} {
    continue
  }
  set index 0
  foreach group $groups {
    set xs [lmap load $group {lindex [centre_um [[$load getInst] getBBox]] 0}]
    set ys [lmap load $group {lindex [centre_um [[$load getInst] getBBox]] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set clock_net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_clone_$index"]
      $clock_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clock_net
      foreach load $group {
        $load disconnect
        $load connect $clock_net
      }
      incr clones
    }
    $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $clone setPlacementStatus PLACED
    incr index
  }
}
puts "cts: $clones clock-gate clones"

# Root gates, those that drive other gates or an SRAM's clock: a clone beside each such load, and their
# registers split by location as above, so that no load of a root gate waits behind a long net
set roots 0
foreach gate [insts_of ICG*] {
  set loads [loads_of [[$gate findITerm GCLK] getNet]]
  set singles {}
  set registers {}
  foreach load $loads {
    set master [[$load getInst] getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock]} {
      lappend singles $load
    } else {
      lappend registers $load
    }
  }
  if {![llength $singles]} {
    continue
  }
  set groups [lmap load $singles {list $load}]
  if {[llength $registers]} {
    set groups [concat $groups [split_by_field $registers $gate_limit]]
  }
  set index 0
  foreach group $groups {
    set xs [lmap load $group {lindex [centre_um [$load getBBox]] 0}]
    set ys [lmap load $group {lindex [centre_um [$load getBBox]] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {$index > 0} {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_root_$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set clock_net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_root_$index"]
      $clock_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clock_net
      foreach load $group {
        $load disconnect
        $load connect $clock_net
      }
      incr roots
    } else {
      set clone $gate
    }
    $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $clone setPlacementStatus PLACED
    incr index
  }
}
puts "cts: $roots root-gate clones"
detailed_placement
estimate_parasitics -placement
repair_design

# Sinks kept out of the tree builder: the partitions are balanced by hand below, and the divider and the CSR
# mux's test-mode input need earlier taps than the registers
set core_mux [$block findInst u_clocking.u_clk_mux.u_mux]
set csr_mux [$block findInst u_clocking.u_csr_clk_mux.u_mux]
set core_root [[$core_mux findITerm Y] getNet]
set partition_clocks [lmap inst [insts_of pbuf_bank] {$inst findITerm clk}]
set divider_clock [[$block findInst u_clocking.u_div_q] findITerm CLK]
set bypass_clock [$csr_mux findITerm B1]
foreach iterm [concat $partition_clocks [list $divider_clock $bypass_clock]] {
  if {[$iterm getNet] ne $core_root} {
    error "cts: [iterm_name $iterm] is not on the core clock net"
  }
  $iterm disconnect
}

# The tree builder would move both clock muxes to their sinks, away from the PLL and the divider
$core_mux setPlacementStatus FIRM
$csr_mux setPlacementStatus FIRM

# Trunk: one strong buffer beside the mux, fixed there, drives the spine down to the die's centre, so that
# neither the mux's own weak edge nor the long wire's delay enters the branches below
lassign [centre_um [$core_mux getBBox]] mux_x mux_y
set trunk_buffer [buffer_loads clock_trunk BUFx16f_ASAP7_75t_R [loads_of $core_root] $mux_x $mux_y]
$trunk_buffer setPlacementStatus FIRM
set trunk [[$trunk_buffer findITerm Y] getNet]

# The tree builder's latency balancing crashes on a clock whose source is a macro pin (the PLL output), so the
# core clock starts at the trunk buffer while the tree is built. The SDC is read again afterwards.
set period [get_property [get_clocks core_clk] period]
create_clock -name core_clk -period $period [get_pins clock_trunk/Y]

# The port fields' gates and register buffers hang on a net of their own beside the early one, since the
# balance can only delay a group, and it aims them at arrivals of their own. On the chain the west field's groups
# came 12 ps after the mean (study L1) and the east field's up to 28 ps (study L5). On the early net (study L2),
# with the check registers' gates, they deepened the root gates' tree, and every group behind it came 44 ps later.
proc gate_advanced {gate} {
  set loads [loads_of [[$gate findITerm GCLK] getNet]]
  return [expr {[llength $loads] && [field_of [lindex $loads 0]] ne "spine"}]
}
set advanced {}

# Loads of the trunk: the root gates on the early net, the rest behind the chain
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set early {}
set late {}
foreach load [loads_of $trunk] {
  set inst [$load getInst]
  set is_root 0
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach below [loads_of [[$inst findITerm GCLK] getNet]] {
      set master [[$below getInst] getMaster]
      if {[string match ICG* [$master getName]] || [$master isBlock]} {
        set is_root 1
      }
    }
  }
  if {$is_root} {
    lappend early $load
  } elseif {[string match ICG* [[$inst getMaster] getName]] && [gate_advanced $inst]} {
    lappend advanced $load
  } else {
    lappend late $load
  }
}

# Registers with no gate: a buffer for each group of at most CLOCK_GATE_SINKS, at the group's centroid
set registers {}
set others {}
foreach load $late {
  set master [[$load getInst] getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend registers $load
  } else {
    lappend others $load
  }
}
set free_nets {}
set index 0
foreach group [split_by_field $registers $gate_limit] {
  set xs [lmap load $group {lindex [centre_um [[$load getInst] getBBox]] 0}]
  set ys [lmap load $group {lindex [centre_um [[$load getInst] getBBox]] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set free [buffer_loads clock_free_$index BUFx4_ASAP7_75t_R $group $x $y]
  if {[field_of [lindex $group 0]] ne "spine"} {
    lappend advanced [$free findITerm A]
  } else {
    lappend others [$free findITerm A]
  }
  lappend free_nets [[[$free findITerm Y] getNet] getName]
  incr index
}
puts "cts: $index buffers for [llength $registers] registers with no gate, [llength $early] root gates early"
set early_buffer [buffer_loads clock_tree_early BUFx12f_ASAP7_75t_R $early $centre_x $centre_y]
set advanced_buffer [buffer_loads clock_tree_fields BUFx12f_ASAP7_75t_R $advanced $centre_x $centre_y]
set main_buffer [buffer_loads clock_tree_main_0 BUFx12f_ASAP7_75t_R $others $centre_x $centre_y]
buffer_loads clock_tree_main_1 BUFx12f_ASAP7_75t_R [list [$main_buffer findITerm A]] $centre_x $centre_y

# The tree builder builds below the listed nets only: the early and main nets, the CSR mux's output, every
# gate's output and the free registers' buffers. Gated branches listed this way are not balanced against each
# other, which the register-group balancing below does instead.
set clk_nets [list [[[$early_buffer findITerm Y] getNet] getName] [[[$main_buffer findITerm Y] getNet] getName] \
  [[[$advanced_buffer findITerm Y] getNet] getName] [[[$csr_mux findITerm Y] getNet] getName]]
foreach gate [insts_of ICG*] {
  set net [[$gate findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend clk_nets [$net getName]
  }
}
set clk_nets [concat $clk_nets $free_nets]

# The platform's clock wire estimate is for thin layers, and the tree runs on M5 and M6. Leaf clusters are
# kept within 20 um: at the default 50 um, 37 register clock pins of run slice H had up to 110 ps of slew at the
# typical corner (limit 60 ps), behind leaf buffers of 9 to 11 sinks.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable -sink_clustering_max_diameter 20 -repair_clock_nets -clk_nets [join $clk_nets " "]

# The trunk buffer was put at the mux's centre, off the sites: it is legalised with the rest from here on
$trunk_buffer setPlacementStatus PLACED

# The roots of the top's branches, which a delay line shifts as one: the early buffer and the chain's input
set tree_roots [loads_of $trunk]
set csr_tree_roots [loads_of [[$csr_mux findITerm Y] getNet]]

# Clocks as constrained, propagated through the new tree
read_sdc constraints/pbuf_slice.sdc
set_propagated_clock [all_clocks]

# Long leaves. Where a gate's registers lie scattered, a leaf of the tree builder spans up to 50 um, and in run
# slice H such leaves left 37 register clock pins over the 60 ps slew limit at the typical corner. A net whose
# registers see more than 50 ps at the slow corner on the placement estimate is split by location into two halves.
# Where a buffer drives it, the buffer keeps the first half and a copy of it on the same input net takes the
# second, so that the registers stay at the depth of the rest of the tree. Build 13 put each half behind a buffer
# of its own instead, and two rounds of that made 30 leaves two levels deeper: the scrubber's counters, a scan
# chain's last register among them, came 100 ps after the registers' mean, beyond signoff's port-register limit.
# A gate's leaf still gets a buffer for each half.
set split_nets 0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set long_nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= 50.0} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {[lsearch -exact $long_nets $net] < 0} {
      lappend long_nets $net
    }
  }
  set copies 0
  foreach net $long_nets {
    set loads [loads_of $net]
    set half [expr {([llength $loads] + 1) / 2}]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    set halves [split_by_location $loads $half]
    set centres {}
    foreach group $halves {
      set xs [lmap load $group {lindex [centre_um [[$load getInst] getBBox]] 0}]
      set ys [lmap load $group {lindex [centre_um [[$load getInst] getBBox]] 1}]
      lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && [llength $halves] == 2} {
      lassign [lindex $centres 0] x y
      $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      lassign [lindex $centres 1] x y
      set copy [odb::dbInst_create $block [$driver getMaster] clock_split_$split_nets]
      set copy_net [odb::dbNet_create $block clock_split_${split_nets}_out]
      $copy_net setSigType CLOCK
      foreach load [lindex $halves 1] {
        $load disconnect
        $load connect $copy_net
      }
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $copy setPlacementStatus PLACED
      incr split_nets
      incr copies
      continue
    }
    foreach group $halves centre $centres {
      buffer_loads clock_split_$split_nets BUFx12f_ASAP7_75t_R $group {*}$centre
      incr split_nets
    }
  }
  puts "cts: split round $round, [llength $long_nets] clock nets over 50 ps, $copies split by a copy of their buffer"
}

# Partition clock pins: a buffer at the centre on the top's trunk and one beside each column's pins, 3 um into
# the spine. Sharing the trunk puts the mux, the trunk buffer and the spine wire on the common path of every path
# between the partitions and the top's registers, where the 5% derates cancel; with a trunk of its own from the
# mux only the mux was common.
set xs [lmap iterm $partition_clocks {lindex [centre_um [$iterm getBBox]] 0}]
set ys [lmap iterm $partition_clocks {lindex [centre_um [$iterm getBBox]] 1}]
foreach iterm $partition_clocks {
  $iterm connect $core_root
}
set hub_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
set hub_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
set west {}
set east {}
foreach iterm $partition_clocks x $xs {
  if {$x < $hub_x} {
    lappend west $iterm
  } else {
    lappend east $iterm
  }
}
set column_inputs {}
foreach side [list $west $east] name {west east} {
  set side_x [expr {[tcl::mathop::+ {*}[lmap iterm $side {lindex [centre_um [$iterm getBBox]] 0}]] / [llength $side]}]
  set side_x [expr {$side_x < $hub_x ? $side_x + 3.0 : $side_x - 3.0}]
  lappend column_inputs [[buffer_loads clock_partitions_$name BUFx16f_ASAP7_75t_R $side $side_x $hub_y] findITerm A]
}
set hub [buffer_loads clock_partitions_centre BUFx16f_ASAP7_75t_R $column_inputs $hub_x $hub_y]
set hub_input [$hub findITerm A]
$hub_input disconnect
$hub_input connect $trunk

# The divider and the CSR mux's test-mode input start on the core mux output, the earliest point of the core clock
$divider_clock connect $core_root
$bypass_clock connect $core_root

# Both stand beside the PLL, about 100 um north of the mux. A buffer beside the mux drives that wire and a buffer
# beside each pin ends it, because the wire's own RC puts over 100 ps of slew at its far end at TT whatever drives
# it, against the 60 ps limit at a register's clock pin. Pins within 10 um of each other share one end buffer.
buffer_loads clock_north_drive BUFx8_ASAP7_75t_R [list $divider_clock $bypass_clock] $mux_x $mux_y
lassign [centre_um [$divider_clock getBBox]] divider_x divider_y
lassign [centre_um [$bypass_clock getBBox]] bypass_x bypass_y
if {abs($divider_x - $bypass_x) + abs($divider_y - $bypass_y) <= 10.0} {
  buffer_loads clock_north_end BUFx4_ASAP7_75t_R [list $divider_clock $bypass_clock] $divider_x $divider_y
} else {
  buffer_loads clock_north_end BUFx4_ASAP7_75t_R [list $divider_clock] $divider_x $divider_y
  buffer_loads clock_north_bypass BUFx4_ASAP7_75t_R [list $bypass_clock] $bypass_x $bypass_y
}
puts [format "cts: divider clock pin at %.1f, %.1f um, CSR mux test-mode input at %.1f, %.1f um, mux at %.1f, %.1f um" \
  $divider_x $divider_y $bypass_x $bypass_y $mux_x $mux_y]
estimate_parasitics -placement

# Puts delay buffers ahead of the load pins, beside the first, until the lag that the measure returns (how early
# the load pins' side is) is within half a buffer's delay, or 15 ps where the first buffer also took a long wire's
# delay. After the first buffer, each round adds as many as the last round's delay for each buffer says still fit.
# A round that leaves the two sides further apart is taken out again.
set delay_cell [dict get $settings CLOCK_DELAY_CELL]
proc delay_line {tag loads measure} {
  set lag [{*}$measure]
  set step 0.0
  set count 0
  while {$lag > [expr {max(min($step, 30.0) / 2.0, 5.0)}]} {
    set round [expr {$step > 0.0 ? max(1, int($lag / $step)) : 1}]
    if {$count + $round > 60} {
      error "delay_line $tag: $count buffers and still [format %.1f $lag] ps early"
    }
    set added {}
    for {set index 0} {$index < $round} {incr index} {
      set first [lindex $loads 0]
      lassign [centre_um [$first getBBox]] x y
      set buffer [buffer_loads clock_delay_${tag}_[expr {$count + $index}] $::delay_cell $loads $x $y]
      lappend added $buffer
      set loads [list [$buffer findITerm A]]
    }
    estimate_parasitics -placement
    set after [{*}$measure]
    if {abs($after) > abs($lag)} {
      foreach buffer [lreverse $added] {
        remove_buffer $buffer
      }
      estimate_parasitics -placement
      puts [format "delay_line %s: a round of %d took the lag from %.1f to %.1f ps and was taken out" \
        $tag $round $lag $after]
      break
    }
    incr count $round
    set step [expr {($lag - $after) / $round}]
    set lag $after
  }
  puts [format "delay_line %s: %d buffers, %.1f ps left (%.1f ps a buffer)" $tag $count $lag $step]
  return $count
}

# How early one side is against the other, in ps
proc top_mean {} {
  return [mean_clock_arrival core_clk slow]
}
proc gate_early {pins} {
  return [expr {[top_mean] - [mean_arrival_ps $pins core_clk slow]}]
}
proc sram_early {pin} {
  return [expr {[top_mean] - [clock_arrival_ps $pin core_clk slow]}]
}
proc top_early {} {
  return [expr {[partition_arrival_ps slow] - [top_mean]}]
}
proc partitions_early {} {
  return [expr {-[top_early]}]
}
proc bypass_early {} {
  return [expr {[clock_arrival_ps u_clocking.u_csr_clk_mux.u_mux/A1 csr_clk slow] -
    [clock_arrival_ps u_clocking.u_csr_clk_mux.u_mux/B1 core_clk slow]}]
}
proc csr_early {} {
  return [expr {[top_mean] - [mean_clock_arrival csr_clk slow]}]
}

# Register groups: the registers behind each clock gate, and those that the tree builder's register tree
# reaches without a gate. A group that the tree left early waits behind delay buffers at its gate's clock pin
# (or its tree root's input), until it is within half a buffer of the target, the 90th percentile of the
# groups' mean arrivals at the start. A group later than that stays as it is, since a delay can only be added.
# All groups move in one round, so that a round costs one timing update, and a group behind a gate that moved
# waits for the next round.
proc gate_ahead {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    return $driver
  }
  return ""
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

set groups {}
foreach gate [clock_gates] {
  set pins [gated_register_pins $gate]
  if {[llength $pins]} {
    lappend groups [list [$gate findITerm CLK] $pins]
  }
}
# The tree builder's clock-net repair clones some of the free registers' buffers (clone_N_clock_free_M), and their
# registers form groups too. Left out, the egress select copies in the south-east field stayed 200 ps early.
foreach inst [$block getInsts] {
  if {[regexp {^(clone_[0-9]+_)?clock_free_[0-9]+$} [$inst getName]]} {
    set pins [free_register_pins [[$inst findITerm Y] getNet]]
    if {[llength $pins]} {
      lappend groups [list [$inst findITerm A] $pins]
    }
  }
}

# The check registers take the partitions' read data and the syndrome formed from it, with 132.7 ps of setup to
# spare at probe C1's global route, and feed the egress next-beat word. Their groups aim earlier than the rest, so that the hold of the
# read data needs no buffers among the check stage's congested wiring, and the next-beat path gains as much. With
# the partitions' early clock-to-output arcs, that hold missed by about 41 ps at the slow corner.
#
# Port fields. The input budgets count from the register nearest the mean arrival, so a west field register
# clocked after that mean needs as much more hold delay on its input, among the field's congested wiring. In
# study K6 the ingress registers stood about 70 ps after the mean at the slow corner and 80 ps at the fast one,
# which took nine hold buffers an input. Their groups aim WEST_FIELD_CLOCK_ADVANCE_PS ahead of the registers'
# mean arrival. The east field's groups in the north and south strips hold the select copies that out_ready
# reaches 190 um from its pin in the channel, and the A and B registers that the next-beat word reaches from the
# spine; they aim EAST_STRIP_CLOCK_DELAY_PS after that mean, from the output paths' setup slack of over 100 ps.
# Both stay inside the port registers' limit of 5% of the period from the mean. The field groups aim at the mean
# as each round measures it, and not at the target: the check registers' advance holds the mean about 14 ps under
# the target, which in study L2 put the east strips' groups 54 ps after the mean.
set check_advance [dict get $settings CHECK_CLOCK_ADVANCE_PS]
set west_advance [dict get $settings WEST_FIELD_CLOCK_ADVANCE_PS]
set east_delay [dict get $settings EAST_STRIP_CLOCK_DELAY_PS]
set channel [lindex [dict get $regions bands] 1]

# The balance measures the slow corner only. A field branch's long wires keep their delay at the fast corner
# while its buffers halve theirs, so its registers move against the mean between the corners, by these amounts
# (fast minus slow, ps, by band from south to north) in study L5: the south-west field 35 ps later, the north-west
# 27 ps earlier. A field group aims half its band's shift off its aim at the slow corner, and stays within 38 ps
# of the mean there.
set corner_shift {west {0 35.0 1 19.0 2 -27.0} east {0 11.0 1 9.0 2 15.0}}
# A group's aim: {target offset} or {mean offset}
proc group_aim {pins} {
  set inst [$::block findInst [file dirname [lindex $pins 0]]]
  if {[string match u_check.* [$inst getName]]} {
    return [list target [expr {-$::check_advance}]]
  }
  set iterm [$inst findITerm [file tail [lindex $pins 0]]]
  set field [field_of $iterm]
  if {$field eq "spine"} {
    return [list target 0.0]
  }
  set band [band_of $iterm]
  if {$field eq "west"} {
    set aim [expr {-$::west_advance}]
  } elseif {$band != 1} {
    set aim $::east_delay
  } else {
    set aim 0.0
  }
  set aim [expr {$aim - [dict get $::corner_shift $field $band] / 2.0}]
  return [list mean [expr {max(-38.0, min(38.0, $aim))}]]
}

# The delay a buffer adds is measured after each round from the groups that moved, and the next round's counts
# use it. With a fixed 20 ps for BUFx2, which gives 25 to 30 ps at the slow corner, study K6's long lines
# overshot their target by up to 40 ps.
set group_delay_ps [dict get $settings CLOCK_DELAY_CELL_PS]
set group_buffers 0
set target ""
set aims [lmap group $groups {group_aim [lindex $group 1]}]
for {set round 0} {$round < 6} {incr round} {
  set plan [dict create]
  set registers_mean [top_mean]
  set means {}
  foreach group $groups {
    lassign $group input pins
    lappend means [mean_arrival_ps $pins core_clk slow]
  }
  if {$target eq ""} {
    set sorted [lsort -real $means]
    set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
    puts [format "cts: %d register groups from %.1f to %.1f ps, target %.1f ps" [llength $groups] \
      [lindex $sorted 0] [lindex $sorted end] $target]
  } elseif {[info exists moved_means]} {
    set steps {}
    dict for {input before} $moved_means {
      set index [lsearch -exact -index 0 $groups $input]
      lappend steps [expr {([lindex $means $index] - $before) / [dict get $plan_before $input]}]
    }
    if {[llength $steps]} {
      set group_delay_ps [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
      puts [format "cts: %.1f ps a delay buffer, the median of %d groups" $group_delay_ps [llength $steps]]
    }
  }
  foreach group $groups mean $means aim $aims {
    lassign $aim base offset
    set aimed [expr {($base eq "mean" ? $registers_mean : $target) + $offset}]
    set count [expr {int(floor(($aimed - $mean) / $group_delay_ps + 0.5))}]
    if {$count >= 1} {
      dict set plan [lindex $group 0] $count
    }
  }
  set moved 0
  set moved_means [dict create]
  set plan_before [dict create]
  dict for {input count} $plan {
    set ahead [gate_ahead $input]
    if {$ahead ne "" && [dict exists $plan [$ahead findITerm CLK]]} {
      continue
    }
    set index [lsearch -exact -index 0 $groups $input]
    dict set moved_means $input [lindex $means $index]
    dict set plan_before $input $count
    set loads [list $input]
    lassign [centre_um [$input getBBox]] x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [buffer_loads clock_delay_group_$group_buffers $delay_cell $loads $x $y]
      set loads [list [$buffer findITerm A]]
      incr group_buffers
    }
    incr moved
  }
  puts "cts: group round $round, $moved groups delayed, $group_buffers buffers in all"
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}
set aim_means [dict create]
foreach group $groups aim $aims {
  dict lappend aim_means $aim [mean_arrival_ps [lindex $group 1] core_clk slow]
}
dict for {aim values} $aim_means {
  lassign $aim base offset
  puts [format "cts: groups aimed %+.0f ps from the %s: %d, mean %.1f ps (target %.1f ps, registers' mean %.1f ps)" \
    $offset $base [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $target [top_mean]]
}

# SRAMs: the tree builder puts them on a macro tree of their own, which reaches them ahead of the registers
set index 0
foreach inst [insts_of fakeram*] {
  delay_line sram_$index [list [$inst findITerm clk]] [list sram_early [$inst getName]/clk]
  incr index
}

# Partitions against the top's registers: the earlier side waits
puts [format "cts: partition insertion %.1f ps in the view, registers %.1f ps after the top's" \
  [partition_insertion_ps slow] [top_early]]
if {[top_early] > 0} {
  delay_line top $tree_roots top_early
} else {
  delay_line partitions [list $hub_input] partitions_early
}

# Divider flop. Shift mode times every register against the scan clock's mean arrival, and at the mux output
# the divider flop was 0.63 ns ahead of that mean in run slice H, against a limit of 0.5 ns. A line at its clock
# pin puts it 450 ps ahead of the top's mean, and the CSR line below is shorter by as much.
proc divider_early {} {
  return [expr {[top_mean] - 450.0 - [clock_arrival_ps u_clocking.u_div_q/CLK core_clk slow]}]
}
delay_line divider [list $divider_clock] divider_early

# CSR domain against the core: the test-mode input of the CSR mux waits for the divided clock, then the CSR
# tree waits for the core registers
delay_line bypass [list $bypass_clock] bypass_early
delay_line csr $csr_tree_roots csr_early

# Legalise the new buffers
detailed_placement
estimate_parasitics -placement

# Group trim. Legalising moves the delay buffers, most in the crowded port fields, and in study L4 the west field's
# groups came 28 ps later than balanced. Each group's line is shortened or lengthened once more towards its aim.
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
set registers_mean [top_mean]
set means [lmap group $groups {mean_arrival_ps [lindex $group 1] core_clk slow}]
set trimmed 0
foreach group $groups aim $aims mean $means {
  lassign $group input pins
  lassign $aim base offset
  set aimed [expr {($base eq "mean" ? $registers_mean : $target) + $offset}]
  set count [expr {int(floor(($aimed - $mean) / $group_delay_ps + 0.5))}]
  if {$count < 0} {
    foreach buffer [lrange [line_ahead $input] 0 [expr {-$count - 1}]] {
      remove_buffer $buffer
      incr trimmed -1
    }
  } elseif {$count > 0} {
    set loads [list $input]
    lassign [centre_um [$input getBBox]] x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [buffer_loads clock_delay_group_$group_buffers $delay_cell $loads $x $y]
      set loads [list [$buffer findITerm A]]
      incr group_buffers
      incr trimmed
    }
  }
}
puts "cts: group trim, $trimmed buffers net"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set aim_means [dict create]
foreach group $groups aim $aims {
  dict lappend aim_means $aim [mean_arrival_ps [lindex $group 1] core_clk slow]
}
dict for {aim values} $aim_means {
  lassign $aim base offset
  puts [format "cts: after the trim, groups aimed %+.0f ps from the %s: mean %.1f ps (registers' mean %.1f ps)" \
    $offset $base [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [top_mean]]
}

# Timing with port budgets that count from the built tree
read_constraints_with_tree constraints/pbuf_slice.sdc
report_stage $build/reports/6_cts_tree_slow
report_clocks $build/reports/6_cts_tree_slow

# Setup, then hold with a margin for the flat timing
repair_timing -setup -verbose
set deferred [defer_field_hold]
repair_hold -hold_margin [dict get $settings HOLD_MARGIN_PS] -verbose
restore_field_hold $deferred
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage $build/reports/6_cts_slow
report_clocks $build/reports/6_cts_slow
report_clock_skew -digits 1 > $build/reports/6_cts_skew_slow.rpt

# Setup slack for the fast and shift sessions' hold repair, and the nets that those repairs leave alone
write_slacks [setup_slacks 300] $build/6_cts_slow.setup
set critical [setup_critical_nets 100]
write_slacks $critical $build/6_cts_slow.critical
puts "cts: [dict size $critical] nets with under 100 ps of setup slack"


# New cells' supply pins
global_connect
write_db $build/6_cts_slow.odb
