# Packet buffer slice (pbuf_slice), times in ps and loads in fF

# SIGNOFF_MODE selects func or shift. Unset, the flow times one merged view: the functional clocks with scan_en
# free, so that the shift paths between scan flops get hold repair at the core period.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "pbuf_slice.sdc: unknown mode $mode"
}
set functional [expr {$mode ne "shift"}]

# Clock mux and divider cells of pbuf_clocking, by their flat names
set pll_clock_pin [get_pins u_pll/CLKOUT]
set divider_clock_pin [get_pins u_clocking.u_div_q/CLK]
set divider_buffer_pin [get_pins u_clocking.u_csr_clk_buf/Y]

# Test pins
if {$functional} {
  # Functional modes select the PLL clock and the divided CSR clock in both clock muxes.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Shift mode runs every register on scan_clk through both clock muxes. Scan_en stays free, so this one mode
  # times shift, capture and the scan-enable tree.
  set_case_analysis 1 [get_ports test_mode]
}
if {$mode eq "func"} {
  # Signoff's functional mode holds shift off.
  set_case_analysis 0 [get_ports scan_en]
}

# In the merged flow view scan_en changes only in shift, whose scan clock has ten core periods, so its paths
# get ten cycles for setup, as in the partition. Hold counts in capture cycles (-end), because the CSR
# registers capture at half the rate of the launching core clock.
if {$mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold -end 9 -from [get_ports scan_en]
}

# Reference clock, which keeps the PLL's lock output timed in shift mode too
create_clock -name ref_clk -period 6400 [get_ports ref_clk]

# Core clock
if {$functional} {
  # The PLL output is the root of the core clock. The reference clock ends at the PLL.
  create_clock -name core_clk -period 941 $pll_clock_pin
}

# CSR clock
if {$functional} {
  # Defined on the buffer after the divider flop, because a generated clock on the flop's own output stops the
  # clock tree builder.
  create_generated_clock -name csr_clk -divide_by 2 -source $divider_clock_pin -master_clock core_clk \
    $divider_buffer_pin
}

# Forwarded CSR clock
if {$functional} {
  # The AXI4-Lite master outside is clocked by csr_clk_out, so the north-edge budgets count from this port.
  create_generated_clock -name csr_clk_out -divide_by 1 -source $divider_buffer_pin -master_clock csr_clk \
    [get_ports csr_clk_out]
}

# Scan clock
if {!$functional} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  # In shift mode the forwarded clock port carries scan_clk.
  create_generated_clock -name csr_clk_out -divide_by 1 -source [get_ports scan_clk] -master_clock scan_clk \
    [get_ports csr_clk_out]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so their delays and checks carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]

# The PLL's views are written from its datasheet rather than characterised, so it carries 10% as well.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */core_pll]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */core_pll]

# Drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]
if {$functional} {
  set_load 3.0 [get_ports {in_ready rd_ready}]
}
set_load 10.0 [get_ports {out_*}]
set_load 10.0 [get_ports {s_axi_* irq pll_locked}]
set_load 10.0 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# West edge: ingress and read requests from an abutting pipeline
if {$functional} {
  set outside [at_mean_arrival core_clk]
  set west_inputs [get_ports {in_valid in_data[*] in_addr[*] rd_valid rd_addr[*]}]
  set_input_delay {*}$outside -max 380 $west_inputs
  set_input_delay {*}$outside -min 0 $west_inputs
  set_output_delay {*}$outside -max 380 [get_ports {in_ready rd_ready}]
  set_output_delay {*}$outside -min 0 [get_ports {in_ready rd_ready}]
}

# East edge: egress across a channel
if {$functional} {
  set_input_delay {*}$outside -max 470 [get_ports out_ready]
  set_input_delay {*}$outside -min 0 [get_ports out_ready]
  set east_outputs [get_ports {out_valid out_data[*] out_last out_error}]
  set_output_delay {*}$outside -max 470 $east_outputs
  set_output_delay {*}$outside -min 0 $east_outputs
}

