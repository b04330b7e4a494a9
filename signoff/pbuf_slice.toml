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

# Bumps: VDD and VSS on a 50 um pitch each (VDD rows from y = 35 um, VSS rows from y = 10 um), three feed points
# on the M9 strap under each 16 um pad, and the PLL's AVDD bump over its body, fed on its M9 column between the
# PLL grid's rows, as flow/slice/bumps.py prints them for the outline
[power]
sources.VDD = [
  ["M9", 22.5, 29.0], ["M9", 22.5, 35.0], ["M9", 22.5, 41.0], ["M9", 22.5, 79.0],
  ["M9", 22.5, 85.0], ["M9", 22.5, 91.0], ["M9", 22.5, 129.0], ["M9", 22.5, 135.0],
  ["M9", 22.5, 141.0], ["M9", 22.5, 179.0], ["M9", 22.5, 185.0], ["M9", 22.5, 191.0],
  ["M9", 22.5, 229.0], ["M9", 22.5, 235.0], ["M9", 22.5, 241.0], ["M9", 22.5, 279.0],
  ["M9", 22.5, 285.0], ["M9", 22.5, 291.0], ["M9", 22.5, 329.0], ["M9", 22.5, 335.0],
  ["M9", 22.5, 341.0], ["M9", 22.5, 379.0], ["M9", 22.5, 385.0], ["M9", 22.5, 391.0],
  ["M9", 72.5, 29.0], ["M9", 72.5, 35.0], ["M9", 72.5, 41.0], ["M9", 72.5, 79.0],
  ["M9", 72.5, 85.0], ["M9", 72.5, 91.0], ["M9", 72.5, 129.0], ["M9", 72.5, 135.0],
  ["M9", 72.5, 141.0], ["M9", 72.5, 179.0], ["M9", 72.5, 185.0], ["M9", 72.5, 191.0],
  ["M9", 72.5, 229.0], ["M9", 72.5, 235.0], ["M9", 72.5, 241.0], ["M9", 72.5, 279.0],
  ["M9", 72.5, 285.0], ["M9", 72.5, 291.0], ["M9", 72.5, 329.0], ["M9", 72.5, 335.0],
  ["M9", 72.5, 341.0], ["M9", 72.5, 379.0], ["M9", 72.5, 385.0], ["M9", 72.5, 391.0],
  ["M9", 122.5, 29.0], ["M9", 122.5, 35.0], ["M9", 122.5, 41.0], ["M9", 122.5, 79.0],
  ["M9", 122.5, 85.0], ["M9", 122.5, 91.0], ["M9", 122.5, 129.0], ["M9", 122.5, 135.0],
  ["M9", 122.5, 141.0], ["M9", 122.5, 179.0], ["M9", 122.5, 185.0], ["M9", 122.5, 191.0],
  ["M9", 122.5, 229.0], ["M9", 122.5, 235.0], ["M9", 122.5, 241.0], ["M9", 122.5, 279.0],
  ["M9", 122.5, 285.0], ["M9", 122.5, 291.0], ["M9", 122.5, 329.0], ["M9", 122.5, 335.0],
  ["M9", 122.5, 341.0], ["M9", 122.5, 379.0], ["M9", 122.5, 385.0], ["M9", 122.5, 391.0],
  ["M9", 172.5, 29.0], ["M9", 172.5, 35.0], ["M9", 172.5, 41.0], ["M9", 172.5, 79.0],
  ["M9", 172.5, 85.0], ["M9", 172.5, 91.0], ["M9", 172.5, 129.0], ["M9", 172.5, 135.0],
  ["M9", 172.5, 141.0], ["M9", 172.5, 179.0], ["M9", 172.5, 185.0], ["M9", 172.5, 191.0],
  ["M9", 172.5, 229.0], ["M9", 172.5, 235.0], ["M9", 172.5, 241.0], ["M9", 172.5, 279.0],
  ["M9", 172.5, 285.0], ["M9", 172.5, 291.0], ["M9", 172.5, 329.0], ["M9", 172.5, 335.0],
  ["M9", 172.5, 341.0], ["M9", 222.5, 29.0], ["M9", 222.5, 35.0], ["M9", 222.5, 41.0],
  ["M9", 222.5, 79.0], ["M9", 222.5, 85.0], ["M9", 222.5, 91.0], ["M9", 222.5, 129.0],
  ["M9", 222.5, 135.0], ["M9", 222.5, 141.0], ["M9", 222.5, 179.0], ["M9", 222.5, 185.0],
  ["M9", 222.5, 191.0], ["M9", 222.5, 229.0], ["M9", 222.5, 235.0], ["M9", 222.5, 241.0],
  ["M9", 222.5, 279.0], ["M9", 222.5, 285.0], ["M9", 222.5, 291.0], ["M9", 222.5, 329.0],
  ["M9", 222.5, 335.0], ["M9", 222.5, 341.0], ["M9", 222.5, 379.0], ["M9", 222.5, 385.0],
  ["M9", 222.5, 391.0], ["M9", 272.5, 29.0], ["M9", 272.5, 35.0], ["M9", 272.5, 41.0],
  ["M9", 272.5, 79.0], ["M9", 272.5, 85.0], ["M9", 272.5, 91.0], ["M9", 272.5, 129.0],
  ["M9", 272.5, 135.0], ["M9", 272.5, 141.0], ["M9", 272.5, 179.0], ["M9", 272.5, 185.0],
  ["M9", 272.5, 191.0], ["M9", 272.5, 229.0], ["M9", 272.5, 235.0], ["M9", 272.5, 241.0],
  ["M9", 272.5, 279.0], ["M9", 272.5, 285.0], ["M9", 272.5, 291.0], ["M9", 272.5, 329.0],
  ["M9", 272.5, 335.0], ["M9", 272.5, 341.0], ["M9", 272.5, 379.0], ["M9", 272.5, 385.0],
  ["M9", 272.5, 391.0], ["M9", 322.5, 29.0], ["M9", 322.5, 35.0], ["M9", 322.5, 41.0],
  ["M9", 322.5, 79.0], ["M9", 322.5, 85.0], ["M9", 322.5, 91.0], ["M9", 322.5, 129.0],
  ["M9", 322.5, 135.0], ["M9", 322.5, 141.0], ["M9", 322.5, 179.0], ["M9", 322.5, 185.0],
  ["M9", 322.5, 191.0], ["M9", 322.5, 229.0], ["M9", 322.5, 235.0], ["M9", 322.5, 241.0],
  ["M9", 322.5, 279.0], ["M9", 322.5, 285.0], ["M9", 322.5, 291.0], ["M9", 322.5, 329.0],
  ["M9", 322.5, 335.0], ["M9", 322.5, 341.0], ["M9", 322.5, 379.0], ["M9", 322.5, 385.0],
  ["M9", 322.5, 391.0],
]
sources.VSS = [
  ["M9", 47.5, 4.0], ["M9", 47.5, 10.0], ["M9", 47.5, 16.0], ["M9", 47.5, 54.0],
  ["M9", 47.5, 60.0], ["M9", 47.5, 66.0], ["M9", 47.5, 104.0], ["M9", 47.5, 110.0],
  ["M9", 47.5, 116.0], ["M9", 47.5, 154.0], ["M9", 47.5, 160.0], ["M9", 47.5, 166.0],
  ["M9", 47.5, 204.0], ["M9", 47.5, 210.0], ["M9", 47.5, 216.0], ["M9", 47.5, 254.0],
  ["M9", 47.5, 260.0], ["M9", 47.5, 266.0], ["M9", 47.5, 304.0], ["M9", 47.5, 310.0],
  ["M9", 47.5, 316.0], ["M9", 47.5, 354.0], ["M9", 47.5, 360.0], ["M9", 47.5, 366.0],
  ["M9", 97.5, 4.0], ["M9", 97.5, 10.0], ["M9", 97.5, 16.0], ["M9", 97.5, 54.0],
  ["M9", 97.5, 60.0], ["M9", 97.5, 66.0], ["M9", 97.5, 104.0], ["M9", 97.5, 110.0],
  ["M9", 97.5, 116.0], ["M9", 97.5, 154.0], ["M9", 97.5, 160.0], ["M9", 97.5, 166.0],
  ["M9", 97.5, 204.0], ["M9", 97.5, 210.0], ["M9", 97.5, 216.0], ["M9", 97.5, 254.0],
  ["M9", 97.5, 260.0], ["M9", 97.5, 266.0], ["M9", 97.5, 304.0], ["M9", 97.5, 310.0],
  ["M9", 97.5, 316.0], ["M9", 97.5, 354.0], ["M9", 97.5, 360.0], ["M9", 97.5, 366.0],
  ["M9", 147.5, 4.0], ["M9", 147.5, 10.0], ["M9", 147.5, 16.0], ["M9", 147.5, 54.0],
  ["M9", 147.5, 60.0], ["M9", 147.5, 66.0], ["M9", 147.5, 104.0], ["M9", 147.5, 110.0],
  ["M9", 147.5, 116.0], ["M9", 147.5, 154.0], ["M9", 147.5, 160.0], ["M9", 147.5, 166.0],
  ["M9", 147.5, 204.0], ["M9", 147.5, 210.0], ["M9", 147.5, 216.0], ["M9", 147.5, 254.0],
  ["M9", 147.5, 260.0], ["M9", 147.5, 266.0], ["M9", 147.5, 304.0], ["M9", 147.5, 310.0],
  ["M9", 147.5, 316.0], ["M9", 147.5, 354.0], ["M9", 147.5, 360.0], ["M9", 147.5, 366.0],
  ["M9", 197.5, 4.0], ["M9", 197.5, 10.0], ["M9", 197.5, 16.0], ["M9", 197.5, 54.0],
  ["M9", 197.5, 60.0], ["M9", 197.5, 66.0], ["M9", 197.5, 104.0], ["M9", 197.5, 110.0],
  ["M9", 197.5, 116.0], ["M9", 197.5, 154.0], ["M9", 197.5, 160.0], ["M9", 197.5, 166.0],
  ["M9", 197.5, 204.0], ["M9", 197.5, 210.0], ["M9", 197.5, 216.0], ["M9", 197.5, 254.0],
  ["M9", 197.5, 260.0], ["M9", 197.5, 266.0], ["M9", 197.5, 304.0], ["M9", 197.5, 310.0],
  ["M9", 197.5, 316.0], ["M9", 247.5, 4.0], ["M9", 247.5, 10.0], ["M9", 247.5, 16.0],
  ["M9", 247.5, 54.0], ["M9", 247.5, 60.0], ["M9", 247.5, 66.0], ["M9", 247.5, 104.0],
  ["M9", 247.5, 110.0], ["M9", 247.5, 116.0], ["M9", 247.5, 154.0], ["M9", 247.5, 160.0],
  ["M9", 247.5, 166.0], ["M9", 247.5, 204.0], ["M9", 247.5, 210.0], ["M9", 247.5, 216.0],
  ["M9", 247.5, 254.0], ["M9", 247.5, 260.0], ["M9", 247.5, 266.0], ["M9", 247.5, 304.0],
  ["M9", 247.5, 310.0], ["M9", 247.5, 316.0], ["M9", 247.5, 354.0], ["M9", 247.5, 360.0],
  ["M9", 247.5, 366.0], ["M9", 297.5, 4.0], ["M9", 297.5, 10.0], ["M9", 297.5, 16.0],
  ["M9", 297.5, 54.0], ["M9", 297.5, 60.0], ["M9", 297.5, 66.0], ["M9", 297.5, 104.0],
  ["M9", 297.5, 110.0], ["M9", 297.5, 116.0], ["M9", 297.5, 154.0], ["M9", 297.5, 160.0],
  ["M9", 297.5, 166.0], ["M9", 297.5, 204.0], ["M9", 297.5, 210.0], ["M9", 297.5, 216.0],
  ["M9", 297.5, 254.0], ["M9", 297.5, 260.0], ["M9", 297.5, 266.0], ["M9", 297.5, 304.0],
  ["M9", 297.5, 310.0], ["M9", 297.5, 316.0], ["M9", 297.5, 354.0], ["M9", 297.5, 360.0],
  ["M9", 297.5, 366.0], ["M9", 347.5, 4.0], ["M9", 347.5, 10.0], ["M9", 347.5, 16.0],
  ["M9", 347.5, 54.0], ["M9", 347.5, 60.0], ["M9", 347.5, 66.0], ["M9", 347.5, 104.0],
  ["M9", 347.5, 110.0], ["M9", 347.5, 116.0], ["M9", 347.5, 154.0], ["M9", 347.5, 160.0],
  ["M9", 347.5, 166.0], ["M9", 347.5, 204.0], ["M9", 347.5, 210.0], ["M9", 347.5, 216.0],
  ["M9", 347.5, 254.0], ["M9", 347.5, 260.0], ["M9", 347.5, 266.0], ["M9", 347.5, 304.0],
  ["M9", 347.5, 310.0], ["M9", 347.5, 316.0], ["M9", 347.5, 354.0], ["M9", 347.5, 360.0],
  ["M9", 347.5, 366.0],
]
sources.AVDD = [["M9", 182.5, 362.5], ["M9", 182.5, 372.5]]
