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
SLICE_ROUTE_REPORTS = $(SLICE)/reports/8_route_slow.figures $(SLICE)/reports/8_route_fast.figures
SLICE_FINAL_REPORTS = $(SLICE)/reports/9_final_slow.figures $(SLICE)/reports/9_final_fast.figures

.PHONY: slice slice-synth slice-floorplan slice-pdn slice-place slice-detail slice-picture slice-congestion \
  slice-cts slice-global-route slice-route slice-final slice-eco clean-slice
slice: slice-detail slice-picture
slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-pdn: $(SLICE)/3_pdn.odb
slice-place: $(SLICE)/4_place.odb
slice-detail: $(SLICE)/5_detail.odb
slice-cts: $(SLICE)/6_cts.odb
slice-global-route: $(SLICE)/7_global_route.odb
slice-route: $(SLICE)/8_route.odb $(SLICE_ROUTE_REPORTS)
slice-final: $(SLICE)/6_final.gds $(SLICE)/6_final.png $(SLICE_FINAL_REPORTS)
slice-picture: $(SLICE)/2_floorplan.png $(SLICE)/5_detail.png
slice-congestion: $(SLICE)/reports/5_congestion.rpt

# Input hashes
$(SLICE)/stamps/synth.sha: FORCE
	@test -n "$(SLICE_RTL)" || (echo "no RTL for pbuf_slice in rtl/"; exit 1)
	@$(STAMP) $@ $(SLICE_RTL) $(SLICE_CONFIG) flow/slice/synth_canonicalize.tcl $(SLICE_SDC) $(SLICE_PLL_VIEWS) "DONT_USE=$(SLICE_DONT_USE)"
$(SLICE)/stamps/floorplan.sha: $(SLICE)/stamps/synth.sha $(SLICE_BANK_STAGE) FORCE
	@$(STAMP) $@ $< $(SLICE_COMMON) flow/common/scan.tcl $(SLICE_SETTINGS) $(SLICE_SDC) \
	  flow/slice/floorplan.tcl flow/slice/macros.tcl flow/slice/pins.tcl flow/slice/regions.tcl
$(SLICE)/stamps/pdn.sha: $(SLICE)/stamps/floorplan.sha FORCE
	@$(STAMP) $@ $< $(SLICE_COMMON) $(SLICE_SETTINGS) flow/slice/pdn.tcl flow/slice/regions.tcl
$(SLICE)/stamps/place.sha: $(SLICE)/stamps/pdn.sha FORCE
	@$(STAMP) $@ $< $(SLICE_COMMON) flow/common/scan.tcl flow/common/ports.tcl $(SLICE_SETTINGS) $(SLICE_SDC) \
	  flow/slice/place.tcl flow/slice/output_buffers.tcl flow/slice/port_registers.tcl flow/slice/regions.tcl
$(SLICE)/stamps/detail.sha: $(SLICE)/stamps/place.sha FORCE
	@$(STAMP) $@ $< $(SLICE_COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) flow/slice/detail.tcl flow/slice/reports.tcl
$(SLICE)/stamps/cts.sha: $(SLICE)/stamps/detail.sha FORCE
	@$(STAMP) $@ $< $(SLICE_COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) flow/slice/cts.tcl flow/slice/cts_fast.tcl \
	  flow/slice/hold_shift.tcl flow/slice/hold_repair.tcl flow/slice/hold_protect.tcl \
	  flow/slice/clocks.tcl flow/slice/reports.tcl
$(SLICE)/stamps/global_route.sha: $(SLICE)/stamps/cts.sha FORCE
	@$(STAMP) $@ $< $(SLICE_COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) flow/slice/global_route.tcl \
	  flow/slice/global_route_fast.tcl flow/slice/route_layers.tcl flow/slice/clocks.tcl flow/slice/reports.tcl \
	  flow/slice/hold_repair.tcl flow/slice/hold_protect.tcl
$(SLICE)/stamps/route.sha: $(SLICE)/stamps/global_route.sha FORCE
	@$(STAMP) $@ $< $(SLICE_COMMON) $(SLICE_SETTINGS) flow/slice/route.tcl flow/slice/route_layers.tcl
$(SLICE)/stamps/final.sha: $(SLICE)/stamps/route.sha FORCE
	@$(STAMP) $@ $< $(SLICE_COMMON) $(SLICE_SETTINGS) flow/slice/final.tcl flow/slice/regions.tcl
$(SLICE)/stamps/report.sha: FORCE
	@$(STAMP) $@ $(SLICE_COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) flow/slice/stage_report.tcl flow/slice/clocks.tcl \
	  flow/slice/reports.tcl
$(SLICE)/stamps/gds.sha: $(SLICE)/stamps/final.sha FORCE
	@$(STAMP) $@ $< $(SLICE_LEFS) $(SLICE_CELL_GDS) $(BANK_GDS) $(SLICE_LYT_TEMPLATE) $(FLOW_HOME)/util/def2stream.py \
	  "ALLOW_EMPTY=$(SLICE_GDS_ALLOW_EMPTY)"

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
$(SLICE)/6_cts_slow.odb: $(SLICE)/stamps/cts.sha $(SLICE)/5_detail.odb
	$(call openroad_stage,flow/slice/cts.tcl,6_cts_slow)
