# Packet buffer slice: the top level, with the four data-bank partitions as one hardened macro
include = "signoff/pbuf_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/slice/1_synth.v"
odb = "build/slice/9_eco.odb"
gds = "build/slice/9_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/pbuf_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbuf_slice.sdc"]

# SRAMs of the row-parity store, with the project's overwrite models in place of the kit's. The models
# read a fault hook that the testbench sets.
[[macro]]
name = "fakeram_256x128"
model = ["models/pbuf_sram_fault.sv", "models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/pbuf_sram_fault.sv", "models/fakeram7_64x256.sv"]

# PLL: a black box with the project's abstract, timing views and behavioural model
[[macro]]
name = "core_pll"
lef = "views/core_pll.lef"
lib = { slow = "views/core_pll_ss.lib", typical = "views/core_pll_tt.lib", fast = "views/core_pll_ff.lib" }
model = ["models/core_pll_model.sv"]

# Data-bank partition, hardened at its own level, with the views of its bank-views stage
[[macro]]
name = "pbuf_bank"
lef = "build/bank/views/pbuf_bank.lef"
gds = "build/bank/9_eco.gds"
lib = { slow = "build/bank/views/pbuf_bank_slow.lib", typical = "build/bank/views/pbuf_bank_typical.lib", fast = "build/bank/views/pbuf_bank_fast.lib" }

# The reference clock stays defined in shift mode, where it times the PLL's lock output into its synchroniser
[[timing.clock]]
name = ["ref_clk"]
modes = ["shift"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.028]

# Budgets that the specification leaves open. In shift mode the tester drives and samples the functional
# pins in capture cycles with the scan pins' timing. The PLL's configuration and reset come from the chip's
# reference-clock domain and are static while the PLL runs. Outside shift the scan pins are timed at the core
# clock, with a tenth of its period outside.
[[timing.port]]
name = ["in_*", "rd_*", "out_*", "s_axi_*", "irq", "pll_locked", "rst_n", "pll_cfg*", "pll_rst"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["pll_cfg*", "pll_rst"]
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.094]
output_ns = [0.0, 0.094]

# Resets and the PLL lock (Interface, Resets)
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "asynchronous assertion from outside pins, released through the reset synchronisers of each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll.LOCK"]
to = ["u_clocking.u_lock_sync.*"]
reason = "the asynchronous PLL lock enters the CSR domain through a two-flop synchroniser for STATUS"

[[crossing]]
scheme = "reset"
from = ["u_pll.LOCK"]
to = ["u_clocking.u_core_rst_sync.*", "u_clocking.u_div_rst_sync.*", "u_clocking.u_lock_sync.*"]
modes = ["func"]
reason = "a loss of PLL lock asserts the core and divider resets and clears the lock synchroniser asynchronously; release is synchronised"

[[crossing]]
scheme = "reset"
from = ["u_pll.LOCK"]
to = ["u_clocking.u_lock_sync.*"]
modes = ["shift"]
reason = "in test mode the lock still clears its own synchroniser asynchronously, while rst_n drives the other resets"

# AXI4-Lite bits that the register map leaves unused (Interface, AXI4-Lite)
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[20]",
  "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]",
  "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]"]
reason = "registers are word-aligned 32-bit words, and no register has a field in bits 30 to 20 of the write data"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]", "s_axi_rdata[20]",
  "s_axi_rdata[21]", "s_axi_rdata[22]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[26]",
  "s_axi_rdata[27]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[30]"]
reason = "every access answers OKAY, and no register has a field in bits 30 to 20 of the read data"

# Scan: the top's chains 0 to 7 are stitched after placement; chains 8 to 39 run through the partitions
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into the top's eight chains after global placement"

