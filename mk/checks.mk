# PROJECT CHECKS
# Scan shift through every chain of a level, from its placed or routed
# database, the four-state reset simulation of the top's RTL, and the
# partition's core_clk view of its word clock resets.
CHECKS_BUILD := build/checks
SCAN_DB ?= $(RESULTS)/3_place.odb
SCAN_PARTITION_DB ?= build/sdi_channel/results/$(PLATFORM)/sdi_channel/base/3_place.odb

.PHONY: scan-sim xcheck tx-reset-view formal

# The top's chains 6 to 37 run through the partitions, so the partition is
# traced and simulated first and its netlist is taken into the top's run.
ifeq ($(DESIGN),sdi_gateway)
scan-sim:
	scripts/scan_sim.sh sdi_channel $(SCAN_PARTITION_DB) $(CHECKS_BUILD)/sdi_channel
	scripts/scan_sim.sh sdi_gateway $(SCAN_DB) $(CHECKS_BUILD)/sdi_gateway $(CHECKS_BUILD)/sdi_channel
else
scan-sim:
	scripts/scan_sim.sh $(DESIGN) $(SCAN_DB) $(CHECKS_BUILD)/$(DESIGN)
endif

xcheck:
	scripts/xcheck.sh $(CHECKS_BUILD)/xcheck

tx-reset-view:
	scripts/tx_reset_view.sh $(CHECKS_BUILD)/tx_reset_view

# The skid buffer proof of rx_input (k-induction) and its reached cases.
formal:
	@mkdir -p $(CHECKS_BUILD)/formal
	cd formal && sby -f -d $(CURDIR)/$(CHECKS_BUILD)/formal/prove rx_input.sby prove
	cd formal && sby -f -d $(CURDIR)/$(CHECKS_BUILD)/formal/cover rx_input.sby cover
