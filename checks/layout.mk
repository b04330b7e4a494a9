# Layout and timing checks of the targets that signoff does not measure

# Every input is a variable, so that a trial can point the checks at other databases
CHECK_BUILD ?= build/check
CHECK_THREADS ?= 3
LAYOUT_OPENROAD = openroad -exit -no_init -threads $(CHECK_THREADS)
LAYOUT_PYTHON = openroad -python -exit

# Databases and views of each level
CHECK_BANK_ODB ?= build/bank/9_eco.odb
CHECK_SLICE_ODB ?= build/slice/9_eco.odb
CHECK_BANK_LIB_SLOW ?= build/bank/views/pbuf_bank_slow.lib
CHECK_BANK_LIB_FAST ?= build/bank/views/pbuf_bank_fast.lib

# Flat timing inputs, with a SPEF of each level for each corner
FLAT_SLICE_NETLIST ?= build/slice/9_eco.v
FLAT_BANK_NETLIST ?= build/bank/9_eco.v
FLAT_SLICE_SPEF_SLOW ?= build/slice/9_eco.spef
FLAT_SLICE_SPEF_FAST ?= build/slice/9_eco.spef
FLAT_BANK_SPEF_SLOW ?= build/bank/9_eco.spef
FLAT_BANK_SPEF_FAST ?= build/bank/9_eco.spef
FLAT_PLL_LIB_SLOW ?= views/core_pll_ss.lib
FLAT_PLL_LIB_FAST ?= views/core_pll_ff.lib
FLAT_SDC ?= constraints/pbuf_slice.sdc
FLAT_PARTITIONS ?= u_bank_0 u_bank_1 u_bank_2 u_bank_3
FLAT_CLOCKS ?= propagated

FLAT_ENV = FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
  FLAT_SLICE_SPEF_SLOW=$(FLAT_SLICE_SPEF_SLOW) FLAT_SLICE_SPEF_FAST=$(FLAT_SLICE_SPEF_FAST) \
  FLAT_BANK_SPEF_SLOW=$(FLAT_BANK_SPEF_SLOW) FLAT_BANK_SPEF_FAST=$(FLAT_BANK_SPEF_FAST) \
  FLAT_PLL_LIB_SLOW=$(FLAT_PLL_LIB_SLOW) FLAT_PLL_LIB_FAST=$(FLAT_PLL_LIB_FAST) FLAT_SDC=$(FLAT_SDC) \
  FLAT_PARTITIONS="$(FLAT_PARTITIONS)" FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_THREADS=$(CHECK_THREADS)

.PHONY: check-layout check-flat-timing check-flat-timing-placed check-slvt check-utilization check-pll-halo \
  check-clock-tree check-layout-bad check-flat-timing-bad check-slvt-bad check-utilization-bad check-pll-halo-bad \
  check-clock-tree-bad

# Each check runs to its verdict; the target fails if any of them failed
check-layout:
	@status=0; \
	for target in check-flat-timing check-slvt check-utilization check-pll-halo check-clock-tree; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

check-flat-timing:
	@$(FLAT_ENV) FLAT_OUT=$(CHECK_BUILD)/flat_timing checks/layout/flat_timing.sh

