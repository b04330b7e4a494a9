# Partition testbench at each write-queue depth, and on a copy of the partition with a queue fault

BANK_QUEUE = build/check/bank_queue
BANK_QUEUE_DEPTHS ?= 2 3 4
BANK_QUEUE_SEEDS ?= 1 2 3
BANK_QUEUE_WINDOWS ?= 4000
BANK_QUEUE_THREADS ?= 4
BANK_QUEUE_TIMEOUT ?= 120
BANK_QUEUE_RTL := $(shell $(PYTHON) -c \
  'import json; print(" ".join(json.load(open("designs/pbuf_bank.json"))["files"]))' 2>/dev/null)
BANK_QUEUE_MODELS = models/pbuf_sram_fault.sv models/fakeram_256x128.sv models/fakeram7_64x256.sv \
  checks/bank/clock_gate_cell.sv
BANK_QUEUE_BENCH = checks/bank/pbuf_bank_tb.sv

# A run takes well under a second, so the model is compiled without optimisation, which halves the build time
BANK_QUEUE_VERILATOR = verilator --binary --timing --top-module pbuf_bank_tb --x-assign unique --x-initial unique \
  -Wno-fatal -j $(BANK_QUEUE_THREADS) --build-jobs $(BANK_QUEUE_THREADS) \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# The queue tail fault: at depth 2 the index has one bit, where adding and subtracting the count agree
BANK_QUEUE_FAULT_OLD = wq_tail = INDEX_WIDTH'(int'(wq_head_q) + int'(wq_count_q) - WQ_DEPTH);
BANK_QUEUE_FAULT_NEW = wq_tail = INDEX_WIDTH'(int'(wq_head_q) - int'(wq_count_q) - WQ_DEPTH);
BANK_QUEUE_FAULT = $(BANK_QUEUE)/tail_fault

# One bench run, with every register and SRAM word random at power-up. It passes only with exit status 0 and
# BENCH PASS as the bench's last line (Verilator's own closing lines start with "- ").
define bank_queue_run
$(1)/sim +seed=$(2) +windows=$(BANK_QUEUE_WINDOWS) +verilator+rand+reset+2 +verilator+seed+$(2) +verilator+quiet \
  > $(1)/seed$(2).log 2>&1; \
  result=$$?; verdict=$$(grep -v '^- ' $(1)/seed$(2).log | tail -1)
endef

.PHONY: check-bank-queue check-bank-queue-bad

$(BANK_QUEUE)/depth%/sim: $(BANK_QUEUE_RTL) $(BANK_QUEUE_MODELS) $(BANK_QUEUE_BENCH)
	@mkdir -p $(dir $@)
	@echo "verilator pbuf_bank_tb WQ_DEPTH=$*"
	@test -n "$(BANK_QUEUE_RTL)" || (echo "no RTL file list from designs/pbuf_bank.json"; exit 1)
	@$(BANK_QUEUE_VERILATOR) -GWQ_DEPTH=$* --Mdir $(dir $@) -o sim $(BANK_QUEUE_MODELS) $(BANK_QUEUE_RTL) \
	  $(BANK_QUEUE_BENCH) > $(dir $@)build.log 2>&1 || (tail -20 $(dir $@)build.log; exit 1)

check-bank-queue: $(foreach depth,$(BANK_QUEUE_DEPTHS),$(BANK_QUEUE)/depth$(depth)/sim)
	@status=0; \
	for depth in $(BANK_QUEUE_DEPTHS); do \
	  for seed in $(BANK_QUEUE_SEEDS); do \
	    dir=$(BANK_QUEUE)/depth$$depth; \
	    timeout $(BANK_QUEUE_TIMEOUT) $(call bank_queue_run,$$dir,$$seed); \
	    if [ $$result -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	      echo "PASS bank queue, WQ_DEPTH $$depth, seed $$seed"; \
	    else \
	      echo "FAIL bank queue, WQ_DEPTH $$depth, seed $$seed: exit $$result, '$$verdict' ($$dir/seed$$seed.log)"; \
	      grep -m 5 -E '^(ERROR|coverage|watchdog)' $$dir/seed$$seed.log; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# The copy must differ from the RTL in exactly the one line
$(BANK_QUEUE_FAULT)/pbuf_bank.sv: rtl/pbuf_bank.sv
	@mkdir -p $(dir $@)
	@sed "s/$(BANK_QUEUE_FAULT_OLD)/$(BANK_QUEUE_FAULT_NEW)/" $< > $@
	@changed=$$(diff $< $@ | grep -c '^>'); removed=$$(diff $< $@ | grep -c '^<'); \
	  if [ "$$changed" -ne 1 ] || [ "$$removed" -ne 1 ]; then \
	    echo "the fault changed $$changed lines of rtl/pbuf_bank.sv, not one"; rm -f $@; exit 1; \
	  fi; \
	  diff $< $@ || true

$(BANK_QUEUE_FAULT)/sim: $(BANK_QUEUE_FAULT)/pbuf_bank.sv $(BANK_QUEUE_RTL) $(BANK_QUEUE_MODELS) $(BANK_QUEUE_BENCH)
	@echo "verilator pbuf_bank_tb WQ_DEPTH=4 with the queue tail fault"
	@$(BANK_QUEUE_VERILATOR) -GWQ_DEPTH=4 --Mdir $(dir $@) -o sim $(BANK_QUEUE_MODELS) \
	  $(filter-out rtl/pbuf_bank.sv,$(BANK_QUEUE_RTL)) $< $(BANK_QUEUE_BENCH) > $(dir $@)build.log 2>&1 \
	  || (tail -20 $(dir $@)build.log; exit 1)

# At WQ_DEPTH 4 the bench must pass on the RTL and fail on the copy with each seed. A run that crashes, times out
# or ends without a verdict counts as neither.
check-bank-queue-bad: $(BANK_QUEUE)/depth4/sim $(BANK_QUEUE_FAULT)/sim
	@status=0; \
	for seed in $(BANK_QUEUE_SEEDS); do \
	  timeout $(BANK_QUEUE_TIMEOUT) $(call bank_queue_run,$(BANK_QUEUE)/depth4,$$seed); \
	  if [ $$result -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then \
	    echo "bank queue, seed $$seed: the bench did not pass on the RTL: exit $$result, '$$verdict'"; status=1; \
	  else \
	    echo "bank queue, seed $$seed: passes on the RTL at WQ_DEPTH 4"; \
	  fi; \
	  timeout $(BANK_QUEUE_TIMEOUT) $(call bank_queue_run,$(BANK_QUEUE_FAULT),$$seed); \
	  grep -m 3 '^ERROR' $(BANK_QUEUE_FAULT)/seed$$seed.log; \
	  grep -E '^pbuf_bank_tb: .* errors$$' $(BANK_QUEUE_FAULT)/seed$$seed.log; \
	  echo "$$verdict"; \
	  if [ $$result -ne 0 ] || [ "$$verdict" != "BENCH FAIL" ] \
	    || ! grep -q '^ERROR' $(BANK_QUEUE_FAULT)/seed$$seed.log; then \
	    echo "bank queue, seed $$seed: the bench did not fail on the queue tail fault as it must"; status=1; \
	  else \
	    echo "bank queue, seed $$seed: fails on the queue tail fault at WQ_DEPTH 4, as it must"; \
	  fi; \
	done; \
	exit $$status
