# Clock-tree stage of the data-bank partition: the tree below the root gate, then setup repair
#
# The tree and setup repair see the slow corner alone, because the delay chains are trimmed on one corner's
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

# The platform's clock wire estimate is for thin layers, and the tree runs on M5 and M6.
set_wire_rc -clock -layer M5

# Tree below the root gate. The tree builder balances the SRAMs and the register-level clock gates
# against the registers that the root gate drives directly.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable -repair_clock_nets

# Port budgets count from the registers' mean clock arrival once the tree exists
estimate_parasitics -placement
read_constraints_with_tree constraints/pbuf_bank.sdc
trim_delay_chains {clk}
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1

repair_timing -setup -verbose
detailed_placement
check_placement -verbose
write_db $build/6_1_tree.odb