# Before routing: netlists and placement-estimated SPEF of both placed levels, timed flat. Such parasitics leave
# port-only nets out, and clocks are ideal until the trees exist, so this run fails by design and only shows
# the paths across the partition pins.
PLACED_BANK_ODB ?= build/bank/5_detail.odb
PLACED_SLICE_ODB ?= build/slice/5_detail.odb
PLACED_CLOCKS ?= ideal
PLACED = $(CHECK_BUILD)/placed
check-flat-timing-placed:
	@mkdir -p $(PLACED)
	CHECK_LEVEL=pbuf_bank CHECK_ODB=$(PLACED_BANK_ODB) CHECK_NETLIST=$(PLACED)/pbuf_bank.v \
	  CHECK_SPEF=$(PLACED)/pbuf_bank.spef $(LAYOUT_OPENROAD) checks/layout/placed_parasitics.tcl \
	  > $(PLACED)/pbuf_bank_parasitics.log 2>&1 || (tail -5 $(PLACED)/pbuf_bank_parasitics.log; exit 1)
	CHECK_LEVEL=pbuf_slice CHECK_ODB=$(PLACED_SLICE_ODB) CHECK_NETLIST=$(PLACED)/pbuf_slice.v \
	  CHECK_SPEF=$(PLACED)/pbuf_slice.spef $(LAYOUT_OPENROAD) checks/layout/placed_parasitics.tcl \
	  > $(PLACED)/pbuf_slice_parasitics.log 2>&1 || (tail -5 $(PLACED)/pbuf_slice_parasitics.log; exit 1)
	@$(FLAT_ENV) FLAT_CLOCKS=$(PLACED_CLOCKS) FLAT_OUT=$(PLACED)/flat_timing \
	  FLAT_SLICE_NETLIST=$(PLACED)/pbuf_slice.v FLAT_BANK_NETLIST=$(PLACED)/pbuf_bank.v \
	  FLAT_SLICE_SPEF_SLOW=$(PLACED)/pbuf_slice_slow.spef FLAT_SLICE_SPEF_FAST=$(PLACED)/pbuf_slice_fast.spef \
	  FLAT_BANK_SPEF_SLOW=$(PLACED)/pbuf_bank_slow.spef FLAT_BANK_SPEF_FAST=$(PLACED)/pbuf_bank_fast.spef \
	  checks/layout/flat_timing.sh

# A check's log goes to CHECK_BUILD, and its figure and verdict lines to the terminal
run_check = $(1) > $(CHECK_BUILD)/$(2).log 2>&1; result=$$?; grep -E '^($(3)|PASS|FAIL)' $(CHECK_BUILD)/$(2).log; \
  test $$result -eq 0 || status=1

check-slvt:
	@mkdir -p $(CHECK_BUILD); status=0; \
	$(call run_check,CHECK_LEVEL=pbuf_bank CHECK_ODB=$(CHECK_BANK_ODB) \
	  $(LAYOUT_OPENROAD) checks/layout/slvt_share.tcl,slvt_bank,slvt_share); \
	$(call run_check,CHECK_LEVEL=pbuf_slice CHECK_ODB=$(CHECK_SLICE_ODB) CHECK_BANK_ODB=$(CHECK_BANK_ODB) \
	  $(LAYOUT_OPENROAD) checks/layout/slvt_share.tcl,slvt_slice,slvt_share); \
	exit $$status

check-utilization:
	@mkdir -p $(CHECK_BUILD); status=0; \
	$(call run_check,CHECK_LEVEL=pbuf_bank CHECK_ODB=$(CHECK_BANK_ODB) \
	  $(LAYOUT_OPENROAD) checks/layout/utilization.tcl,utilization_bank,utilization); \
	$(call run_check,CHECK_LEVEL=pbuf_slice CHECK_ODB=$(CHECK_SLICE_ODB) \
	  $(LAYOUT_OPENROAD) checks/layout/utilization.tcl,utilization_slice,utilization); \
	exit $$status

check-pll-halo:
	@mkdir -p $(CHECK_BUILD); status=0; \
	$(call run_check,CHECK_ODB=$(CHECK_SLICE_ODB) $(LAYOUT_PYTHON) checks/layout/pll_halo.py,pll_halo,pll_halo); \
	exit $$status

