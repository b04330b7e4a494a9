# Data-bank partition (pbuf_bank), times in ps and loads in fF

# SIGNOFF_MODE selects func or shift. Unset, the flow times one merged view: the core clock with test_mode and
# scan_en free, so that the shift paths between scan flops get hold repair at the tighter period.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "pbuf_bank.sdc: unknown mode $mode"
}

# Clock
if {$mode eq "shift"} {
  create_clock -name scan_clk -period 10000 [get_ports clk]
  set clock scan_clk
} else {
  create_clock -name core_clk -period 941 [get_ports clk]
  set clock core_clk
}
set period [get_property [get_clocks $clock] period]
set_clock_uncertainty -setup 28 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# Test pins
if {$mode eq "func"} {
  # Functional mode holds test mode and shift off.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Scan_en stays free in shift mode, so that this one mode times shift, capture and the enable tree.
  set_case_analysis 1 [get_ports test_mode]
}

# In the merged flow view scan_en changes only in shift, whose scan clock has ten core periods, so its
# paths get ten cycles for setup. Hold stays at the launching edge.
if {$mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so their delays carry 10% in place of 5%, and their
# setup checks 10% more. An early check derate would shrink their hold requirement, so there is none.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]

# Drivers and loads at the pins. The partition's timing views are written with BANK_TIMING_VIEW set and no
# driving cell, because write_timing_model would add that cell's delay to every arc.
if {![info exists ::env(BANK_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]
set budget [expr {0.6 * $period}]

# Commands and reset from the top's scheduler registers
set gate_enables [get_ports {bank_act cmd_stage cmd_correct}]
set commands [get_ports {rst_n slot[*] cmd_write cmd_inject cmd_inj_bit[*] cmd_zero cmd_read cmd_repair cmd_scrub \
  cmd_reread cmd_hold cmd_addr[*]}]
set_input_delay {*}$outside -max $budget $commands
set_input_delay {*}$outside -min 0 $commands

# The early clock enable and the two commands that open the staging and correction registers' clock gates
# reach a gate's enable check. A gate's clock pin is reached before the registers by most of the tree's
# insertion delay, so these get a smaller share of the cycle.
set_input_delay {*}$outside -max [expr {0.20 * $period}] $gate_enables
set_input_delay {*}$outside -min 0 $gate_enables

# Write data from the top's ingress registers
set_input_delay {*}$outside -max $budget [get_ports {wr_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {wr_data[*]}]

# Read data and status to the top's check and scheduler registers
set results [get_ports {rd_data[*] col_err wq_full}]
set_output_delay {*}$outside -max $budget $results
set_output_delay {*}$outside -min 0 $results

# Scan
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max $budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
