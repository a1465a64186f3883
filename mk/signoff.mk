# SIGN-OFF RUN
# make signoff builds both levels to GDS, runs signoff at each level, the scan
# shift and reset simulations and the project's own checks, writes the
# hand-off and runs signoff's release bars at each level, and reports every
# step. It stops at no failure and fails when any step fails. A step of our
# own that misses a target is open when signoff/pending lists its key. The
# release verdicts are recorded and decide nothing. The partition's views are
# written in a make of their own, since the views follow the final layout only
# when it exists as make starts.
SIGNOFF_OUT := build/signoff
SIGNOFF_RELEASE_OUT := build/signoff_release
SIGNOFF_RUN := build/signoff_run
OWN_OUT := build/own_checks
SIGNOFF_JOBS ?= 4
# Levels whose figures the sign-off step records in runs/signoff.csv
# (--record) instead of comparing them, after a change that moves them. The
# partition's are run53's and the top's run50's; the playout mend (366c2fb)
# moves the partition's, and the new partition and the top's setup ECO move
# the top's, so the next run records both. Name a level here only for a run
# after a change that moves its figures. The --release runs always compare
# them, with the file as it stands when their record check runs.
SIGNOFF_RECORD ?= sdi_channel sdi_gateway
signoff_record = $(if $(filter $(1),$(SIGNOFF_RECORD)),--record)
OWN_THREADS ?= 2
# The extra-rule deck runs in eight parts side by side, one thread each.
EXTRA_DRC_ENV ?= THREADS=1 JOBS=8

PARTITION_FINAL := build/sdi_channel/final/sdi_channel.odb
TOP_FINAL := build/sdi_gateway/final/sdi_gateway.odb
TOP_FINAL_GDS := build/sdi_gateway/final/sdi_gateway.gds

.PHONY: signoff own-checks own-flat-timing own-clock-skew own-hold-classes own-utilization own-antenna own-extra-drc own-flat-inputs own-check-tests

# OWN CHECK INPUTS
# The final databases, and each level's netlist and parasitics as signoff
# extracted them (one SPEF a corner). With OWN_PARASITICS=estimated the
# netlists and placement estimates are written from OWN_TOP_DB and
# OWN_PARTITION_DB instead, for a look before both levels are routed.
OWN_PARASITICS ?= signoff
OWN_TOP_DB ?= $(TOP_FINAL)
OWN_PARTITION_DB ?= $(PARTITION_FINAL)
OWN_FLAT := $(OWN_OUT)/flat_inputs

ifeq ($(OWN_PARASITICS),estimated)
OWN_TOP_NETLIST ?= $(OWN_FLAT)/sdi_gateway.v
OWN_PARTITION_NETLIST ?= $(OWN_FLAT)/sdi_channel.v
OWN_TOP_SPEF_SLOW ?= $(OWN_FLAT)/sdi_gateway.spef
OWN_TOP_SPEF_FAST ?= $(OWN_FLAT)/sdi_gateway.spef
OWN_PARTITION_SPEF_SLOW ?= $(OWN_FLAT)/sdi_channel.spef
OWN_PARTITION_SPEF_FAST ?= $(OWN_FLAT)/sdi_channel.spef
OWN_FLAT_READY := own-flat-inputs
else
OWN_TOP_NETLIST ?= $(SIGNOFF_OUT)/sdi_gateway/layout/final.v
OWN_PARTITION_NETLIST ?= $(SIGNOFF_OUT)/sdi_channel/layout/final.v
OWN_TOP_SPEF_SLOW ?= $(SIGNOFF_OUT)/sdi_gateway/parasitics/slow_1p08V_125C.spef
OWN_TOP_SPEF_FAST ?= $(SIGNOFF_OUT)/sdi_gateway/parasitics/fast_1p32V_m40C.spef
OWN_PARTITION_SPEF_SLOW ?= $(SIGNOFF_OUT)/sdi_channel/parasitics/slow_1p08V_125C.spef
OWN_PARTITION_SPEF_FAST ?= $(SIGNOFF_OUT)/sdi_channel/parasitics/fast_1p32V_m40C.spef
OWN_FLAT_READY :=
endif

OWN_ENV = THREADS=$(OWN_THREADS) TOP_DB=$(OWN_TOP_DB) PARTITION_DB=$(OWN_PARTITION_DB) \
	TOP_NETLIST=$(OWN_TOP_NETLIST) PARTITION_NETLIST=$(OWN_PARTITION_NETLIST) \
	TOP_SPEF_SLOW=$(OWN_TOP_SPEF_SLOW) TOP_SPEF_FAST=$(OWN_TOP_SPEF_FAST) \
	PARTITION_SPEF_SLOW=$(OWN_PARTITION_SPEF_SLOW) PARTITION_SPEF_FAST=$(OWN_PARTITION_SPEF_FAST) \
	MACRO_LIBS=$(CURDIR)/build/sdi_channel/lib PARTITION_VIEWS=$(CURDIR)/build/sdi_channel/views