# Both modes at each level; at the slice, func times the PLL clock and shift the scan clock through the mux.
# With an empty SPEF variable, parasitics are estimated from placement.
CHECK_BANK_SPEF ?= build/bank/9_eco.spef
CHECK_SLICE_SPEF ?= build/slice/9_eco.spef
check-clock-tree:
	@mkdir -p $(CHECK_BUILD); status=0; \
	for mode in func shift; do \
	  $(call run_check,CHECK_LEVEL=pbuf_bank CHECK_ODB=$(CHECK_BANK_ODB) CHECK_SDC=constraints/pbuf_bank.sdc \
	    CHECK_SPEF=$(CHECK_BANK_SPEF) SIGNOFF_MODE=$$mode \
	    $(LAYOUT_OPENROAD) checks/layout/clock_tree.tcl,clock_tree_bank_$$mode,clock_tree); \
	  $(call run_check,CHECK_LEVEL=pbuf_slice CHECK_ODB=$(CHECK_SLICE_ODB) CHECK_SDC=constraints/pbuf_slice.sdc \
	    CHECK_SPEF=$(CHECK_SLICE_SPEF) CHECK_BANK_LIB_SLOW=$(CHECK_BANK_LIB_SLOW) \
	    CHECK_BANK_LIB_FAST=$(CHECK_BANK_LIB_FAST) SIGNOFF_MODE=$$mode \
	    $(LAYOUT_OPENROAD) checks/layout/clock_tree.tcl,clock_tree_slice_$$mode,clock_tree); \
	done; \
	exit $$status

# ----------------------------------------------------------------------------------------------------------
# Each check must fail on its bad input from tests/cases. A target passes when the check failed with the
# expected reason.

BAD = $(CHECK_BUILD)/bad
expect_failure = grep -E '^(PASS|FAIL)' $(1); if grep -q '^PASS' $(1) || ! grep -q -E $(2) $(1); then \
  echo "$(3): the check did not fail as it must"; exit 1; fi; echo "$(3): fails as it must"

check-layout-bad:
	@status=0; \
	for target in check-flat-timing-bad check-slvt-bad check-utilization-bad check-pll-halo-bad \
	  check-clock-tree-bad; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# Flat timing, in one session: a missing SPEF, a partition SPEF read at the wrong copy, and a SPEF of another
# netlist (tests/cases/flat_timing_foreign.spef)
FLAT_BAD_ENV = SIGNOFF_MODE=func FLAT_CORNER=slow FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_SDC=$(FLAT_SDC) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_PLL_LIB=$(FLAT_PLL_LIB_SLOW)
FLAT_BAD_STA = sta -no_init -no_splash -exit -threads $(CHECK_THREADS) checks/layout/flat_timing.tcl
check-flat-timing-bad:
	@mkdir -p $(BAD)
	@$(FLAT_BAD_ENV) FLAT_PARTITIONS="$(FLAT_PARTITIONS)" FLAT_SLICE_SPEF=$(BAD)/missing.spef \
	  FLAT_BANK_SPEF=$(FLAT_BANK_SPEF_SLOW) FLAT_REPORT=$(BAD)/flat_missing.rpt $(FLAT_BAD_STA) \
	  > $(BAD)/flat_missing.log 2>&1; \
	  sed -n 's/^flat_timing error: /FAIL flat_timing: /p' $(BAD)/flat_missing.log > $(BAD)/flat_missing.result; \
	  $(call expect_failure,$(BAD)/flat_missing.result,'cannot read .*missing.spef',flat timing without the slice SPEF)
	@$(FLAT_BAD_ENV) FLAT_PARTITIONS="u_bank_0 u_bank_1 u_bank_2 u_bank_2" FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_SLOW) \
	  FLAT_BANK_SPEF=$(FLAT_BANK_SPEF_SLOW) FLAT_REPORT=$(BAD)/flat_path.rpt $(FLAT_BAD_STA) \
	  > $(BAD)/flat_path.log 2>&1; \
	  sed -n 's/^flat_timing error: /FAIL flat_timing: /p' $(BAD)/flat_path.log > $(BAD)/flat_path.result; \
	  grep -q 'u_bank_3/' $(BAD)/flat_path.rpt.unannotated || echo 'FAIL no u_bank_3 driver listed' >> $(BAD)/flat_path.result; \
	  $(call expect_failure,$(BAD)/flat_path.result,'drivers of loaded nets without parasitics',flat timing with the SPEF of copy 3 read at copy 2)
	@$(FLAT_BAD_ENV) FLAT_PARTITIONS="$(FLAT_PARTITIONS)" FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_SLOW) \
	  FLAT_BANK_SPEF=tests/cases/flat_timing_foreign.spef FLAT_REPORT=$(BAD)/flat_foreign.rpt $(FLAT_BAD_STA) \
	  > $(BAD)/flat_foreign.log 2>&1; \
	  sed -n 's/^flat_timing error: /FAIL flat_timing: /p' $(BAD)/flat_foreign.log > $(BAD)/flat_foreign.result; \
	  $(call expect_failure,$(BAD)/flat_foreign.result,'read_spef -path u_bank_0 .*warnings or errors',flat timing with a SPEF of another netlist)

