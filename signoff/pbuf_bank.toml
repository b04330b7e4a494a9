# Data-bank partition, hardened once and placed four times in the slice
include = "signoff/pbuf_bank.limits.toml"
design = "designs/pbuf_bank.json"

[files]
synth = "build/bank/1_synth.v"
odb = "build/bank/9_eco.odb"
gds = "build/bank/9_eco.gds"

# SRAMs, with the project's overwrite models in place of the kit's. The models read a fault hook that the
# testbench sets.
[[macro]]
name = "fakeram_256x128"
model = ["models/pbuf_sram_fault.sv", "models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/pbuf_sram_fault.sv", "models/fakeram7_64x256.sv"]

# The slice's PLL, which the slice bench around this partition needs
[[macro]]
name = "core_pll"
model = ["models/core_pll_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pbuf_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbuf_bank.sdc"]

# Port budgets (Budgets): every input comes from a top register beside the pins and every output goes to
# one. The early clock enable reaches the root clock gate ahead of the tree, so its own entry comes first.
[[timing.port]]
name = ["bank_act", "cmd_stage", "cmd_correct"]
input_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into eight chains after global placement"

# The partition's clock gates take scan_en as their test enable and it has no mode logic of its own, so the
# test_mode port of the partition interface has no load inside it.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is part of the partition interface, but the partition's clock gates use scan_en as their test enable and nothing else depends on the mode"