# The hold buffer classes read the database that signoff wrote with its
# parasitics, whose names match them. Placement estimates are made in the
# session itself.
ifeq ($(OWN_PARASITICS),estimated)
OWN_HOLD_ENV = $(OWN_ENV) TOP_SPEF_SLOW= TOP_SPEF_FAST= PARTITION_SPEF_SLOW= PARTITION_SPEF_FAST=
else
OWN_HOLD_ENV = $(OWN_ENV) TOP_DB=$(SIGNOFF_OUT)/sdi_gateway/layout/final.odb \
	PARTITION_DB=$(SIGNOFF_OUT)/sdi_channel/layout/final.odb
endif

own-flat-inputs:
	@mkdir -p $(OWN_FLAT)
	for level in sdi_channel sdi_gateway; do \
	  db=$$(test $$level = sdi_channel && echo $(OWN_PARTITION_DB) || echo $(OWN_TOP_DB)); \
	  libs="build/sdi_channel/lib/$(SRAM)_slow_1p08V_125C.lib $$(test $$level = sdi_gateway && echo build/sdi_channel/views/sdi_channel_slow.lib)"; \
	  PROJECT_DIR=$(CURDIR) DB=$$db MACRO_LIBS="$$libs" NETLIST=$(OWN_FLAT)/$$level.v SPEF=$(OWN_FLAT)/$$level.spef \
	  openroad -no_splash -no_init -threads $(OWN_THREADS) -exit scripts/flat_inputs.tcl > $(OWN_FLAT)/$$level.log 2>&1 \
	  || { tail -n 20 $(OWN_FLAT)/$$level.log; exit 1; }; \
	done

own-flat-timing: $(OWN_FLAT_READY)
	$(OWN_ENV) scripts/flat_timing.sh $(OWN_OUT)/flat_timing

own-clock-skew: $(OWN_FLAT_READY)
	$(OWN_ENV) scripts/clock_skew.sh $(OWN_OUT)/clock_skew

own-hold-classes:
	$(OWN_HOLD_ENV) scripts/hold_classes.sh $(OWN_OUT)/hold_classes

own-utilization:
	$(OWN_ENV) scripts/utilization.sh $(OWN_OUT)/utilization

# The kit's antenna deck in its stricter form on the top's GDS, partitions
# merged, which stands in for the antennas across the partition edge that
# signoff's check does not see. It takes most of an hour.
own-antenna:
	GDS=$(TOP_FINAL_GDS) THREADS=$(OWN_THREADS) scripts/strict_antenna.sh $(OWN_OUT)/antenna

# The kit's extra DRC rules on the top's own shapes, with each partition cut
# down to its pins: the top's sign-off runs only the main rules, and the
# partition's runs both on its whole GDS.
own-extra-drc:
	GDS=$(TOP_FINAL_GDS) $(EXTRA_DRC_ENV) scripts/extra_drc.sh $(OWN_OUT)/extra_drc

own-checks: own-flat-timing own-clock-skew own-hold-classes own-utilization own-antenna own-extra-drc

# CHECK TESTS
# Each own check on inputs made to fail it, and on the same inputs made to
# pass where they are small enough to build here.
own-check-tests:
	tests/cases/run.sh $(OWN_OUT)/tests

# STEPS
# Each step keeps its log and exit code and never stops make. Steps that
# need nothing from each other run side by side. After the partition's
# build, four chains start together: the partition's sign-off followed by its
# rtl check run by itself; the partition's release run; its scan flush,
# xcheck and tx-reset-view; and the top's build. Once the top's build has ended and the
# partition's sign-off has written its verdict, which the top's levels check
# reads, the top's sign-off starts, with the own checks and the hand-off
# after it, whose netlist and parasitics they read, and beside it the top's
# release run, its scan flush and the strict antenna deck.
# The partition's chains run at a lower priority (nice 10), since the top's
# build is the longest chain: its tree and repair took 25 minutes beside the
# partition's sign-off in run42 and 8 minutes beside two lighter jobs in
# run43's T3.
# The partition's release run used to wait for the top's build, in a last
# wave with the top's sign-off, so that no second partition sign-off shared
# the machine with the first: beside the top's build and other work the
# first's rtl check gave up its first comparison (run26, and once in run35's
# sign-offs). It failed the same way in run40 and run42 with no second
# sign-off beside it, so that is not the cause, and the last wave then took
# as long as the partition's release run (about 1 h 45 min) where the top's
# sign-off needs about an hour (run42's record). The partition's sign-off
# still runs with patience = 16.
# The partition's rtl check has failed inside every release run (run15,
# run25, run26, run40, run42) and in one of run35's three sign-offs, and
# passed on the same files run by itself (signoff/pending, 'tool:' row). What
# stands in is the same check run by itself on the same files after the
# partition's sign-off: the step passes only on the check's own PASS line for
# rtl.
RTL_ALONE_OUT := build/signoff_rtl
RTL_ALONE = signoff run signoff/sdi_channel.toml --only rtl -j 1 --out $(RTL_ALONE_OUT)/sdi_channel \
	  > $(SIGNOFF_RUN)/rtl-channel-alone.txt; rc=$$?; cat $(SIGNOFF_RUN)/rtl-channel-alone.txt; \
	  test $$rc = 0 && grep -q '^PASS  rtl ' $(SIGNOFF_RUN)/rtl-channel-alone.txt