check-slvt-bad:
	@mkdir -p $(BAD)
	@GOOD_ODB=$(CHECK_BANK_ODB) BAD_ODB=$(BAD)/slvt_bank.odb $(LAYOUT_OPENROAD) tests/cases/slvt_bad.tcl \
	  > $(BAD)/slvt_make.log 2>&1 || (tail -5 $(BAD)/slvt_make.log; exit 1)
	@CHECK_LEVEL=pbuf_bank CHECK_ODB=$(BAD)/slvt_bank.odb $(LAYOUT_OPENROAD) checks/layout/slvt_share.tcl \
	  > $(BAD)/slvt.log 2>&1; \
	  $(call expect_failure,$(BAD)/slvt.log,'^FAIL slvt_share: pbuf_bank 3[0-9.]+%',SLVT share with a third of the cells SLVT)

check-utilization-bad:
	@mkdir -p $(BAD)
	@GOOD_ODB=$(CHECK_SLICE_ODB) BAD_ODB=$(BAD)/utilization_slice.odb $(LAYOUT_OPENROAD) \
	  tests/cases/utilization_bad.tcl > $(BAD)/utilization_make.log 2>&1 || (tail -5 $(BAD)/utilization_make.log; exit 1)
	@CHECK_LEVEL=pbuf_slice CHECK_ODB=$(BAD)/utilization_slice.odb $(LAYOUT_OPENROAD) checks/layout/utilization.tcl \
	  > $(BAD)/utilization.log 2>&1; \
	  $(call expect_failure,$(BAD)/utilization.log,'failed: channel u_bank_0-u_bank_1 1[0-9.]+ um',channels with the south partitions moved 4 um)

check-pll-halo-bad:
	@mkdir -p $(BAD)
	@GOOD_ODB=$(CHECK_SLICE_ODB) BAD_ODB=$(BAD)/pll_halo_slice.odb $(LAYOUT_PYTHON) tests/cases/pll_halo_bad.py \
	  > $(BAD)/pll_halo_make.log 2>&1 || (tail -5 $(BAD)/pll_halo_make.log; exit 1)
	@CHECK_ODB=$(BAD)/pll_halo_slice.odb $(LAYOUT_PYTHON) checks/layout/pll_halo.py > $(BAD)/pll_halo.log 2>&1; \
	  $(call expect_failure,$(BAD)/pll_halo.log,'cells in the halo.*signal shapes in the routing keep-out.*other nets in the south band',PLL halo with foreign wires and a cell in it)

check-clock-tree-bad:
	@mkdir -p $(BAD)
	@GOOD_ODB=$(CHECK_BANK_ODB) BAD_ODB=$(BAD)/clock_tree_bank.odb $(LAYOUT_OPENROAD) tests/cases/clock_tree_bad.tcl \
	  > $(BAD)/clock_tree_make.log 2>&1 || (tail -5 $(BAD)/clock_tree_make.log; exit 1)
	@CHECK_LEVEL=pbuf_bank CHECK_ODB=$(BAD)/clock_tree_bank.odb CHECK_SDC=constraints/pbuf_bank.sdc SIGNOFF_MODE=func \
	  $(LAYOUT_OPENROAD) checks/layout/clock_tree.tcl > $(BAD)/clock_tree.log 2>&1; \
	  $(call expect_failure,$(BAD)/clock_tree.log,'no clock tree',clock tree check on the partition without its tree)