$(SLICE)/6_cts_fast.odb: $(SLICE)/6_cts_slow.odb
	$(call openroad_stage,flow/slice/cts_fast.tcl,6_cts_fast)
$(SLICE)/6_cts_shift_slow.odb: $(SLICE)/6_cts_fast.odb
	$(call openroad_stage,flow/slice/hold_shift.tcl,6_cts_shift_slow,HOLD_CORNER=slow HOLD_IN=$< HOLD_OUT=$@ HOLD_SETUP=$(SLICE)/6_cts_slow.setup)
$(SLICE)/6_cts.odb: $(SLICE)/6_cts_shift_slow.odb
	$(call openroad_stage,flow/slice/hold_shift.tcl,6_cts_shift_fast,HOLD_CORNER=fast HOLD_IN=$< HOLD_OUT=$@ HOLD_SETUP=$(SLICE)/6_cts_slow.setup HOLD_CRITICAL=$(SLICE)/6_cts_slow.critical)
$(SLICE)/7_global_route_slow.odb: $(SLICE)/stamps/global_route.sha $(SLICE)/6_cts.odb
	$(call openroad_stage,flow/slice/global_route.tcl,7_global_route_slow)
$(SLICE)/7_global_route.odb: $(SLICE)/7_global_route_slow.odb
	$(call openroad_stage,flow/slice/global_route_fast.tcl,7_global_route_fast)
$(SLICE)/8_route.odb: $(SLICE)/stamps/route.sha $(SLICE)/7_global_route.odb
	$(call openroad_stage,flow/slice/route.tcl,8_route)
$(SLICE)/6_final.odb: $(SLICE)/stamps/final.sha $(SLICE)/8_route.odb
	$(call openroad_stage,flow/slice/final.tcl,9_final)
$(SLICE)/6_final.def $(SLICE)/6_final.v $(SLICE)/6_final.spef: $(SLICE)/6_final.odb ;
$(SLICE)/8_route.spef: $(SLICE)/8_route.odb ;

# Timing of the routed stages at each corner, one corner a session, on their extracted parasitics
define slice_report
	@echo "openroad flow/slice/stage_report.tcl ($(2) $(3))"
	@REPORT_CORNER=$(3) REPORT_ODB=$(1).odb REPORT_SPEF=$(1).spef REPORT_PREFIX=$(SLICE)/reports/$(2) \
	  $(OPENROAD) flow/slice/stage_report.tcl > $(SLICE)/logs/$(2)_$(3).log 2>&1 \
	  || (tail -20 $(SLICE)/logs/$(2)_$(3).log; exit 1)
endef
$(SLICE)/reports/8_route_%.figures: $(SLICE)/stamps/report.sha $(SLICE)/8_route.odb
	$(call slice_report,$(SLICE)/8_route,8_route,$*)
$(SLICE)/reports/9_final_%.figures: $(SLICE)/stamps/report.sha $(SLICE)/6_final.odb
	$(call slice_report,$(SLICE)/6_final,9_final,$*)

# Layout: the kit's cells and the partition's GDS are merged into the final DEF, and nothing else of the
# project's. The SRAMs and the PLL have no layout (the kit ships none for the SRAMs, and the PLL is a black box),
# so their cells stay empty, allowed by name. BANK_GDS on the command line points at another partition layout.
BANK_GDS ?= build/bank/9_eco.gds
SLICE_GDS_ALLOW_EMPTY ?= fakeram.*|core_pll$$
SLICE_PLATFORM = $(FLOW_HOME)/platforms/asap7
SLICE_LEFS = $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(SLICE_PLATFORM)/lef/fakeram_256x128.lef \
  $(SLICE_PLATFORM)/lef/fakeram7_64x256.lef views/core_pll.lef $(BANK_VIEWS)/pbuf_bank.lef
SLICE_CELL_GDS = $(SLICE_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(SLICE_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds
SLICE_LYT_TEMPLATE = $(SLICE_PLATFORM)/KLayout/asap7.lyt

# The technology file's LEF paths count from the DEF's folder, or the GDS loses its vias
$(SLICE)/klayout.lyt: $(SLICE)/stamps/gds.sha
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SLICE_LYT_TEMPLATE) --output $@ \
	  --lef-files $(SLICE_LEFS) --reference-dir $(SLICE)
$(SLICE)/6_final.gds: $(SLICE)/stamps/gds.sha $(SLICE)/6_final.odb $(SLICE)/klayout.lyt
	@test -z "$(BANK_GDS)" || test -f "$(BANK_GDS)" || (echo "no partition layout $(BANK_GDS)"; exit 1)
	@echo "klayout def2stream.py pbuf_slice"
	@GDS_ALLOW_EMPTY='$(SLICE_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=pbuf_slice -rd in_def=$(SLICE)/6_final.def \
	  -rd in_files="$(SLICE_CELL_GDS) $(BANK_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(SLICE)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(SLICE)/logs/9_gds.log 2>&1 \
	  || (tail -20 $(SLICE)/logs/9_gds.log; rm -f $@; exit 1)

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

include flow/slice/eco.mk
