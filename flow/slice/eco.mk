# ECO stage of the slice on its routed database. Included at the end of slice.mk, whose variables it uses.
#
# Each signoff mode is repaired at one corner a session, because the port budgets' SDC can be read only once
# in a session and a generated clock mixes the corners' latency when both are loaded. The route stage then
# legalises and routes what the four sessions changed, and each mode and corner of the result is checked
# against the routed database's own figures.

SLICE_ECO_VIEWS = func_slow func_fast shift_slow shift_fast
SLICE_ECO_BEFORE = $(foreach view,$(SLICE_ECO_VIEWS),$(SLICE)/reports/9_eco_before_$(view).figures)
SLICE_ECO_CHECKS = $(foreach view,$(SLICE_ECO_VIEWS),$(SLICE)/reports/9_eco_$(view).figures)
SLICE_ECO_ROUTE_CORES ?= $(NUM_CORES)

# slice-eco-layout builds the ECO's database, extraction and layout; slice-eco-check compares each mode and corner
# with the routed database before the ECO. make signoff runs the check as one of its parts, so that a figure
# that the ECO made worse fails the target without stopping the sign-off run and the other checks.
.PHONY: slice-eco slice-eco-layout slice-eco-check
slice-eco: slice-eco-layout slice-eco-check
slice-eco-layout: $(SLICE)/9_eco.gds $(SLICE)/9_eco.spef $(SLICE)/9_eco.v
slice-eco-check: $(SLICE_ECO_BEFORE) $(SLICE_ECO_CHECKS)

# Input hashes
$(SLICE)/stamps/eco_clock.sha: $(SLICE)/stamps/final.sha FORCE
	@$(STAMP) $@ $< $(SLICE_COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) flow/slice/eco_clock.tcl flow/slice/clocks.tcl \
	  flow/slice/clock_edits.tcl flow/slice/regions.tcl flow/slice/eco_figures.tcl flow/slice/hold_protect.tcl
$(SLICE)/stamps/eco_func.sha: $(SLICE)/stamps/eco_clock.sha FORCE
	@$(STAMP) $@ $< $(SLICE_COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) flow/slice/eco_func.tcl flow/slice/eco_figures.tcl \
	  flow/slice/hold_repair.tcl flow/slice/hold_protect.tcl
$(SLICE)/stamps/eco_shift.sha: $(SLICE)/stamps/eco_func.sha FORCE
	@$(STAMP) $@ $< flow/slice/eco_shift.tcl
$(SLICE)/stamps/eco_route.sha: $(SLICE)/stamps/eco_shift.sha FORCE
	@$(STAMP) $@ $< flow/slice/eco_route.tcl flow/slice/route_layers.tcl flow/slice/regions.tcl
$(SLICE)/stamps/eco_check.sha: FORCE
	@$(STAMP) $@ $(SLICE_COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) flow/slice/eco_check.tcl flow/slice/eco_figures.tcl \
	  flow/slice/hold_repair.tcl flow/slice/hold_protect.tcl
$(SLICE)/stamps/eco_gds.sha: $(SLICE)/stamps/eco_route.sha FORCE
	@$(STAMP) $@ $< $(SLICE_LEFS) $(SLICE_CELL_GDS) $(BANK_GDS) $(SLICE_LYT_TEMPLATE) $(FLOW_HOME)/util/def2stream.py \
	  "ALLOW_EMPTY=$(SLICE_GDS_ALLOW_EMPTY)"

# The port fields' clock groups first, measured at the fast corner and trimmed at the slow one
# (flow/slice/eco_clock.tcl). Then timing repair, one mode and corner a session. Each database carries the names of the cells and nets changed
# so far (9_*.cells, 9_*.nets), which the later sessions estimate again and the route stage legalises and
# routes again. The func mode's slow setup slack (9_1_eco_func_slow.setup, and its setup-critical nets in
# 9_1_eco_func_slow.critical) keeps the later hold repairs off the endpoints and nets that it cannot spare.
SLICE_ECO_SETUP = $(SLICE)/9_1_eco_func_slow.setup
SLICE_ECO_CRITICAL = $(SLICE)/9_1_eco_func_slow.critical
$(SLICE)/9_0_eco_clock_fast.offsets: $(SLICE)/stamps/eco_clock.sha $(SLICE)/6_final.odb $(SLICE)/6_final.spef
	$(call openroad_stage,flow/slice/eco_clock.tcl,9_0_eco_clock_fast,ECO_CORNER=fast ECO_IN=$(SLICE)/6_final.odb \
	  ECO_OFFSETS_OUT=$@)
$(SLICE)/9_0_eco_clock.odb: $(SLICE)/9_0_eco_clock_fast.offsets
	$(call openroad_stage,flow/slice/eco_clock.tcl,9_0_eco_clock_slow,ECO_CORNER=slow ECO_IN=$(SLICE)/6_final.odb \
	  ECO_OFFSETS=$< ECO_OUT=$@)
