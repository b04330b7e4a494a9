# Packet buffer slice (pbuf_slice): top level with the four partitions as hardened macros.
# Included by the main Makefile, whose STAMP, OPENROAD, COMMON, openroad_stage and FORCE it uses.

SLICE = build/slice
SLICE_RTL := $(shell $(PYTHON) flow/common/rtl_files.py pbuf_slice rtl 2>/dev/null)
SLICE_CONFIG = flow/slice/config.mk
SLICE_SETTINGS = flow/slice/settings.mk
SLICE_SDC = constraints/pbuf_slice.sdc
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
SLICE_ORFS = $(SLICE)/orfs
SLICE_ORFS_RESULTS = $(SLICE_ORFS)/results/asap7/pbuf_slice/base

# The partition abstract from the bank-views stage. BANK_VIEWS on the command line points at other views,
# which are then taken as they are.
BANK_VIEWS ?= build/bank/views
export BANK_VIEWS
SLICE_BANK_STAGE = $(if $(filter build/bank/views,$(BANK_VIEWS)),build/bank/views/complete)
SLICE_BANK_VIEWS = $(BANK_VIEWS)/pbuf_bank.lef $(BANK_VIEWS)/pbuf_bank_slow.lib $(BANK_VIEWS)/pbuf_bank_fast.lib
SLICE_PLL_VIEWS = views/core_pll.lef views/core_pll_ss.lib views/core_pll_ff.lib
SLICE_COMMON = $(COMMON) flow/slice/views.tcl $(SLICE_PLL_VIEWS) $(SLICE_BANK_VIEWS)

.PHONY: slice slice-synth slice-floorplan slice-pdn slice-place slice-detail slice-picture slice-congestion \
  clean-slice
slice: slice-detail slice-picture
slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-pdn: $(SLICE)/3_pdn.odb
slice-place: $(SLICE)/4_place.odb
slice-detail: $(SLICE)/5_detail.odb
slice-picture: $(SLICE)/2_floorplan.png $(SLICE)/5_detail.png
slice-congestion: $(SLICE)/reports/5_congestion.rpt

# Input hashes
$(SLICE)/stamps/synth.sha: FORCE
	@test -n "$(SLICE_RTL)" || (echo "no RTL for pbuf_slice in rtl/"; exit 1)
	@$(STAMP) $@ $(SLICE_RTL) $(SLICE_CONFIG) flow/slice/synth_canonicalize.tcl $(SLICE_SDC) $(SLICE_PLL_VIEWS) "DONT_USE=$(SLICE_DONT_USE)"
$(SLICE)/stamps/floorplan.sha: $(SLICE)/stamps/synth.sha $(SLICE_BANK_STAGE) FORCE
	@$(STAMP) $@ $< $(SLICE_COMMON) flow/common/scan.tcl $(SLICE_SETTINGS) $(SLICE_SDC) \
	  flow/slice/floorplan.tcl flow/slice/macros.tcl flow/slice/pins.tcl
$(SLICE)/stamps/pdn.sha: $(SLICE)/stamps/floorplan.sha FORCE
	@$(STAMP) $@ $< $(SLICE_COMMON) $(SLICE_SETTINGS) flow/slice/pdn.tcl
$(SLICE)/stamps/place.sha: $(SLICE)/stamps/pdn.sha FORCE
	@$(STAMP) $@ $< $(SLICE_COMMON) flow/common/scan.tcl $(SLICE_SETTINGS) $(SLICE_SDC) flow/slice/place.tcl
$(SLICE)/stamps/detail.sha: $(SLICE)/stamps/place.sha FORCE
	@$(STAMP) $@ $< $(SLICE_COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) flow/slice/detail.tcl flow/slice/reports.tcl

# Synthesis in OpenROAD-flow-scripts, from a clean work folder. Its netlist is the product: the flow's own
# database step would need the partition abstract, which the floorplan reads instead.
$(SLICE)/1_synth.v: $(SLICE)/stamps/synth.sha
	@rm -rf $(SLICE_ORFS)
	@mkdir -p $(SLICE)/logs
	@echo "orfs synth pbuf_slice"
	@$(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) \
	  WORK_HOME=$(CURDIR)/$(SLICE_ORFS) PROJECT_ROOT=$(CURDIR) SLICE_RTL="$(abspath $(SLICE_RTL))" \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SLICE_DONT_USE)" $(CURDIR)/$(SLICE_ORFS_RESULTS)/1_2_yosys.v \
	  > $(SLICE)/logs/1_synth.log 2>&1 \
	  || (tail -30 $(SLICE)/logs/1_synth.log; exit 1)
	@cp $(SLICE_ORFS_RESULTS)/1_2_yosys.v $@
	@cp $(SLICE_ORFS)/reports/asap7/pbuf_slice/base/synth_stat.txt $(SLICE)/1_synth_stat.txt

# OpenROAD stages
$(SLICE)/2_floorplan.odb: $(SLICE)/stamps/floorplan.sha $(SLICE)/1_synth.v
	$(call openroad_stage,flow/slice/floorplan.tcl,2_floorplan)
$(SLICE)/3_pdn.odb: $(SLICE)/stamps/pdn.sha $(SLICE)/2_floorplan.odb
	$(call openroad_stage,flow/slice/pdn.tcl,3_pdn)
$(SLICE)/4_place.odb: $(SLICE)/stamps/place.sha $(SLICE)/3_pdn.odb
	$(call openroad_stage,flow/slice/place.tcl,4_place)
$(SLICE)/5_detail.odb: $(SLICE)/stamps/detail.sha $(SLICE)/4_place.odb
	$(call openroad_stage,flow/slice/detail.tcl,5_detail)

# Congestion estimate of the placed slice
$(SLICE)/reports/5_congestion.rpt: $(SLICE)/5_detail.odb flow/slice/congestion.tcl $(SLICE_SETTINGS)
	@echo "openroad flow/slice/congestion.tcl"
	@$(OPENROAD) flow/slice/congestion.tcl > $(SLICE)/logs/5_congestion.log 2>&1 \
	  || (tail -30 $(SLICE)/logs/5_congestion.log; exit 1)

# Layout pictures, drawn by OpenROAD's viewer off screen
$(SLICE)/%.png: $(SLICE)/%.odb flow/common/picture.tcl
	@ODB=$< PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/picture.tcl > $(SLICE)/logs/$*_picture.log 2>&1 \
	  || (tail -20 $(SLICE)/logs/$*_picture.log; exit 1)

clean-slice:
	rm -rf $(SLICE)
