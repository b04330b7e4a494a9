# Ahvaz-PBUF build: one folder of stage databases per level under build/
#
# A stage runs again only when the content of its inputs changes: each stage has a stamp holding the hash
# of its scripts, settings and the stamp of the stage before it, and the stamp is rewritten only when the
# hash moves.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
export FLOW_HOME

STAMP = $(PYTHON) flow/common/stamp.py
include flow/common/gds.mk
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
COMMON = flow/common/platform.tcl flow/common/settings.tcl

# Run an OpenROAD stage script into its log, with optional environment settings, and show the log's end if
# it fails
define openroad_stage
	@mkdir -p $(dir $@)logs
	@echo "openroad $(1) $(3)"
	@$(3) $(OPENROAD) $(1) > $(dir $@)logs/$(2).log 2>&1 || (tail -30 $(dir $@)logs/$(2).log; exit 1)
endef

.PHONY: all bank bank-synth bank-floorplan bank-pdn bank-place bank-detail bank-cts bank-route bank-final \
  bank-eco bank-gds bank-picture bank-congestion bank-views bank-check clean-bank FORCE
all: bank bank-views slice

# ----------------------------------------------------------------------------------------------------------
# Data-bank partition (pbuf_bank)

BANK = build/bank
BANK_RTL := $(shell $(PYTHON) flow/common/rtl_files.py pbuf_bank rtl 2>/dev/null)
BANK_CONFIG = flow/bank/config.mk
BANK_SETTINGS = flow/bank/settings.mk
BANK_SDC = constraints/pbuf_bank.sdc

# Synthesis keeps out DFFHQx4, which has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# whole list goes on the command line.
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
BANK_ORFS = $(BANK)/orfs
BANK_ORFS_RESULTS = $(BANK_ORFS)/results/asap7/pbuf_bank/base

bank: bank-gds bank-picture
bank-synth: $(BANK)/1_synth.v
bank-floorplan: $(BANK)/2_floorplan.odb
bank-pdn: $(BANK)/3_pdn.odb
bank-place: $(BANK)/4_place.odb
bank-detail: $(BANK)/5_detail.odb
bank-cts: $(BANK)/6_cts.odb
bank-route: $(BANK)/7_route.odb
bank-final: $(BANK)/8_final.odb
bank-eco: $(BANK)/9_eco.odb
bank-gds: $(BANK)/9_eco.gds
bank-picture: $(BANK)/2_floorplan.png $(BANK)/5_detail.png $(BANK)/9_eco.png
bank-congestion: $(BANK)/logs/5_congestion.log
bank-views: $(BANK)/views/complete

# Input hashes
$(BANK)/stamps/synth.sha: FORCE
	@test -n "$(BANK_RTL)" || (echo "no RTL for pbuf_bank in rtl/"; exit 1)
	@$(STAMP) $@ $(BANK_RTL) $(BANK_CONFIG) "DONT_USE=$(BANK_DONT_USE)"
$(BANK)/stamps/floorplan.sha: $(BANK)/stamps/synth.sha FORCE
	@$(STAMP) $@ $< $(COMMON) flow/common/scan.tcl $(BANK_SETTINGS) $(BANK_SDC) \
	  flow/bank/floorplan.tcl flow/bank/macros.tcl flow/bank/pins.tcl
$(BANK)/stamps/pdn.sha: $(BANK)/stamps/floorplan.sha FORCE
	@$(STAMP) $@ $< $(COMMON) $(BANK_SETTINGS) flow/bank/pdn.tcl
$(BANK)/stamps/place.sha: $(BANK)/stamps/pdn.sha FORCE
	@$(STAMP) $@ $< $(COMMON) flow/common/scan.tcl $(BANK_SETTINGS) $(BANK_SDC) flow/bank/place.tcl
$(BANK)/stamps/detail.sha: $(BANK)/stamps/place.sha FORCE
	@$(STAMP) $@ $< $(COMMON) $(BANK_SETTINGS) $(BANK_SDC) flow/bank/detail.tcl flow/bank/reports.tcl
