# Hand-off to chip integration: the views of the slice under build/handoff, each read back by a tool that
# consumes it. Included by the main Makefile after the slice flow, whose SLICE, BANK_VIEWS and BANK_GDS it uses.

HANDOFF = build/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_THREADS ?= 3
HANDOFF_OPENROAD = openroad -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_STA = sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_ENV = HANDOFF_SOURCE=$(SLICE)/9_eco.odb HANDOFF_OUT=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK)

# The final databases and views, which make signoff builds (slice-eco, bank-gds, bank-views). They are named by
# absolute path, so that make takes them as they stand and never reruns the stages behind them, and a missing one
# stops the hand-off.
HANDOFF_SLICE = $(abspath $(SLICE))/9_eco
HANDOFF_BANK_VIEWS = $(abspath $(BANK_VIEWS))
HANDOFF_BANK_GDS = $(abspath $(BANK_GDS))
HANDOFF_BANK = $(HANDOFF_BANK_VIEWS)/pbuf_bank.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK_VIEWS)/pbuf_bank_$(corner).lib)
HANDOFF_SESSION = $(HANDOFF_SLICE).odb $(HANDOFF_SLICE).spef $(HANDOFF_BANK) views/core_pll.lef \
  $(foreach code,ss tt ff,views/core_pll_$(code).lib) flow/common/platform.tcl flow/handoff/views.tcl

HANDOFF_PLL = $(HANDOFF)/pll/core_pll.lef $(foreach code,ss tt ff,$(HANDOFF)/pll/core_pll_$(code).lib)
HANDOFF_BUDGETS = $(HANDOFF)/budgets/pbuf_bank.toml $(HANDOFF)/budgets/pbuf_bank.limits.toml \
  $(HANDOFF)/budgets/pbuf_bank.sdc
HANDOFF_VIEWS = $(HANDOFF)/gds/pbuf_slice.gds $(HANDOFF)/lef/pbuf_slice.lef $(HANDOFF)/netlist/pbuf_slice.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/pbuf_slice_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/pbuf_slice_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/pbuf_slice_$(mode).sdc) $(HANDOFF_PLL) $(HANDOFF_BUDGETS)
HANDOFF_CHECKS = \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/timing_$(mode)_$(corner).ok)) \
  $(HANDOFF_WORK)/views.ok $(HANDOFF_WORK)/layout.ok $(HANDOFF_WORK)/copies.ok

.PHONY: handoff handoff-bad clean-handoff
handoff: $(HANDOFF)/README.rst

# Run a hand-off step into its log, and show the log's end if it fails
define handoff_step
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "$(1)"
	@$(1) > $(HANDOFF_WORK)/logs/$(2).log 2>&1 || (tail -20 $(HANDOFF_WORK)/logs/$(2).log; rm -f $@; exit 1)
endef

# Layout: the slice flow's GDS already holds the partition's layout, which the layout read-back confirms
$(HANDOFF)/gds/pbuf_slice.gds: $(HANDOFF_SLICE).gds
	@mkdir -p $(dir $@)
	cp $< $@

HANDOFF_WRITTEN_LEF = $(HANDOFF_WORK)/pbuf_slice_written.lef
$(HANDOFF)/lef/pbuf_slice.lef: $(HANDOFF_SLICE).odb flow/handoff/abstract.tcl flow/handoff/abstract_lef.py
	$(call handoff_step,$(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl,abstract)
	@mkdir -p $(dir $@)
	$(call handoff_step,$(KLAYOUT_PYTHON) flow/handoff/abstract_lef.py $(HANDOFF_WRITTEN_LEF) $@,abstract_lef)

# Liberty, one corner a session, in the functional mode
$(HANDOFF)/lib/pbuf_slice_%.lib: $(HANDOFF_SESSION) constraints/pbuf_slice.sdc flow/handoff/timing_view.tcl
	$(call handoff_step,$(HANDOFF_ENV) VIEW_CORNER=$* $(HANDOFF_OPENROAD) flow/handoff/timing_view.tcl,timing_view_$*)

$(HANDOFF)/netlist/pbuf_slice.v: $(HANDOFF_SLICE).odb flow/handoff/netlist.tcl
	$(call handoff_step,$(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl,netlist)

# The kit has one extraction corner, so the final SPEF serves every timing corner and is copied for each
$(HANDOFF)/spef/pbuf_slice_%.spef: $(HANDOFF_SLICE).spef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/sdc/pbuf_slice_%.sdc: $(HANDOFF_SESSION) constraints/pbuf_slice.sdc flow/handoff/constraints.tcl
	$(call handoff_step,$(HANDOFF_ENV) SIGNOFF_MODE=$* $(HANDOFF_OPENROAD) flow/handoff/constraints.tcl,constraints_$*)

$(HANDOFF)/pll/%: views/%
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/budgets/%.toml: signoff/%.toml
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/budgets/pbuf_bank.sdc: constraints/pbuf_bank.sdc
	@mkdir -p $(dir $@)
	cp $< $@

# Read-back: OpenSTA on the netlist, SPEF and SDC of each mode and corner; OpenROAD on the abstracts and the
# Liberty; KLayout on the GDS against the LEF; the copies against their sources
HANDOFF_TIMING = $(HANDOFF_STA) flow/handoff/check_timing.tcl
HANDOFF_TIMING_INPUTS = $(HANDOFF)/netlist/pbuf_slice.v $(HANDOFF_PLL) $(HANDOFF_BANK) flow/handoff/check_timing.tcl
define handoff_timing_check
$(HANDOFF_WORK)/timing_$(1)_$(2).ok: $(HANDOFF)/spef/pbuf_slice_$(2).spef $(HANDOFF)/sdc/pbuf_slice_$(1).sdc \
  $(HANDOFF_TIMING_INPUTS)
	$$(call handoff_step,$(HANDOFF_ENV) SIGNOFF_MODE=$(1) CHECK_CORNER=$(2) $(HANDOFF_TIMING),timing_$(1)_$(2))
	@grep '^PASS' $(HANDOFF_WORK)/logs/timing_$(1)_$(2).log > $$@ || (rm -f $$@; exit 1)
	@cat $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_timing_check,$(mode),$(corner)))))

