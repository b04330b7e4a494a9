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

# Murphi models of the ordering protocol; outside CI, about four minutes
.PHONY: model
model:
	$(MAKE) -C model