$(BANK)/stamps/cts.sha: $(BANK)/stamps/detail.sha FORCE
	@$(STAMP) $@ $< $(COMMON) $(BANK_SETTINGS) $(BANK_SDC) flow/bank/cts.tcl flow/bank/hold.tcl flow/common/clock_balance.tcl flow/common/ports.tcl
$(BANK)/stamps/route.sha: $(BANK)/stamps/cts.sha FORCE
	@$(STAMP) $@ $< $(COMMON) $(BANK_SETTINGS) $(BANK_SDC) flow/bank/route.tcl flow/bank/hold.tcl \
	  flow/bank/detail_route.tcl
$(BANK)/stamps/final.sha: $(BANK)/stamps/route.sha FORCE
	@$(STAMP) $@ $< $(COMMON) $(BANK_SETTINGS) $(BANK_SDC) flow/bank/final.tcl flow/bank/reports.tcl
$(BANK)/stamps/eco.sha: $(BANK)/stamps/final.sha FORCE
	@$(STAMP) $@ $< $(COMMON) $(BANK_SETTINGS) $(BANK_SDC) flow/bank/eco.tcl flow/bank/report.tcl flow/bank/reports.tcl
$(BANK)/stamps/gds.sha: $(BANK)/stamps/eco.sha FORCE
	@$(STAMP) $@ $< flow/common/gds.mk

# The partition's abstract and timing views are written from its latest database
BANK_VIEW_SOURCE = $(BANK)/9_eco.odb
BANK_VIEW_FILES = $(BANK)/views/pbuf_bank.lef $(BANK)/views/pbuf_bank_slow.lib \
  $(BANK)/views/pbuf_bank_typical.lib $(BANK)/views/pbuf_bank_fast.lib
$(BANK)/stamps/views.sha: $(BANK)/stamps/eco.sha FORCE
	@$(STAMP) $@ $< $(COMMON) $(BANK_SDC) flow/bank/abstract.tcl flow/bank/timing_view.tcl \
	  flow/bank/views_check.tcl "SOURCE=$(BANK_VIEW_SOURCE)"

