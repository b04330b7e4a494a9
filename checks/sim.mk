# Checks by simulation: scan shift and capture, four-state reset, idle against full-load power

PYTHON ?= python3
CHECK_BUILD ?= build/check
# The simulators run in their own folders, so the work folder is given as an absolute path
SIM = $(abspath $(CHECK_BUILD))/sim
SIM_BANK_ODB ?= build/bank/9_eco.odb
SIM_SLICE_ODB ?= build/slice/9_eco.odb
SIM_BANK_VIEWS ?= build/bank/views
SIM_THREADS ?= 3
SIM_OPENROAD = openroad -exit -no_init -threads 1
SIM_MODELS = $(wildcard models/*.sv)
SIM_RTL := $(shell $(PYTHON) flow/common/rtl_files.py pbuf_slice rtl 2>/dev/null)
SIM_DESIGN ?= design.json
SIM_BENCH := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["bench"]["files"]))' \
  2>/dev/null)

# Bench runs and the FIGURE lines that bound their windows
POWER_IDLE_WINDOW ?= idle:+test=idle:idle_start_ns:idle_end_ns
POWER_LOAD_WINDOW ?= load:+test=workload:load_start_ns:load_end_ns

.PHONY: check-scan-bank check-scan-slice check-scan-bad check-scan-capture-bad check-four-state \
  check-four-state-slice check-four-state-bad check-power check-power-bad

# Standard-cell models from the typical Liberty
$(SIM)/cells.v: checks/sim/cells.py
	@mkdir -p $(dir $@)
	$(PYTHON) checks/sim/cells.py $@

# Each database is copied first, so that a rebuild while a check runs cannot mix two versions
$(SIM)/bank/design.odb: $(SIM_BANK_ODB)
	@mkdir -p $(dir $@)
	cp $< $@

$(SIM)/slice/design.odb: $(SIM_SLICE_ODB)
	@mkdir -p $(dir $@)
	cp $< $@

# Netlist and chain order of a database; netlist.v comes with chains.txt
$(SIM)/%/chains.txt: $(SIM)/%/design.odb checks/sim/netlist.tcl
	@CHECK_ODB=$< CHECK_OUT=$(dir $@) $(SIM_OPENROAD) checks/sim/netlist.tcl > $(dir $@)netlist.log 2>&1 \
	  || (tail -20 $(dir $@)netlist.log; exit 1)
	@tail -1 $(dir $@)netlist.log

# Scan shift through the partition's eight chains
check-scan-bank: $(SIM)/cells.v $(SIM)/bank/chains.txt
	$(PYTHON) checks/sim/scan_check.py --level bank --work $(SIM)/scan_bank \
	  --netlist $(SIM)/bank/netlist.v --chains $(SIM)/bank/chains.txt --cells $(SIM)/cells.v \
	  --bench checks/sim/scan_bank_tb.sv --models $(SIM_MODELS) --threads $(SIM_THREADS)

# Scan shift through the slice's forty chains, then a capture with the PLL held in reset
check-scan-slice: $(SIM)/cells.v $(SIM)/bank/chains.txt $(SIM)/slice/chains.txt
	$(PYTHON) checks/sim/scan_check.py --level slice --work $(SIM)/scan_slice \
	  --netlist $(SIM)/slice/netlist.v --chains $(SIM)/slice/chains.txt \
	  --bank-netlist $(SIM)/bank/netlist.v --bank-chains $(SIM)/bank/chains.txt --cells $(SIM)/cells.v \
	  --bench checks/sim/scan_slice_tb.sv --models $(SIM_MODELS) --threads $(SIM_THREADS)

# The scan check must fail on chain 3 of a partition with one flop's scan enable tied low
$(SIM)/scan_bad/design.odb: $(SIM)/bank/design.odb tests/cases/scan_broken_chain.tcl
	@mkdir -p $(dir $@)
	GOOD_ODB=$< BAD_ODB=$@ $(SIM_OPENROAD) tests/cases/scan_broken_chain.tcl > $(dir $@)damage.log 2>&1 \
	  || (tail -20 $(dir $@)damage.log; exit 1)

check-scan-bad: $(SIM)/cells.v $(SIM)/scan_bad/chains.txt
	@$(PYTHON) checks/sim/scan_check.py --level bank --work $(SIM)/scan_bad/run \
	  --netlist $(SIM)/scan_bad/netlist.v --chains $(SIM)/scan_bad/chains.txt --cells $(SIM)/cells.v \
	  --bench checks/sim/scan_bank_tb.sv --models $(SIM_MODELS) --threads $(SIM_THREADS) \
	  > $(SIM)/scan_bad/check.log 2>&1; status=$$?; cat $(SIM)/scan_bad/check.log; \
	  test $$status -ne 0 && grep -q '^FAIL chain 3:' $(SIM)/scan_bad/check.log \
	  && ! grep -q '^FAIL chain [0124567]:' $(SIM)/scan_bad/check.log \
	  && echo "scan check fails on the broken chain 3, as it must"

# The capture must fail on a slice whose rst_n input is seen only with the PLL locked
$(SIM)/capture_bad/design.odb: $(SIM)/slice/design.odb tests/cases/scan_reset_held.tcl
	@mkdir -p $(dir $@)
	GOOD_ODB=$< BAD_ODB=$@ $(SIM_OPENROAD) tests/cases/scan_reset_held.tcl > $(dir $@)damage.log 2>&1 \
	  || (tail -20 $(dir $@)damage.log; exit 1)

check-scan-capture-bad: $(SIM)/cells.v $(SIM)/bank/chains.txt $(SIM)/capture_bad/chains.txt
	@$(PYTHON) checks/sim/scan_check.py --level slice --work $(SIM)/capture_bad/run \
	  --netlist $(SIM)/capture_bad/netlist.v --chains $(SIM)/capture_bad/chains.txt \
	  --bank-netlist $(SIM)/bank/netlist.v --bank-chains $(SIM)/bank/chains.txt --cells $(SIM)/cells.v \
	  --bench checks/sim/scan_slice_tb.sv --models $(SIM_MODELS) --threads $(SIM_THREADS) \
	  > $(SIM)/capture_bad/check.log 2>&1; status=$$?; cat $(SIM)/capture_bad/check.log; \
	  test $$status -ne 0 && grep -q '^FAIL capture with the PLL in reset, u_sched:' $(SIM)/capture_bad/check.log \
	  && ! grep -q '^FAIL chain' $(SIM)/capture_bad/check.log \
	  && echo "scan capture fails on the slice whose reset follows the lock, as it must"

# Four-state run on the RTL, then with the partition netlist in place of its RTL
check-four-state: $(SIM)/cells.v $(SIM)/bank/chains.txt
	$(PYTHON) checks/sim/four_state_check.py --work $(SIM)/four_state_rtl --label rtl --rtl $(SIM_RTL) \
	  --cells $(SIM)/cells.v --models $(SIM_MODELS) --bench checks/sim/four_state_tb.sv
	$(PYTHON) checks/sim/four_state_check.py --work $(SIM)/four_state_netlist --label "partition netlist" \
	  --rtl $(SIM_RTL) --bank-netlist $(SIM)/bank/netlist.v --cells $(SIM)/cells.v --models $(SIM_MODELS) \
	  --bench checks/sim/four_state_tb.sv

# The same run on the whole placed netlist, top and partitions
check-four-state-slice: $(SIM)/cells.v $(SIM)/bank/chains.txt $(SIM)/slice/chains.txt
	$(PYTHON) checks/sim/four_state_check.py --work $(SIM)/four_state_slice --label "slice netlist" \
	  --rtl $(SIM)/slice/netlist.v --bank-netlist $(SIM)/bank/netlist.v --cells $(SIM)/cells.v \
	  --models $(SIM_MODELS) --bench checks/sim/four_state_tb.sv

# The four-state check must fail on an RTL copy with the CSR write response register left without reset
check-four-state-bad: $(SIM)/cells.v
	@$(PYTHON) tests/cases/four_state_no_reset.py rtl $(SIM)/four_state_bad/rtl
	@$(PYTHON) checks/sim/four_state_check.py --work $(SIM)/four_state_bad --label "rtl without one reset" \
	  --rtl $$($(PYTHON) flow/common/rtl_files.py pbuf_slice $(SIM)/four_state_bad/rtl) --cells $(SIM)/cells.v \
	  --models $(SIM_MODELS) --bench checks/sim/four_state_tb.sv > $(SIM)/four_state_bad/check.log 2>&1; \
	  status=$$?; cat $(SIM)/four_state_bad/check.log; \
	  test $$status -ne 0 && grep -q 'first unknown: s_axi_bvalid' $(SIM)/four_state_bad/check.log \
	  && echo "four-state check fails on the register without reset, as it must"

# Activity of the placed netlists over the bench's idle and workload windows
$(SIM)/power/idle.saif $(SIM)/power/load.saif &: $(SIM)/cells.v $(SIM)/bank/chains.txt $(SIM)/slice/chains.txt \
  $(SIM_DESIGN) $(SIM_BENCH) $(SIM_MODELS) checks/sim/power_main.cpp checks/sim/power_activity.py
	$(PYTHON) checks/sim/power_activity.py --work $(SIM)/power --design $(SIM_DESIGN) \
	  --netlists $(SIM)/slice/netlist.v $(SIM)/bank/netlist.v --cells $(SIM)/cells.v --models $(SIM_MODELS) \
	  --main checks/sim/power_main.cpp --window "$(POWER_IDLE_WINDOW)" --window "$(POWER_LOAD_WINDOW)" \
	  --threads $(SIM_THREADS)

SIM_POWER = $(PYTHON) checks/sim/power_check.py --script checks/sim/power.tcl \
  --bank-odb $(SIM)/bank/design.odb --bank-sdc constraints/pbuf_bank.sdc \
  --slice-odb $(SIM)/slice/design.odb --slice-sdc constraints/pbuf_slice.sdc --bank-views $(SIM_BANK_VIEWS) \
  --threads $(SIM_THREADS)

# Standard-cell power of the slice and its four partitions, idle at most 15% of full load
check-power: $(SIM)/power/idle.saif $(SIM)/power/load.saif
	$(SIM_POWER) --work $(SIM)/power/report --idle $(SIM)/power/idle.saif --load $(SIM)/power/load.saif

# The power check must fail when the idle activity is the workload's
check-power-bad: $(SIM)/power/idle.saif $(SIM)/power/load.saif
	@mkdir -p $(SIM)/power_bad
	@sh tests/cases/power_idle_from_load.sh $(SIM)/power/load.saif $(SIM)/power_bad/idle.saif
	@$(SIM_POWER) --work $(SIM)/power_bad --idle $(SIM)/power_bad/idle.saif --load $(SIM)/power/load.saif \
	  > $(SIM)/power_bad/check.log 2>&1; status=$$?; cat $(SIM)/power_bad/check.log; \
	  test $$status -ne 0 && grep -q '^POWER FAIL pbuf_slice: .* idle 100.0% of full load' $(SIM)/power_bad/check.log \
	  && echo "power check fails on the workload's activity as idle, as it must"