$(SLICE)/9_1_eco_func_slow.odb: $(SLICE)/stamps/eco_func.sha $(SLICE)/9_0_eco_clock.odb
	$(call openroad_stage,flow/slice/eco_func.tcl,9_1_eco_func_slow,ECO_CORNER=slow ECO_IN=$(SLICE)/9_0_eco_clock.odb \
	  ECO_OUT=$@)
$(SLICE)/9_1_eco_func.odb: $(SLICE)/9_1_eco_func_slow.odb
	$(call openroad_stage,flow/slice/eco_func.tcl,9_1_eco_func_fast,ECO_CORNER=fast ECO_IN=$< ECO_OUT=$@ \
	  ECO_SETUP=$(SLICE_ECO_SETUP) ECO_CRITICAL=$(SLICE_ECO_CRITICAL))
$(SLICE)/9_2_eco_shift_slow.odb: $(SLICE)/stamps/eco_shift.sha $(SLICE)/9_1_eco_func.odb
	$(call openroad_stage,flow/slice/eco_shift.tcl,9_2_eco_shift_slow,ECO_CORNER=slow ECO_IN=$(SLICE)/9_1_eco_func.odb \
	  ECO_OUT=$@ ECO_SETUP=$(SLICE_ECO_SETUP) ECO_CRITICAL=$(SLICE_ECO_CRITICAL))
$(SLICE)/9_2_eco_shift.odb: $(SLICE)/9_2_eco_shift_slow.odb
	$(call openroad_stage,flow/slice/eco_shift.tcl,9_2_eco_shift_fast,ECO_CORNER=fast ECO_IN=$< ECO_OUT=$@ \
	  ECO_SETUP=$(SLICE_ECO_SETUP) ECO_CRITICAL=$(SLICE_ECO_CRITICAL))

# Legalisation, routing of the touched nets, fill and extraction, on SLICE_ECO_ROUTE_CORES threads
$(SLICE)/9_eco.odb: $(SLICE)/stamps/eco_route.sha $(SLICE)/9_2_eco_shift.odb
	@mkdir -p $(SLICE)/logs
	@echo "openroad flow/slice/eco_route.tcl"
	@ECO_IN=$(SLICE)/9_2_eco_shift.odb ECO_OUT=$@ ECO_LOG=$(SLICE)/logs/9_eco.log \
	  openroad -exit -no_init -threads $(SLICE_ECO_ROUTE_CORES) \
	  flow/slice/eco_route.tcl > $(SLICE)/logs/9_eco.log 2>&1 || (tail -30 $(SLICE)/logs/9_eco.log; exit 1)
$(SLICE)/9_eco.def $(SLICE)/9_eco.v $(SLICE)/9_eco.spef: $(SLICE)/9_eco.odb ;

# Figures of each mode and corner (func_slow and so on) before and after the ECO, on extracted parasitics. The
# check after fails when a figure came out worse.
define slice_eco_check
	@echo "openroad flow/slice/eco_check.tcl ($(2) $(3))"
	@CHECK_MODE=$(word 1,$(subst _, ,$(3))) CHECK_CORNER=$(word 2,$(subst _, ,$(3))) CHECK_ODB=$(1).odb \
	  CHECK_SPEF=$(1).spef CHECK_PREFIX=$(SLICE)/reports/$(2)_$(3) $(4) \
	  $(OPENROAD) flow/slice/eco_check.tcl > $(SLICE)/logs/$(2)_$(3).log 2>&1 \
	  || (tail -20 $(SLICE)/logs/$(2)_$(3).log; exit 1)
endef
$(SLICE)/reports/9_eco_before_%.figures: $(SLICE)/stamps/eco_check.sha $(SLICE)/6_final.odb $(SLICE)/6_final.spef
	@mkdir -p $(SLICE)/logs $(SLICE)/reports
	$(call slice_eco_check,$(SLICE)/6_final,9_eco_before,$*)
$(SLICE)/reports/9_eco_%.figures: $(SLICE)/stamps/eco_check.sha $(SLICE)/9_eco.odb \
  $(SLICE)/reports/9_eco_before_%.figures
	$(call slice_eco_check,$(SLICE)/9_eco,9_eco,$*,CHECK_BEFORE=$(SLICE)/reports/9_eco_before_$*.figures)

# Layout of the ECO's DEF, merged as for the final stage
$(SLICE)/9_eco.gds: $(SLICE)/stamps/eco_gds.sha $(SLICE)/9_eco.odb $(SLICE)/klayout.lyt
	@test -z "$(BANK_GDS)" || test -f "$(BANK_GDS)" || (echo "no partition layout $(BANK_GDS)"; exit 1)
	@echo "klayout def2stream.py pbuf_slice 9_eco"
	@GDS_ALLOW_EMPTY='$(SLICE_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=pbuf_slice -rd in_def=$(SLICE)/9_eco.def \
	  -rd in_files="$(SLICE_CELL_GDS) $(BANK_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(SLICE)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(SLICE)/logs/9_eco_gds.log 2>&1 \
	  || (tail -20 $(SLICE)/logs/9_eco_gds.log; rm -f $@; exit 1)