# Synthesis in OpenROAD-flow-scripts, from a clean work folder
$(BANK)/1_synth.v: $(BANK)/stamps/synth.sha
	@rm -rf $(BANK_ORFS)
	@mkdir -p $(BANK)/logs
	@echo "orfs synth pbuf_bank"
	@$(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(CURDIR)/$(BANK_CONFIG) \
	  WORK_HOME=$(CURDIR)/$(BANK_ORFS) PROJECT_ROOT=$(CURDIR) BANK_RTL="$(abspath $(BANK_RTL))" \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(BANK_DONT_USE)" synth > $(BANK)/logs/1_synth.log 2>&1 \
	  || (tail -30 $(BANK)/logs/1_synth.log; exit 1)
	@cp $(BANK_ORFS_RESULTS)/1_2_yosys.v $@
	@cp $(BANK_ORFS)/reports/asap7/pbuf_bank/base/synth_stat.txt $(BANK)/1_synth_stat.txt

# OpenROAD stages
$(BANK)/2_floorplan.odb: $(BANK)/stamps/floorplan.sha $(BANK)/1_synth.v
	$(call openroad_stage,flow/bank/floorplan.tcl,2_floorplan)
$(BANK)/3_pdn.odb: $(BANK)/stamps/pdn.sha $(BANK)/2_floorplan.odb
	$(call openroad_stage,flow/bank/pdn.tcl,3_pdn)
$(BANK)/4_place.odb: $(BANK)/stamps/place.sha $(BANK)/3_pdn.odb
	$(call openroad_stage,flow/bank/place.tcl,4_place)
$(BANK)/5_detail.odb: $(BANK)/stamps/detail.sha $(BANK)/4_place.odb
	$(call openroad_stage,flow/bank/detail.tcl,5_detail)
$(BANK)/6_cts.odb: $(BANK)/stamps/cts.sha $(BANK)/5_detail.odb
	$(call openroad_stage,flow/bank/cts.tcl,6_1_tree)
	$(call openroad_stage,flow/bank/hold.tcl,6_2_hold,HOLD_STAGE=cts)
	$(call openroad_stage,flow/bank/report.tcl,6_3_report,REPORT_STAGE=6_cts)
$(BANK)/7_route.odb: $(BANK)/stamps/route.sha $(BANK)/6_cts.odb
	$(call openroad_stage,flow/bank/route.tcl,7_1_global_route)
	$(call openroad_stage,flow/bank/hold.tcl,7_2_hold,HOLD_STAGE=route)
	$(call openroad_stage,flow/bank/report.tcl,7_3_report,REPORT_STAGE=7_2_global_route_hold)
	$(call openroad_stage,flow/bank/detail_route.tcl,7_4_detail_route)
$(BANK)/8_final.odb: $(BANK)/stamps/final.sha $(BANK)/7_route.odb
	$(call openroad_stage,flow/bank/final.tcl,8_final)

# The last misses are repaired on the routed database
$(BANK)/9_eco.odb: $(BANK)/stamps/eco.sha $(BANK)/8_final.odb
	$(call openroad_stage,flow/bank/eco.tcl,9_eco)
	$(call openroad_stage,flow/bank/report.tcl,9_eco_report,REPORT_STAGE=9_eco)

# GDS: the final DEF streamed with the cells' layouts. The kit's SRAMs have no layout and stay empty cells.
$(BANK)/9_eco.gds: $(BANK)/stamps/gds.sha $(BANK)/9_eco.odb
	$(call stream_gds,pbuf_bank,$(BANK),$(BANK_GDS_LEFS),$(BANK_GDS_FILES),9_eco)

# Partition views: the abstract, then each corner's Liberty in a session of its own, then their check against
# the database. A stamp marks the set as complete, so that a failed check leaves no usable views behind.
$(BANK)/views/pbuf_bank.lef: $(BANK)/stamps/views.sha $(BANK_VIEW_SOURCE)
	@rm -f $(BANK)/views/complete
	@mkdir -p $(BANK)/logs
	@echo "openroad flow/bank/abstract.tcl"
	@BANK_VIEW_SOURCE=$(BANK_VIEW_SOURCE) $(OPENROAD) flow/bank/abstract.tcl > $(BANK)/logs/6_abstract.log 2>&1 \
	  || (tail -20 $(BANK)/logs/6_abstract.log; rm -f $@; exit 1)
$(BANK)/views/pbuf_bank_%.lib: $(BANK)/stamps/views.sha $(BANK_VIEW_SOURCE)
	@rm -f $(BANK)/views/complete
	@mkdir -p $(BANK)/logs
	@echo "openroad flow/bank/timing_view.tcl ($*)"
	@BANK_VIEW_SOURCE=$(BANK_VIEW_SOURCE) VIEW_CORNER=$* $(OPENROAD) flow/bank/timing_view.tcl \
	  > $(BANK)/logs/6_timing_view_$*.log 2>&1 || (tail -20 $(BANK)/logs/6_timing_view_$*.log; rm -f $@; exit 1)
$(BANK)/views/complete: $(BANK_VIEW_FILES)
	@echo "openroad flow/bank/views_check.tcl"
	@BANK_VIEW_SOURCE=$(BANK_VIEW_SOURCE) $(OPENROAD) flow/bank/views_check.tcl > $(BANK)/logs/6_views_check.log 2>&1 \
	  || (tail -20 $(BANK)/logs/6_views_check.log; exit 1)
	@tail -1 $(BANK)/logs/6_views_check.log > $@

# Congestion estimate and the floorplan and scan targets of the placed partition
$(BANK)/logs/5_congestion.log: $(BANK)/5_detail.odb flow/bank/congestion.tcl $(BANK_SETTINGS)
	@echo "openroad flow/bank/congestion.tcl"
	@$(OPENROAD) flow/bank/congestion.tcl > $(BANK)/logs/5_congestion.log 2>&1 \
	  || (tail -30 $(BANK)/logs/5_congestion.log; mv $(BANK)/logs/5_congestion.log $(BANK)/logs/5_congestion.failed; \
	      exit 1)
bank-check: $(BANK)/5_detail.odb
	CHECK_LEVEL=pbuf_bank CHECK_ODB=$< CHECK_SETTINGS=$(BANK_SETTINGS) openroad -exit -no_init -threads 1 \
	  checks/floorplan_check.tcl

# Layout pictures, drawn by OpenROAD's viewer off screen
$(BANK)/%.png: $(BANK)/%.odb flow/common/picture.tcl
	@ODB=$< PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/picture.tcl > $(BANK)/logs/$*_picture.log 2>&1 \
	  || (tail -20 $(BANK)/logs/$*_picture.log; exit 1)

clean-bank:
	rm -rf $(BANK)

FORCE:

include flow/slice/slice.mk

include checks/checks.mk
include checks/bank/bank_queue.mk

include checks/layout.mk
include checks/sim.mk
include flow/handoff.mk

# Proofs: the egress serialiser's two output registers never load in the same cycle and done_addr holds the
# finished cell's address whenever done is high, the serialiser matches the one of commit 01a763d at every output
# (out_valid while the core reset's clear is released, and low while it holds), and the check register with its syndrome register matches the one that formed the syndrome after the register.
# The CSR block's INJECT request is proved against an abstract core on the clocks of the timed design, and a cover
# run shows that each hand-over event that proof allows for is reached. The CSR block also equals its copy with the
# write-idle term on s_axi_awready held true, under the clear and reset of its synchroniser.
# Each also runs on a copy with a fault, which must fail.
PROOF = build/proof
CSR_READY_MUTANT = sed -e "s/^module pbuf_csr (/module pbuf_csr_mutant (/" \
  -e "s/assign write_idle = !aw_ready_q \&\& /assign write_idle = 1'b1 \&\& /" rtl/pbuf_csr.sv
CSR_READY_APPLIED = grep -q "^module pbuf_csr_mutant" $(1) && grep -q "assign write_idle = 1'b1 " $(1) \
  || (echo "the write-idle change to pbuf_csr did not apply"; exit 1)
.PHONY: proof proof-bad
proof:
	@rm -rf $(PROOF)/egress_loads $(PROOF)/egress_equiv $(PROOF)/check_syndrome $(PROOF)/inject_handover \
	  $(PROOF)/inject_handover_cover $(PROOF)/csr_ready_equiv $(PROOF)/csr_ready_mutant
	@mkdir -p $(PROOF)/csr_ready_mutant
	@$(CSR_READY_MUTANT) > $(PROOF)/csr_ready_mutant/pbuf_csr_mutant.sv
	@$(call CSR_READY_APPLIED,$(PROOF)/csr_ready_mutant/pbuf_csr_mutant.sv)
	@status=0; \
	for proof in egress_loads egress_equiv check_syndrome inject_handover inject_handover_cover csr_ready_equiv; do \
	  (cd formal && sby -f -d ../$(PROOF)/$$proof $$proof.sby > /dev/null) || status=1; \
	  echo "$$proof: $$(tail -1 $(PROOF)/$$proof/logfile.txt)"; \
	done; \
	exit $$status
proof-bad:
	@rm -rf $(PROOF)/bad
	@mkdir -p $(PROOF)/bad/egress $(PROOF)/bad/egress_take $(PROOF)/bad/egress_flag $(PROOF)/bad/egress_last \
	  $(PROOF)/bad/egress_clear $(PROOF)/bad/egress_error $(PROOF)/bad/egress_addr $(PROOF)/bad/egress_error_load \
	  $(PROOF)/bad/check $(PROOF)/bad/csr_inject $(PROOF)/bad/csr_ready
	@sed 's/assign b_load = !b_valid_q & /assign b_load = /' rtl/pbuf_egress.sv > $(PROOF)/bad/egress/pbuf_egress.sv
	@cmp -s rtl/pbuf_egress.sv $(PROOF)/bad/egress/pbuf_egress.sv && (echo "proof-bad: the egress mutation did not apply"; exit 1) || true
	@sed 's|^../rtl/pbuf_egress.sv$$|$(CURDIR)/$(PROOF)/bad/egress/pbuf_egress.sv|' formal/egress_loads.sby > $(PROOF)/bad/egress/egress_loads.sby
	@cp formal/clock_gate_stub.sv $(PROOF)/bad/egress/
	@sed 's/sel_q\[16\] & (take | /sel_q[16] \& (/' rtl/pbuf_egress.sv > $(PROOF)/bad/egress_take/pbuf_egress.sv
	@cmp -s rtl/pbuf_egress.sv $(PROOF)/bad/egress_take/pbuf_egress.sv && (echo "proof-bad: the word select mutation did not apply"; exit 1) || true
	@sed 's|^../rtl/pbuf_egress.sv$$|$(CURDIR)/$(PROOF)/bad/egress_take/pbuf_egress.sv|' formal/egress_loads.sby > $(PROOF)/bad/egress_take/egress_loads.sby
	@cp formal/clock_gate_stub.sv $(PROOF)/bad/egress_take/
	@sed 's/assign out_valid = (valid_sel_b_q & b_valid_q) | (valid_sel_a_q & a_valid_q);/assign out_valid = (valid_sel_a_q \& b_valid_q) | (valid_sel_b_q \& a_valid_q);/' rtl/pbuf_egress.sv > $(PROOF)/bad/egress_flag/pbuf_egress.sv
	@cmp -s rtl/pbuf_egress.sv $(PROOF)/bad/egress_flag/pbuf_egress.sv && (echo "proof-bad: the out_valid mutation did not apply"; exit 1) || true
	@sed 's|^../rtl/pbuf_egress.sv$$|$(CURDIR)/$(PROOF)/bad/egress_flag/pbuf_egress.sv|' formal/egress_equiv.sby > $(PROOF)/bad/egress_flag/egress_equiv.sby
	@cp formal/clock_gate_latch.sv formal/pbuf_egress_ref.sv formal/egress_equiv.sv $(PROOF)/bad/egress_flag/
	@sed 's/^  assign out_valid = .*/  assign out_valid = flag_valid;/' rtl/pbuf_egress.sv > $(PROOF)/bad/egress_clear/pbuf_egress.sv
	@cmp -s rtl/pbuf_egress.sv $(PROOF)/bad/egress_clear/pbuf_egress.sv && (echo "proof-bad: the out_valid clear mutation did not apply"; exit 1) || true
	@sed 's|^../rtl/pbuf_egress.sv$$|$(CURDIR)/$(PROOF)/bad/egress_clear/pbuf_egress.sv|' formal/egress_equiv.sby > $(PROOF)/bad/egress_clear/egress_equiv.sby
	@cp formal/clock_gate_latch.sv formal/pbuf_egress_ref.sv formal/egress_equiv.sv $(PROOF)/bad/egress_clear/
	@sed 's/assign out_last = sel_q\[16\] & b_last_q;/assign out_last = b_last_q;/' rtl/pbuf_egress.sv > $(PROOF)/bad/egress_last/pbuf_egress.sv
	@cmp -s rtl/pbuf_egress.sv $(PROOF)/bad/egress_last/pbuf_egress.sv && (echo "proof-bad: the out_last mutation did not apply"; exit 1) || true
	@sed 's|^../rtl/pbuf_egress.sv$$|$(CURDIR)/$(PROOF)/bad/egress_last/pbuf_egress.sv|' formal/egress_equiv.sby > $(PROOF)/bad/egress_last/egress_equiv.sby
	@cp formal/clock_gate_latch.sv formal/pbuf_egress_ref.sv formal/egress_equiv.sv $(PROOF)/bad/egress_last/
	@sed 's/assign out_error = sel_q\[16\] ? b_error_q : a_error_q;/assign out_error = sel_q[16] ? a_error_q : a_error_q;/' rtl/pbuf_egress.sv > $(PROOF)/bad/egress_error/pbuf_egress.sv
	@cmp -s rtl/pbuf_egress.sv $(PROOF)/bad/egress_error/pbuf_egress.sv && (echo "proof-bad: the out_error mutation did not apply"; exit 1) || true
	@sed 's|^../rtl/pbuf_egress.sv$$|$(CURDIR)/$(PROOF)/bad/egress_error/pbuf_egress.sv|' formal/egress_equiv.sby > $(PROOF)/bad/egress_error/egress_equiv.sby
	@cp formal/clock_gate_latch.sv formal/pbuf_egress_ref.sv formal/egress_equiv.sv $(PROOF)/bad/egress_error/
	@sed 's/^    done_addr <= b_addr_q;$$/    done_addr <= addr_q;/' rtl/pbuf_egress.sv > $(PROOF)/bad/egress_addr/pbuf_egress.sv
	@cmp -s rtl/pbuf_egress.sv $(PROOF)/bad/egress_addr/pbuf_egress.sv && (echo "proof-bad: the event address mutation did not apply"; exit 1) || true
	@sed 's|^../rtl/pbuf_egress.sv$$|$(CURDIR)/$(PROOF)/bad/egress_addr/pbuf_egress.sv|' formal/egress_loads.sby > $(PROOF)/bad/egress_addr/egress_loads.sby
	@cp formal/clock_gate_stub.sv $(PROOF)/bad/egress_addr/
	@sed 's/a_error_q <= a_due_q ? error_q : cell_error;/a_error_q <= cell_error;/' rtl/pbuf_egress.sv > $(PROOF)/bad/egress_error_load/pbuf_egress.sv
	@cmp -s rtl/pbuf_egress.sv $(PROOF)/bad/egress_error_load/pbuf_egress.sv && (echo "proof-bad: the a_error_q mutation did not apply"; exit 1) || true
	@sed 's|^../rtl/pbuf_egress.sv$$|$(CURDIR)/$(PROOF)/bad/egress_error_load/pbuf_egress.sv|' formal/egress_equiv.sby > $(PROOF)/bad/egress_error_load/egress_equiv.sby
	@cp formal/clock_gate_latch.sv formal/pbuf_egress_ref.sv formal/egress_equiv.sv $(PROOF)/bad/egress_error_load/
	@sed 's/bank_data\[2047:1536\] ^$$/bank_data[2047:1536];/; /^ *parity_data;$$/d' rtl/pbuf_check.sv > $(PROOF)/bad/check/pbuf_check.sv
	@cmp -s rtl/pbuf_check.sv $(PROOF)/bad/check/pbuf_check.sv && (echo "proof-bad: the check mutation did not apply"; exit 1) || true
	@sed 's|^../rtl/pbuf_check.sv$$|$(CURDIR)/$(PROOF)/bad/check/pbuf_check.sv|' formal/check_syndrome.sby > $(PROOF)/bad/check/check_syndrome.sby
	@cp formal/clock_gate_latch.sv formal/pbuf_check_ref.sv formal/check_equiv.sv $(PROOF)/bad/check/
	@sed 's/assign inject_next = (cfg_inject_request == /assign inject_next = (cfg_inject_request != /' rtl/pbuf_csr.sv > $(PROOF)/bad/csr_inject/pbuf_csr.sv
	@cmp -s rtl/pbuf_csr.sv $(PROOF)/bad/csr_inject/pbuf_csr.sv && (echo "proof-bad: the inject token mutation did not apply"; exit 1) || true
	@sed 's|^../rtl/pbuf_csr.sv$$|$(CURDIR)/$(PROOF)/bad/csr_inject/pbuf_csr.sv|; s|^../rtl/pbuf_reset_sync.sv$$|$(CURDIR)/rtl/pbuf_reset_sync.sv|' formal/inject_handover.sby > $(PROOF)/bad/csr_inject/inject_handover.sby
	@cp formal/inject_handover.sv $(PROOF)/bad/csr_inject/
	@$(CSR_READY_MUTANT) | sed 's/assign s_axi_rresp   = 2.b00;/assign s_axi_rresp   = {1'"'"'b0, r_data_q[0]};/' > $(PROOF)/bad/csr_ready/pbuf_csr_mutant.sv
	@$(call CSR_READY_APPLIED,$(PROOF)/bad/csr_ready/pbuf_csr_mutant.sv)
	@grep -q 'r_data_q\[0\]};' $(PROOF)/bad/csr_ready/pbuf_csr_mutant.sv || (echo "proof-bad: the response mutation did not apply"; exit 1)
	@cp formal/csr_ready_equiv.sv $(PROOF)/bad/csr_ready/csr_ready_equiv.sv
	@sed 's|^../rtl/|$(CURDIR)/rtl/|; s|^../build/proof/csr_ready_mutant/|$(CURDIR)/$(PROOF)/bad/csr_ready/|' formal/csr_ready_equiv.sby > $(PROOF)/bad/csr_ready/csr_ready_equiv.sby
	@status=0; \
	for proof in egress/egress_loads egress_take/egress_loads egress_flag/egress_equiv egress_clear/egress_equiv \
	  egress_last/egress_equiv \
	  egress_error/egress_equiv egress_addr/egress_loads egress_error_load/egress_equiv check/check_syndrome \
	  csr_inject/inject_handover csr_ready/csr_ready_equiv; do \
	  dir=$(PROOF)/bad/$$(dirname $$proof); \
	  (cd $$dir && sby -f -d run $$(basename $$proof).sby > /dev/null); \
	  echo "$$proof: $$(tail -1 $$dir/run/logfile.txt)"; \
	  if grep -q 'DONE (FAIL' $$dir/run/logfile.txt; then echo "proof-bad: $$proof fails as it must"; \
	  else echo "proof-bad: $$proof did not fail as it must"; status=1; fi; \
	done; \
	exit $$status

# Sign-off from this checkout: both levels to GDS with their views and ECO stages, the command at each level,
# then the project's own checks on the routed databases. The partition's sign-off runs in the background while
# the slice is built, and the slice's beside the checks; the slice's run reads the partition's verdict, so it
# starts once that is in. Each run writes its own log. Every part runs to its verdict, and the target fails if
# any part failed. A slice whose flow failed gets neither its sign-off nor the checks, which would otherwise read
# the databases of an earlier build.
SIGNOFF_OUT = build/signoff
SIGNOFF_CHECKS = proof check-layout check-scan-bank check-scan-slice check-four-state check-four-state-slice check-power
define signoff_level
	echo "signoff run signoff/$(1).toml (log $(SIGNOFF_OUT)/$(1).log)"; \
	  (signoff run signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1) > $(SIGNOFF_OUT)/$(1).log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT)/$(1).status) &
endef
.PHONY: signoff
signoff:
	@status=0; \
	mkdir -p $(SIGNOFF_OUT); \
	rm -f $(SIGNOFF_OUT)/*.status $(SIGNOFF_OUT)/*.log; \
	$(MAKE) --no-print-directory bank-gds bank-views || status=1; \
	$(call signoff_level,pbuf_bank) \
	if $(MAKE) --no-print-directory slice-eco-layout; then \
	  wait; \
	  $(call signoff_level,pbuf_slice) \
	  for target in slice-eco-check $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	  done; \
	else \
	  status=1; \
	  echo "slice flow failed: no slice sign-off and no checks"; \
	fi; \
	wait; \
	for level in pbuf_bank pbuf_slice; do \
	  tail -1 $(SIGNOFF_OUT)/$$level.log 2>/dev/null || echo "$$level: no sign-off run"; \
	  test "$$(cat $(SIGNOFF_OUT)/$$level.status 2>/dev/null)" = 0 || status=1; \
	done; \
	exit $$status
