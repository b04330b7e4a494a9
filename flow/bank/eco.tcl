# ECO stage of the data-bank partition: the last slew, setup and hold misses of the routed database, repaired
# by sizing and buffering, with only the touched nets routed again

source flow/common/settings.tcl
source flow/common/platform.tcl
set settings [read_settings flow/bank/settings.mk]
set build build/bank
read_db $build/8_final.odb
apply_platform_settings
read_spef -corner slow $build/8_final.spef
read_spef -corner fast $build/8_final.spef
read_constraints_with_tree constraints/pbuf_bank.sdc
set_routing_layers -signal [dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER] \
  -clock M4-[dict get $settings MAX_ROUTING_LAYER]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# What each instance was before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# A small margin covers the difference between this session's parasitics and the next extraction
set margin 15
remove_fillers
global_route -start_incremental

# Early port registers
#
# A few port registers hang on an upper level of their gated tree, beside its leaf buffers, and are clocked
# up to 55 ps before the registers' mean arrival at the slow corner, where the port skew limit is 5% of the
# period (47 ps). Each one that is more than 35 ps early gets up to three delay buffers ahead of its clock
# pin. This costs it input hold from the top, which the hold repair below covers.
proc slow_clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ \S+ \^ \(clock prop\)} [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Registers that an input port reaches at D, or that reach an output port, through buffers and inverters
set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set chain [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
      set register [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}]
      if {[$bterm getIoType] eq "INPUT" && [$term isInputSignal]} {
        if {$chain} {
          lappend pending [[$inst findITerm Y] getNet]
        } elseif {$register && [[$term getMTerm] getName] eq "D"} {
          lappend port_registers $inst
        }
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$term isOutputSignal]} {
        if {$chain} {
          lappend pending [[$inst findITerm A] getNet]
        } elseif {$register} {
          lappend port_registers $inst
        }
      }
    }
  }
}
set port_registers [lsort -unique $port_registers]
puts "eco: [llength $port_registers] port registers"

set early_limit 35
set mean [mean_clock_arrival core_clk slow]
foreach inst $port_registers {
  set pin [get_pins [$inst getName]/CLK]
  set count 0
  while {[set early [expr {$mean - [slow_clock_arrival $pin]}]] > $early_limit && $count < 3} {
    incr count
    puts [format "eco: %s clocked %.1f ps early, delay buffer %d" [$inst getName] $early $count]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name clock_delay -net_name clock_delay_net
    set mean [mean_clock_arrival core_clk slow]
  }
  if {$count > 0} {
    puts [format "eco: %s now %.1f ps early" [$inst getName] $early]
  }
}

repair_design
repair_timing -setup -setup_margin $margin -verbose
repair_timing -hold -hold_margin [dict get $settings HOLD_MARGIN_PS] -verbose
detailed_placement

# Instances that are new, resized or moved lose the wires of their signal nets
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/9_eco_congestion.rpt
detailed_route -output_drc $build/reports/9_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/9_eco_antennas.rpt

# Fill again, then the database and DEF before extraction
set fillers {}
foreach vt {R L} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $build/9_eco.odb
write_def $build/9_eco.def
write_verilog $build/9_eco.v
write_verilog -include_pwr_gnd $build/9_eco_pg.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/9_eco.spef