# Bumps: VDD and VSS on a 50 um pitch each, three feed points on the M9 strap under each 16 um pad, and the
# PLL's AVDD bump over its body, fed on its M9 column between the PLL grid's rows, as flow/slice/bumps.py prints
# them for the outline
[power]
sources.VDD = [
  ["M9", 22.5, 16.5], ["M9", 22.5, 22.5], ["M9", 22.5, 28.5], ["M9", 22.5, 66.5],
  ["M9", 22.5, 72.5], ["M9", 22.5, 78.5], ["M9", 22.5, 116.5], ["M9", 22.5, 122.5],
  ["M9", 22.5, 128.5], ["M9", 22.5, 166.5], ["M9", 22.5, 172.5], ["M9", 22.5, 178.5],
  ["M9", 22.5, 216.5], ["M9", 22.5, 222.5], ["M9", 22.5, 228.5], ["M9", 22.5, 266.5],
  ["M9", 22.5, 272.5], ["M9", 22.5, 278.5], ["M9", 22.5, 316.5], ["M9", 22.5, 322.5],
  ["M9", 22.5, 328.5], ["M9", 22.5, 366.5], ["M9", 22.5, 372.5], ["M9", 22.5, 378.5],
  ["M9", 72.5, 16.5], ["M9", 72.5, 22.5], ["M9", 72.5, 28.5], ["M9", 72.5, 66.5],
  ["M9", 72.5, 72.5], ["M9", 72.5, 78.5], ["M9", 72.5, 116.5], ["M9", 72.5, 122.5],
  ["M9", 72.5, 128.5], ["M9", 72.5, 166.5], ["M9", 72.5, 172.5], ["M9", 72.5, 178.5],
  ["M9", 72.5, 216.5], ["M9", 72.5, 222.5], ["M9", 72.5, 228.5], ["M9", 72.5, 266.5],
  ["M9", 72.5, 272.5], ["M9", 72.5, 278.5], ["M9", 72.5, 316.5], ["M9", 72.5, 322.5],
  ["M9", 72.5, 328.5], ["M9", 72.5, 366.5], ["M9", 72.5, 372.5], ["M9", 72.5, 378.5],
  ["M9", 122.5, 16.5], ["M9", 122.5, 22.5], ["M9", 122.5, 28.5], ["M9", 122.5, 66.5],
  ["M9", 122.5, 72.5], ["M9", 122.5, 78.5], ["M9", 122.5, 116.5], ["M9", 122.5, 122.5],
  ["M9", 122.5, 128.5], ["M9", 122.5, 166.5], ["M9", 122.5, 172.5], ["M9", 122.5, 178.5],
  ["M9", 122.5, 216.5], ["M9", 122.5, 222.5], ["M9", 122.5, 228.5], ["M9", 122.5, 266.5],
  ["M9", 122.5, 272.5], ["M9", 122.5, 278.5], ["M9", 122.5, 316.5], ["M9", 122.5, 322.5],
  ["M9", 122.5, 328.5], ["M9", 122.5, 366.5], ["M9", 122.5, 372.5], ["M9", 122.5, 378.5],
  ["M9", 172.5, 16.5], ["M9", 172.5, 22.5], ["M9", 172.5, 28.5], ["M9", 172.5, 66.5],
  ["M9", 172.5, 72.5], ["M9", 172.5, 78.5], ["M9", 172.5, 116.5], ["M9", 172.5, 122.5],
  ["M9", 172.5, 128.5], ["M9", 172.5, 166.5], ["M9", 172.5, 172.5], ["M9", 172.5, 178.5],
  ["M9", 172.5, 216.5], ["M9", 172.5, 222.5], ["M9", 172.5, 228.5], ["M9", 172.5, 266.5],
  ["M9", 172.5, 272.5], ["M9", 172.5, 278.5], ["M9", 172.5, 316.5], ["M9", 172.5, 322.5],
  ["M9", 172.5, 328.5], ["M9", 222.5, 16.5], ["M9", 222.5, 22.5], ["M9", 222.5, 28.5],
  ["M9", 222.5, 66.5], ["M9", 222.5, 72.5], ["M9", 222.5, 78.5], ["M9", 222.5, 116.5],
  ["M9", 222.5, 122.5], ["M9", 222.5, 128.5], ["M9", 222.5, 166.5], ["M9", 222.5, 172.5],
  ["M9", 222.5, 178.5], ["M9", 222.5, 216.5], ["M9", 222.5, 222.5], ["M9", 222.5, 228.5],
  ["M9", 222.5, 266.5], ["M9", 222.5, 272.5], ["M9", 222.5, 278.5], ["M9", 222.5, 316.5],
  ["M9", 222.5, 322.5], ["M9", 222.5, 328.5], ["M9", 222.5, 366.5], ["M9", 222.5, 372.5],
  ["M9", 222.5, 378.5], ["M9", 272.5, 16.5], ["M9", 272.5, 22.5], ["M9", 272.5, 28.5],
  ["M9", 272.5, 66.5], ["M9", 272.5, 72.5], ["M9", 272.5, 78.5], ["M9", 272.5, 116.5],
  ["M9", 272.5, 122.5], ["M9", 272.5, 128.5], ["M9", 272.5, 166.5], ["M9", 272.5, 172.5],
  ["M9", 272.5, 178.5], ["M9", 272.5, 216.5], ["M9", 272.5, 222.5], ["M9", 272.5, 228.5],
  ["M9", 272.5, 266.5], ["M9", 272.5, 272.5], ["M9", 272.5, 278.5], ["M9", 272.5, 316.5],
  ["M9", 272.5, 322.5], ["M9", 272.5, 328.5], ["M9", 272.5, 366.5], ["M9", 272.5, 372.5],
  ["M9", 272.5, 378.5], ["M9", 322.5, 16.5], ["M9", 322.5, 22.5], ["M9", 322.5, 28.5],
  ["M9", 322.5, 66.5], ["M9", 322.5, 72.5], ["M9", 322.5, 78.5], ["M9", 322.5, 116.5],
  ["M9", 322.5, 122.5], ["M9", 322.5, 128.5], ["M9", 322.5, 166.5], ["M9", 322.5, 172.5],
  ["M9", 322.5, 178.5], ["M9", 322.5, 216.5], ["M9", 322.5, 222.5], ["M9", 322.5, 228.5],
  ["M9", 322.5, 266.5], ["M9", 322.5, 272.5], ["M9", 322.5, 278.5], ["M9", 322.5, 316.5],
  ["M9", 322.5, 322.5], ["M9", 322.5, 328.5], ["M9", 322.5, 366.5], ["M9", 322.5, 372.5],
  ["M9", 322.5, 378.5],
]
sources.VSS = [
  ["M9", 47.5, 41.5], ["M9", 47.5, 47.5], ["M9", 47.5, 53.5], ["M9", 47.5, 91.5],
  ["M9", 47.5, 97.5], ["M9", 47.5, 103.5], ["M9", 47.5, 141.5], ["M9", 47.5, 147.5],
  ["M9", 47.5, 153.5], ["M9", 47.5, 191.5], ["M9", 47.5, 197.5], ["M9", 47.5, 203.5],
  ["M9", 47.5, 241.5], ["M9", 47.5, 247.5], ["M9", 47.5, 253.5], ["M9", 47.5, 291.5],
  ["M9", 47.5, 297.5], ["M9", 47.5, 303.5], ["M9", 47.5, 341.5], ["M9", 47.5, 347.5],
  ["M9", 47.5, 353.5], ["M9", 97.5, 41.5], ["M9", 97.5, 47.5], ["M9", 97.5, 53.5],
  ["M9", 97.5, 91.5], ["M9", 97.5, 97.5], ["M9", 97.5, 103.5], ["M9", 97.5, 141.5],
  ["M9", 97.5, 147.5], ["M9", 97.5, 153.5], ["M9", 97.5, 191.5], ["M9", 97.5, 197.5],
  ["M9", 97.5, 203.5], ["M9", 97.5, 241.5], ["M9", 97.5, 247.5], ["M9", 97.5, 253.5],
  ["M9", 97.5, 291.5], ["M9", 97.5, 297.5], ["M9", 97.5, 303.5], ["M9", 97.5, 341.5],
  ["M9", 97.5, 347.5], ["M9", 97.5, 353.5], ["M9", 147.5, 41.5], ["M9", 147.5, 47.5],
  ["M9", 147.5, 53.5], ["M9", 147.5, 91.5], ["M9", 147.5, 97.5], ["M9", 147.5, 103.5],
  ["M9", 147.5, 141.5], ["M9", 147.5, 147.5], ["M9", 147.5, 153.5], ["M9", 147.5, 191.5],
  ["M9", 147.5, 197.5], ["M9", 147.5, 203.5], ["M9", 147.5, 241.5], ["M9", 147.5, 247.5],
  ["M9", 147.5, 253.5], ["M9", 147.5, 291.5], ["M9", 147.5, 297.5], ["M9", 147.5, 303.5],
  ["M9", 147.5, 341.5], ["M9", 147.5, 347.5], ["M9", 147.5, 353.5], ["M9", 197.5, 41.5],
  ["M9", 197.5, 47.5], ["M9", 197.5, 53.5], ["M9", 197.5, 91.5], ["M9", 197.5, 97.5],
  ["M9", 197.5, 103.5], ["M9", 197.5, 141.5], ["M9", 197.5, 147.5], ["M9", 197.5, 153.5],
  ["M9", 197.5, 191.5], ["M9", 197.5, 197.5], ["M9", 197.5, 203.5], ["M9", 197.5, 241.5],
  ["M9", 197.5, 247.5], ["M9", 197.5, 253.5], ["M9", 197.5, 291.5], ["M9", 197.5, 297.5],
  ["M9", 197.5, 303.5], ["M9", 197.5, 341.5], ["M9", 197.5, 347.5], ["M9", 197.5, 353.5],
  ["M9", 247.5, 41.5], ["M9", 247.5, 47.5], ["M9", 247.5, 53.5], ["M9", 247.5, 91.5],
  ["M9", 247.5, 97.5], ["M9", 247.5, 103.5], ["M9", 247.5, 141.5], ["M9", 247.5, 147.5],
  ["M9", 247.5, 153.5], ["M9", 247.5, 191.5], ["M9", 247.5, 197.5], ["M9", 247.5, 203.5],
  ["M9", 247.5, 241.5], ["M9", 247.5, 247.5], ["M9", 247.5, 253.5], ["M9", 247.5, 291.5],
  ["M9", 247.5, 297.5], ["M9", 247.5, 303.5], ["M9", 247.5, 341.5], ["M9", 247.5, 347.5],
  ["M9", 247.5, 353.5], ["M9", 297.5, 41.5], ["M9", 297.5, 47.5], ["M9", 297.5, 53.5],
  ["M9", 297.5, 91.5], ["M9", 297.5, 97.5], ["M9", 297.5, 103.5], ["M9", 297.5, 141.5],
  ["M9", 297.5, 147.5], ["M9", 297.5, 153.5], ["M9", 297.5, 191.5], ["M9", 297.5, 197.5],
  ["M9", 297.5, 203.5], ["M9", 297.5, 241.5], ["M9", 297.5, 247.5], ["M9", 297.5, 253.5],
  ["M9", 297.5, 291.5], ["M9", 297.5, 297.5], ["M9", 297.5, 303.5], ["M9", 297.5, 341.5],
  ["M9", 297.5, 347.5], ["M9", 297.5, 353.5], ["M9", 347.5, 41.5], ["M9", 347.5, 47.5],
  ["M9", 347.5, 53.5], ["M9", 347.5, 91.5], ["M9", 347.5, 97.5], ["M9", 347.5, 103.5],
  ["M9", 347.5, 141.5], ["M9", 347.5, 147.5], ["M9", 347.5, 153.5], ["M9", 347.5, 191.5],
  ["M9", 347.5, 197.5], ["M9", 347.5, 203.5], ["M9", 347.5, 241.5], ["M9", 347.5, 247.5],
  ["M9", 347.5, 253.5], ["M9", 347.5, 291.5], ["M9", 347.5, 297.5], ["M9", 347.5, 303.5],
  ["M9", 347.5, 341.5], ["M9", 347.5, 347.5], ["M9", 347.5, 353.5],
]
sources.AVDD = [["M9", 182.5, 362.5], ["M9", 182.5, 372.5]]
