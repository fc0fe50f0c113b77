# Antenna ratios of the top's GDS with the partitions merged in, by the stricter deck

.PHONY: checks-antenna checks-antenna-bad

ANTENNA_CASE := $(CHECK_CASES)/antenna

# The deck takes about 12 minutes on the top, so it runs under make signoff and not in CI.
checks-antenna:
	$(CHECK_PYTHON) checks/antenna.py $(call latest,$(CHECK_TOP),$(FINAL_GDS_NAME)) --top-cell $(CHECK_TOP) \
		--work $(CHECK_WORK)/antenna

# Of the case's four wires, exactly the long Metal2 run and the Metal1 run whose diode is bridged
# in on Metal2 must be refused.
checks-antenna-bad:
	$(call expect_failure,antenna,FAIL: Ant.b_Metal2: ratio 464.6 over 200 at .* net long_wire,\
		$(CHECK_PYTHON) checks/antenna.py $(ANTENNA_CASE)/antenna_case.gds --top-cell antenna_case \
		--work $(CHECK_WORK)/bad/antenna)
	grep -q "FAIL: Ant.b_Metal1: ratio 310.1 over 220 at .* net high_diode" $(CHECK_WORK)/bad/antenna.log
	! grep -q "FAIL: .* net \(short_wire\|low_diode\)" $(CHECK_WORK)/bad/antenna.log
