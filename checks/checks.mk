# The project's own checks of targets that signoff does not measure

CHECK_OPENROAD = openroad -exit -no_init -threads 1

.PHONY: check-floorplan-bank check-floorplan-slice check-floorplan-bad

check-floorplan-bank: build/bank/4_place.odb
	CHECK_LEVEL=pbuf_bank CHECK_ODB=$< CHECK_SETTINGS=flow/bank/settings.mk \
	  $(CHECK_OPENROAD) checks/floorplan_check.tcl

check-floorplan-slice: build/slice/4_place.odb
	CHECK_LEVEL=pbuf_slice CHECK_ODB=$< CHECK_SETTINGS=flow/slice/settings.mk \
	  $(CHECK_OPENROAD) checks/floorplan_check.tcl

# The check must fail, with these items, on a damaged copy of the placed partition
check-floorplan-bad: build/bank/4_place.odb
	@mkdir -p build/check
	GOOD_ODB=$< BAD_ODB=build/check/bank_bad.odb $(CHECK_OPENROAD) tests/cases/floorplan_bad.tcl
	@CHECK_LEVEL=pbuf_bank CHECK_ODB=build/check/bank_bad.odb CHECK_SETTINGS=flow/bank/settings.mk \
	  $(CHECK_OPENROAD) checks/floorplan_check.tcl > build/check/bank_bad.log 2>&1; \
	  status=$$?; cat build/check/bank_bad.log | grep -E '^(PASS|FAIL)|floorplan_check'; \
	  test $$status -ne 0 && grep -q '^FAIL macro_orientation' build/check/bank_bad.log \
	  && grep -q '^FAIL pin_sides' build/check/bank_bad.log \
	  && echo "floorplan check fails on the damaged partition, as it must"

# Reset-domain check of the slice RTL with its partitions, in functional mode (test_mode held at 0)
RESET_DOMAINS = $(PYTHON) checks/reset_domains.py
RESET_DOMAINS_WORK = build/check/reset_domains

.PHONY: check-reset-domains check-reset-domains-bad

check-reset-domains:
	$(RESET_DOMAINS) --design design.json --root u_pll.LOCK:low --hold test_mode=0 \
	  --allow checks/reset_domains.allow --work $(RESET_DOMAINS_WORK)/slice

# The check must find the vector reset from an asynchronously cleared synchroniser, and pass on the same vector
# behind a synchroniser that asserts at a clock edge. Exit 2 (a check that could not run) does not count.
check-reset-domains-bad:
	@mkdir -p $(RESET_DOMAINS_WORK)
	@$(RESET_DOMAINS) --top reset_domains_bad --files tests/cases/reset_domains_bad.sv --reset arst_n:low \
	  --allow /dev/null --work $(RESET_DOMAINS_WORK)/bad > $(RESET_DOMAINS_WORK)/bad.log 2>&1; \
	  status=$$?; cat $(RESET_DOMAINS_WORK)/bad.log; \
	  $(RESET_DOMAINS) --top reset_domains_good --files tests/cases/reset_domains_good.sv --reset arst_n:low \
	  --allow /dev/null --work $(RESET_DOMAINS_WORK)/good; good=$$?; \
	  test $$status -eq 1 && test $$good -eq 0 \
	  && grep -q '^reset-domains reset_domains_bad: source sync_q\[1\] ' $(RESET_DOMAINS_WORK)/bad.log \
	  && grep -q '^reset-domains reset_domains_bad:   value_q\[7:0\]  reset ' $(RESET_DOMAINS_WORK)/bad.log \
	  && echo "reset-domain check fails on the synchronous reset from an asynchronous clear, as it must"

# Murphi models of the ordering protocol; outside CI, about four minutes
.PHONY: model
model:
	$(MAKE) -C model