# North edge: AXI4-Lite and status against the forwarded clock
if {$functional} {
  set forwarded [at_mean_arrival csr_clk_out]
  set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                             s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
  set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                              s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq pll_locked}]
  set_input_delay {*}$forwarded -max 940 $axi_inputs
  set_input_delay {*}$forwarded -min 0 $axi_inputs
  set_output_delay {*}$forwarded -max 940 $axi_outputs
  set_output_delay {*}$forwarded -min 0 $axi_outputs
}

# South edge: scan
if {$mode eq "shift"} {
  set outside [at_mean_arrival scan_clk]
  set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*] scan_en}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en}]
  set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
} else {
  # Outside shift the scan pins take a tenth of the core period, so that the flow repairs hold on the hops
  # between scan flops at that period.
  set_input_delay {*}$outside -max 94 [get_ports {scan_in[*] scan_en}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en}]
  set_output_delay {*}$outside -max 94 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
}

# PLL control: static configuration and the PLL's own reset, from the chip's reference-clock domain
if {$functional} {
  set pll_inputs [get_ports {pll_cfg[*] pll_rst}]
  set_input_delay -clock ref_clk -max 3200 $pll_inputs
  set_input_delay -clock ref_clk -min 0 $pll_inputs
}

# Functional ports in shift mode
if {$mode eq "shift"} {
  # The tester drives and samples the functional pins in capture cycles with the scan pins' timing.
  set tester_inputs [get_ports {in_valid in_data[*] in_addr[*] rd_valid rd_addr[*] out_ready
                                s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                                s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
  set tester_outputs [get_ports {in_ready rd_ready out_valid out_data[*] out_last out_error
                                 s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                                 s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq pll_locked}]
  set_input_delay {*}$outside -max 4000 $tester_inputs
  set_input_delay {*}$outside -min 0 $tester_inputs
  set_output_delay {*}$outside -max 4000 $tester_outputs
  set_output_delay {*}$outside -min 0 $tester_outputs
  # In test mode rst_n drives every synchronised reset directly, as a scan-controlled input, and the PLL
  # pins are held by the tester.
  set tester_statics [get_ports {rst_n s_axi_aresetn pll_cfg[*] pll_rst}]
  set_input_delay {*}$outside -max 4000 $tester_statics
  set_input_delay {*}$outside -min 0 $tester_statics
}

# Asynchronous inputs and the lock crossing
if {$functional} {
  # rst_n and s_axi_aresetn assert asynchronously and are released through each domain's synchroniser, so the
  # assertion path gets a one-cycle bound and no hold check.
  set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
  set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
}
# The PLL lock is asynchronous to every clock and enters through synchronisers (and the divider's reset
# synchroniser), so it gets the same bound and no hold check. Its Liberty launches it from REFCLK, so the
# bound names the pin it passes.
set_max_delay 941 -ignore_clock_latency -through [get_pins u_pll/LOCK]
set_false_path -hold -through [get_pins u_pll/LOCK]

# Egress next-beat word
if {$functional} {
  # A and B share one next-beat word, which the copies of b_load steer: A loads only with a_load, when the copies
  # are low and the word is A's, and B only with b_load, when they are high and it is B's (the clock gates see
  # those enables). The two loads are never high together and every copy equals b_load (formal/egress_loads.sby). The registers that form only the other register's word therefore reach A or B
  # through the word on no cycle that loads it: B's data select copies and the syndrome selects of beats 1 and 3
  # into A, and A's data select copies, the syndrome select of beat 2 and the check register, which feeds beat 0
  # into A alone, into B.
  set_false_path -from [get_cells {u_egress.b_first_copy_q* u_egress.select_q[1]* u_egress.select_q[3]*}] \
    -to [get_pins {u_egress.a_data_q*/D}]
  set_false_path -from [get_cells {u_egress.a_due_copy_q* u_egress.select_q[2]* u_check.beats* u_check.syndrome* \
    u_check.mask_q*}] -to [get_pins {u_egress.b_data_q*/D}]
}