define signoff_step
( echo "signoff step $(1) started $$(date +%T)"; \
  { $(2); } > $(SIGNOFF_RUN)/$(1).log 2>&1; echo $$? > $(SIGNOFF_RUN)/$(1).rc; \
  echo "signoff step $(1) ended with $$(cat $(SIGNOFF_RUN)/$(1).rc) at $$(date +%T)" )
endef

SIGNOFF_STEPS := build-channel build-gateway signoff-channel rtl-channel-alone signoff-gateway scan-sim-channel scan-sim-gateway \
	xcheck tx-reset-view flat_timing hold_classes clock_skew utilization strict_antenna extra_drc handoff release-channel release-gateway

signoff:
	@rm -rf $(SIGNOFF_RUN)
	@mkdir -p $(SIGNOFF_RUN)
	@$(call signoff_step,build-channel,$(MAKE) --no-print-directory DESIGN=sdi_channel final && \
	  $(MAKE) --no-print-directory DESIGN=sdi_channel VIEWS_FROM=final views)
	@{ $(call signoff_step,signoff-channel,nice -n 10 signoff run signoff/sdi_channel.toml -j $(SIGNOFF_JOBS) $(call signoff_record,sdi_channel) \
	  --out $(SIGNOFF_OUT)/sdi_channel); \
	  $(call signoff_step,rtl-channel-alone,$(RTL_ALONE)); } & \
	$(call signoff_step,release-channel,nice -n 10 signoff run signoff/sdi_channel.toml --release -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_RELEASE_OUT)/sdi_channel) & \
	{ $(call signoff_step,scan-sim-channel,nice -n 10 $(MAKE) --no-print-directory DESIGN=sdi_channel scan-sim SCAN_DB=$(PARTITION_FINAL)); \
	  $(call signoff_step,xcheck,nice -n 10 $(MAKE) --no-print-directory xcheck); \
	  $(call signoff_step,tx-reset-view,nice -n 10 $(MAKE) --no-print-directory tx-reset-view); } & \
	{ $(call signoff_step,build-gateway,$(MAKE) --no-print-directory DESIGN=sdi_gateway final); \
	  until test -e $(SIGNOFF_RUN)/signoff-channel.rc; do sleep 30; done; \
	  { $(call signoff_step,signoff-gateway,signoff run signoff/sdi_gateway.toml -j $(SIGNOFF_JOBS) $(call signoff_record,sdi_gateway) \
	    --out $(SIGNOFF_OUT)/sdi_gateway); \
	    $(call signoff_step,flat_timing,$(OWN_ENV) scripts/flat_timing.sh $(OWN_OUT)/flat_timing) & \
	    $(call signoff_step,hold_classes,$(OWN_HOLD_ENV) scripts/hold_classes.sh $(OWN_OUT)/hold_classes) & \
	    $(call signoff_step,clock_skew,$(OWN_ENV) scripts/clock_skew.sh $(OWN_OUT)/clock_skew) & \
	    $(call signoff_step,utilization,$(OWN_ENV) scripts/utilization.sh $(OWN_OUT)/utilization) & \
	    $(call signoff_step,handoff,$(MAKE) --no-print-directory handoff) & \
	    wait; } & \
	  $(call signoff_step,release-gateway,signoff run signoff/sdi_gateway.toml --release -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_RELEASE_OUT)/sdi_gateway) & \
	  $(call signoff_step,scan-sim-gateway,$(MAKE) --no-print-directory DESIGN=sdi_gateway scan-sim SCAN_DB=$(TOP_FINAL) \
	    SCAN_PARTITION_DB=$(PARTITION_FINAL)) & \
	  $(call signoff_step,strict_antenna,GDS=$(TOP_FINAL_GDS) THREADS=$(OWN_THREADS) scripts/strict_antenna.sh $(OWN_OUT)/antenna) & \
	  $(call signoff_step,extra_drc,GDS=$(TOP_FINAL_GDS) $(EXTRA_DRC_ENV) scripts/extra_drc.sh $(OWN_OUT)/extra_drc) & \
	  wait; } & \
	wait
	@scripts/signoff_summary.sh $(SIGNOFF_RUN) signoff/pending $(SIGNOFF_STEPS)
