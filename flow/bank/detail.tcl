# Detailed placement stage of the data-bank partition, with setup repair and the placement reports

source flow/common/settings.tcl
source flow/common/platform.tcl
source flow/bank/reports.tcl
set build build/bank
read_db $build/4_place.odb
apply_platform_settings
read_sdc constraints/pbuf_bank.sdc

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage $build/reports/5_detail_legal

# Setup repair on the legal placement, then legalise its new and resized cells
repair_timing -setup -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage $build/reports/5_detail

write_db $build/5_detail.odb