$(HANDOFF_WORK)/views.ok: $(HANDOFF_WORK)/timing_func_slow.ok $(HANDOFF)/lef/pbuf_slice.lef $(HANDOFF_PLL) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/pbuf_slice_$(corner).lib) flow/handoff/check_views.tcl
	$(call handoff_step,$(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/handoff/check_views.tcl,views)
	@grep '^PASS' $(HANDOFF_WORK)/logs/views.log > $@ || (rm -f $@; exit 1)
	@cat $@

$(HANDOFF_WORK)/layout.ok: $(HANDOFF)/gds/pbuf_slice.gds $(HANDOFF)/lef/pbuf_slice.lef $(HANDOFF_BANK_GDS) \
  flow/handoff/check_layout.py
	$(call handoff_step,$(KLAYOUT_PYTHON) flow/handoff/check_layout.py $(HANDOFF)/gds/pbuf_slice.gds \
	  $(HANDOFF)/lef/pbuf_slice.lef $(HANDOFF_BANK_GDS),layout)
	@grep '^PASS' $(HANDOFF_WORK)/logs/layout.log > $@ || (rm -f $@; exit 1)
	@cat $@

# The copies must equal their sources, and the partition's configuration must parse as TOML
$(HANDOFF_WORK)/copies.ok: $(HANDOFF_PLL) $(HANDOFF_BUDGETS)
	@mkdir -p $(dir $@)
	@for name in core_pll.lef core_pll_ss.lib core_pll_tt.lib core_pll_ff.lib; do \
	  cmp views/$$name $(HANDOFF)/pll/$$name || exit 1; done
	@cmp signoff/pbuf_bank.toml $(HANDOFF)/budgets/pbuf_bank.toml
	@cmp signoff/pbuf_bank.limits.toml $(HANDOFF)/budgets/pbuf_bank.limits.toml
	@cmp constraints/pbuf_bank.sdc $(HANDOFF)/budgets/pbuf_bank.sdc
	@$(PYTHON) -c 'import sys, tomllib; [tomllib.load(open(name, "rb")) for name in sys.argv[1:]]' \
	  $(HANDOFF)/budgets/pbuf_bank.toml $(HANDOFF)/budgets/pbuf_bank.limits.toml
	@echo "PASS handoff copies: PLL views and partition budgets equal their sources" | tee $@

# The note, from its template, once every view is there and read back
$(HANDOFF)/README.rst: $(HANDOFF_CHECKS) flow/handoff/README.rst.in flow/handoff/readme.py
	@for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "FAIL handoff: $$view is missing"; exit 1; }; done
	$(PYTHON) flow/handoff/readme.py flow/handoff/README.rst.in $@ $(SLICE)/9_eco.odb $(BANK_VIEWS) \
	  $(HANDOFF_CHECKS)

# The read-back must fail on damaged copies: a GDS cut short, and a LEF that has lost a pin
HANDOFF_BAD = $(HANDOFF_WORK)/bad
handoff-bad: $(HANDOFF)/gds/pbuf_slice.gds $(HANDOFF)/lef/pbuf_slice.lef
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)
	@head -c 50000000 $(HANDOFF)/gds/pbuf_slice.gds > $(HANDOFF_BAD)/pbuf_slice.gds
	@sed '/^  PIN out_last$$/,/^  END out_last$$/d' $(HANDOFF)/lef/pbuf_slice.lef > $(HANDOFF_BAD)/pbuf_slice.lef
	@if cmp -s $(HANDOFF)/lef/pbuf_slice.lef $(HANDOFF_BAD)/pbuf_slice.lef; then \
	  echo "handoff-bad: the LEF damage did not apply"; exit 1; fi
	@$(KLAYOUT_PYTHON) flow/handoff/check_layout.py $(HANDOFF_BAD)/pbuf_slice.gds $(HANDOFF)/lef/pbuf_slice.lef \
	  $(HANDOFF_BANK_GDS) > $(HANDOFF_BAD)/gds.log 2>&1; status=$$?; head -3 $(HANDOFF_BAD)/gds.log; \
	  if test $$status -eq 0 || ! grep -q '^FAIL handoff layout' $(HANDOFF_BAD)/gds.log; then \
	    echo "handoff-bad: the read-back did not fail on the cut GDS"; exit 1; fi
	@$(KLAYOUT_PYTHON) flow/handoff/check_layout.py $(HANDOFF)/gds/pbuf_slice.gds $(HANDOFF_BAD)/pbuf_slice.lef \
	  $(HANDOFF_BANK_GDS) > $(HANDOFF_BAD)/lef.log 2>&1; status=$$?; head -3 $(HANDOFF_BAD)/lef.log; \
	  if test $$status -eq 0 || ! grep -q 'label out_last on .* is no LEF pin' $(HANDOFF_BAD)/lef.log; then \
	    echo "handoff-bad: the read-back did not fail on the LEF without out_last"; exit 1; fi
	@echo "handoff-bad: the read-back fails on both damaged views, as it must"

clean-handoff:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
