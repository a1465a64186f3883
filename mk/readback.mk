# READ-BACK OF THE HAND-OFF VIEWS
# Each view of make handoff read in fresh sessions as an integrator would:
# LEF and GDS in KLayout, each timing model with the partition's netlist, and
# the top's netlist, parasitics and SDC at every mode and corner against the
# slacks of the release run's sign-off. It only reads build results.
READBACK_FROM ?= build/handoff
READBACK_OUT ?= build/readback

.PHONY: readback

readback:
	scripts/readback.sh $(READBACK_FROM) $(SIGNOFF_OUT) $(READBACK_OUT)

# The read-back on a copy of the hand-off folder with one pin moved in the
# LEF, and on one with a clock missing from the func SDC. Each must fail.
.PHONY: readback-tests
readback-tests:
	tests/cases/readback/run.sh $(READBACK_FROM) $(SIGNOFF_OUT) build/readback_tests
