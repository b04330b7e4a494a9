# Clock-tree stage of the data-bank partition: the trunk below the root gate, the tree below the trunk, then
# setup repair
#
# The tree builder, left to itself, put the register-level gates on one macro tree with the SRAMs, which spread
# over the whole partition, so that the gates were reached only behind three buffers, and it moved the root gate
# to the middle of the partition, 128 um of wire from the clock pin. Together that was about 300 ps of the
# 510 ps of insertion at the slow corner. The root gate now stays beside the clock pin, where placement put
# it, and drives three buffers beside it: one for the register-level gates, one for its own registers and one
# for the SRAMs. The tree builder builds only below those and below each gate, and delay buffers then bring
# the root gate's own registers and each SRAM to the gated registers' mean arrival.
#
# The tree and setup repair see the slow corner alone, because the delay lines are set on one corner's
# arrivals.

source flow/common/settings.tcl
set platform_corners {slow SS}
source flow/common/platform.tcl
source flow/common/clock_balance.tcl
set settings [read_settings flow/bank/settings.mk]
set build build/bank
read_db $build/5_detail.odb
apply_platform_settings
read_sdc constraints/pbuf_bank.sdc

set block [ord::get_db_block]

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
}

# A buffer ahead of the load pins, at (x, y) in database units, driving them on a new net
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
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A buffer ahead of one pin, beside it
proc delay_pin {name iterm} {
  set box [$iterm getBBox]
  return [buffer_loads $name BUFx12f_ASAP7_75t_R [list $iterm] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Trunk beside the root gate
set root [$block findInst u_root_gate.u_icg]
lassign [$root getLocation] root_x root_y
set gates {}
set registers {}
set srams {}
foreach load [loads_of [[$root findITerm GCLK] getNet]] {
  set master [[[$load getInst] getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $load
  } elseif {[string match fakeram* $master]} {
    lappend srams $load
  } else {
    lappend registers $load
  }
}
set gate_buffer [buffer_loads clock_gates BUFx16f_ASAP7_75t_R $gates $root_x $root_y]
set register_buffer [buffer_loads clock_registers BUFx12f_ASAP7_75t_R $registers $root_x $root_y]
set sram_buffer [buffer_loads clock_srams BUFx12f_ASAP7_75t_R $srams $root_x $root_y]
set clk_nets {}
foreach buffer [list $register_buffer $sram_buffer] {
  lappend clk_nets [[[$buffer findITerm Y] getNet] getName]
}
foreach load $gates {
  lappend clk_nets [[[[$load getInst] findITerm GCLK] getNet] getName]
}

# The platform's clock wire estimate is for thin layers, and the tree runs on M5 and M6.
set_wire_rc -clock -layer M5

# Tree below the trunk and the gates. Leaf clusters of at most 16 registers within 30 um: the tree builder's
# own choice, about 6 registers a leaf, made each gate's tree one level deeper and put 480 dummy loads on it.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 -repair_clock_nets \
  -clk_nets [join $clk_nets " "]

# The tree builder moves the driver of each net it builds to the middle of its sinks, which left the root gate
# driving 170 um of trunk. The trunk buffers go back beside it, and each gate stays in the middle of its
# registers.
foreach buffer [list $register_buffer $sram_buffer] {
  $buffer setLocation $root_x $root_y
}

# Port budgets count from the registers' mean clock arrival once the tree exists
estimate_parasitics -placement
read_constraints_with_tree constraints/pbuf_bank.sdc

# Branches named in -clk_nets are not balanced by the tree builder. The earlier of the gated registers and the
# root gate's own registers waits behind delay buffers at its trunk buffer, until their mean arrivals are
# within half a buffer's delay (a BUFx12f adds about 22 ps at the slow corner).
set step 22.0
set gated [sink_pins_below [[$gate_buffer findITerm Y] getNet]]
set direct [sink_pins_below [[$register_buffer findITerm Y] getNet]]
set count 0
while {1} {
  set lag [expr {[mean_arrival $gated] - [mean_arrival $direct]}]
  puts [format "cts: root gate's registers %.1f ps ahead of the gated registers" $lag]
  if {abs($lag) < $step / 2.0 || $count >= 20} {
    break
  }
  delay_pin clock_delay_$count [[expr {$lag > 0 ? $register_buffer : $gate_buffer}] findITerm A]
  incr count
  estimate_parasitics -placement
}

# Each SRAM gets a buffer beside its clock pin, so that no leaf wire of the macro tree ends on the pin's
# 25 fF, and waits there for the registers' mean arrival
set target [mean_arrival [concat $gated $direct]]
foreach sram $srams {
  set name [[$sram getInst] getName]
  set pin [[delay_pin clock_${name} $sram] findITerm A]
  estimate_parasitics -placement
  set count 0
  while {[set early [expr {$target - [clock_pin_arrival $sram]}]] > $step / 2.0 && $count < 20} {
    set pin [[delay_pin clock_delay_${name}_$count $pin] findITerm A]
    incr count
    estimate_parasitics -placement
  }
  puts [format "cts: %s, %d delay buffers, %.1f ps early" $name $count $early]
}

detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1

repair_timing -setup -verbose
detailed_placement
check_placement -verbose
write_db $build/6_1_tree.odb
