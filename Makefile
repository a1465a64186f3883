DESIGN ?= sdi_channel
PLATFORM := ihp-sg13g2

BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
RESULTS := $(BUILD)/results/$(PLATFORM)/$(DESIGN)/base
LOGS := $(BUILD)/logs/$(PLATFORM)/$(DESIGN)/base
CONFIG := flow/$(DESIGN)/config.mk

# RTL
sdi_channel_RTL ?= $(sort $(wildcard rtl/channel/*.v)) $(sort $(wildcard rtl/common/*.v))
RTL = $($(DESIGN)_RTL)

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(CONFIG) \
	WORK_HOME=$(CURDIR)/$(BUILD) \
	VERILOG_FILES="$(abspath $(RTL))"

OPENROAD = openroad -no_splash -no_init -threads 8 -exit

.PHONY: all synth floorplan gplace place cts hold grt route final views clock-report clock-spread congestion-picture ci-place place-paths place-picture clean FORCE
all: place

# SRAM VIEWS
# The SRAM's Liberty gives A_DOUT a maximum load of 6.4e-14 pF, a figure in
# farads, which stops the resizer. The flow reads copies that give 0.064 pF,
# the end of the pin's own delay tables.
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LIBS := $(addprefix $(BUILD)/lib/$(SRAM)_,slow_1p08V_125C.lib fast_1p32V_m55C.lib typ_1p20V_25C.lib)

$(BUILD)/lib/%.lib: $(FLOW_HOME)/platforms/$(PLATFORM)/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

# STAGE STAMPS
# A stage runs again only when the hash of its inputs changes. The hash covers
# the stage before it, the tool versions, its own scripts and the part of the
# configuration up to the section of the next stage. Each stamp is rewritten
# only when its content changes, so file dates in a fresh checkout do not
# matter.
TOOLS := $(shell openroad -version 2>&1 | head -1; yosys -V 2>&1)

define stage_hash
	@mkdir -p $(STAMPS)
	@{ echo '$(TOOLS)'; cat $(1) /dev/null; sha256sum $(2) /dev/null; \
	  awk -v stop='$(3)' '$$0 == sprintf("%c %s", 35, stop) {exit} {print}' $(CONFIG); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(STAMPS)/synth.hash: $(SRAM_LIBS) FORCE
	$(call stage_hash,,$(RTL) $(SRAM_LIBS) $(wildcard constraints/$(DESIGN).*.sdc) flow/lib/count_cells.tcl $(SYNTH_INPUTS),FLOORPLAN)

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	$(call stage_hash,$<,flow/lib/tracks.tcl flow/lib/fastroute.tcl flow/lib/scan.tcl flow/lib/parasitics.tcl $($(DESIGN)_FLOORPLAN_FILES) \
	  flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl $(FLOORPLAN_INPUTS),PLACEMENT)

$(STAMPS)/gplace.hash: $(STAMPS)/floorplan.hash FORCE
	$(call stage_hash,$<,flow/lib/scan.tcl flow/lib/placement_kept.tcl flow/$(DESIGN)/pins.tcl flow/$(DESIGN)/scan.tcl $($(DESIGN)_GPLACE_FILES),CLOCK TREE)

sdi_channel_FLOORPLAN_FILES = flow/lib/fence.tcl signoff/sdi_channel.limits.toml
sdi_gateway_FLOORPLAN_FILES = signoff/sdi_gateway.limits.toml
sdi_gateway_CTS_FILES = flow/lib/rebuffer_chains.tcl
sdi_gateway_GPLACE_FILES = flow/lib/fence.tcl flow/sdi_gateway/strip_plan.tcl flow/sdi_gateway/place_fence.tcl \
	flow/sdi_gateway/place_keep_out.tcl flow/sdi_gateway/place_release.tcl
sdi_channel_PLACE_INPUTS = flow/lib/fence.tcl flow/lib/waypoints.tcl flow/lib/tie_merge.tcl flow/sdi_channel/detail_place.tcl

# The partition's electrical ECO on its extracted detailed route (see the
# final stage below).
ifeq ($(DESIGN),sdi_channel)
ELECTRICAL_SCRIPT := flow/lib/electrical.tcl
ELECTRICAL_INPUT := 5_2_route.odb
ANTENNA_TIME_LIMIT := 3600
FINAL_INPUTS := $(ELECTRICAL_SCRIPT)
# The partition's detailed route and its ECO's route run before any other
# step of make signoff, with the machine to itself: fourteen threads of its
# fifteen. On eight, run42's detailed route took 62 minutes.
ROUTE_THREADS := 14
endif

$(STAMPS)/place.hash: $(STAMPS)/gplace.hash FORCE
	$(call stage_hash,$<,$($(DESIGN)_PLACE_INPUTS) $(PLACE_INPUTS),CLOCK TREE)

$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	$(call stage_hash,$<,flow/lib/clock_hang.tcl flow/lib/branch_pins.tcl flow/lib/clock_fanout.tcl flow/lib/timing_summary.tcl $($(DESIGN)_CTS_FILES) \
	  flow/$(DESIGN)/clock.tcl flow/$(DESIGN)/clock_repair.tcl,HOLD)

$(STAMPS)/hold.hash: $(STAMPS)/cts.hash FORCE
	$(call stage_hash,$<,flow/lib/hold_report.tcl flow/lib/timing_summary.tcl \
	  flow/$(DESIGN)/hold.tcl,ROUTING)

$(STAMPS)/grt.hash: $(STAMPS)/hold.hash FORCE
	$(call stage_hash,$<,flow/lib/timing_summary.tcl flow/$(DESIGN)/route.tcl flow/$(DESIGN)/route_report.tcl,FINISHING)

$(STAMPS)/route.hash: $(STAMPS)/grt.hash FORCE
	$(call stage_hash,$<,,FINISHING)

$(STAMPS)/final.hash: $(STAMPS)/route.hash FORCE
	$(call stage_hash,$<,$(FINAL_INPUTS),END)

# STAGES
# Each stage saves its own databases under $(RESULTS). The netlist, the
# globally placed database and the final layout are also copied to the paths
# that the sign-off configuration names.
$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	DB=$(RESULTS)/1_synth.odb OUT=$(BUILD)/synth_cells.txt $(OPENROAD) flow/lib/count_cells.tcl
	mkdir -p $(BUILD)/synth
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth/$(DESIGN).v
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash | $(STAMPS)/synth.done
	$(ORFS) $(FLOORPLAN_STEPS) do-floorplan
	touch $@

# The resizer inside timing-driven global placement can stop on a driver for
# which its rebuffer finds no wire step (RSZ-2008, the top's deskew FIFO
# write decode in run46). Each such driver's net is then kept from the
# placement's resizer (flow/lib/placement_kept.tcl) and the placement runs
# again, at most eight times. The repair after placement buffers those nets.
KEPT_PINS = $(RESULTS)/placement_kept_pins.txt

$(STAMPS)/gplace.done: $(STAMPS)/gplace.hash | $(STAMPS)/floorplan.done
	rm -f $(KEPT_PINS)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop
	for attempt in 1 2 3 4 5 6 7 8 9; do \
	  test $$attempt -le 8 || exit 1; \
	  if $(ORFS) do-3_3_place_gp; then break; fi; \
	  pin=$$(sed -n 's/^\[CRITICAL RSZ-2008\] buffering pin \(.*\): wire step options empty$$/\1/p' $(LOGS)/3_3_place_gp.log); \
	  test -n "$$pin" || exit 1; \
	  if grep -qxF -- "$$pin" $(KEPT_PINS) 2>/dev/null; then exit 1; fi; \
	  echo "$$pin" >> $(KEPT_PINS); \
	  echo "global placement stopped at $$pin, placed again with its net kept from the resizer"; \
	done
	cp $(RESULTS)/3_3_place_gp.odb $(BUILD)/placed.odb
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.hash | $(STAMPS)/gplace.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# The tree stage leaves 4_1_cts.odb. Hold repair reads it and writes
# 4_cts.odb, the database that routing starts from.
$(STAMPS)/cts.done: $(STAMPS)/cts.hash | $(STAMPS)/place.done
	$(ORFS) do-4_1_cts
	touch $@

$(STAMPS)/hold.done: $(STAMPS)/hold.hash | $(STAMPS)/cts.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/hold.tcl RUN_LOG_NAME_STEM=4_2_hold
	test -f $(RESULTS)/4_cts.odb -a $(RESULTS)/4_cts.odb -nt $(RESULTS)/4_1_cts.odb
	touch $@

# Global routing is judged on its own before detailed routing starts: the
# congestion report, and a picture of it when any layer overflows.
$(STAMPS)/grt.done: $(STAMPS)/grt.hash | $(STAMPS)/hold.done
	$(ORFS) do-5_1_grt || { $(MAKE) --no-print-directory congestion-picture; exit 1; }
	touch $@

# A design may give detailed routing and the final stage's routing rounds a
# thread count of their own (ROUTE_THREADS, the top).
ROUTE_ORFS = $(ORFS) $(if $(ROUTE_THREADS),NUM_CORES=$(ROUTE_THREADS))

$(STAMPS)/route.done: $(STAMPS)/route.hash | $(STAMPS)/grt.done
	$(ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# A design may name a setup ECO (SETUP_ECO_SCRIPT, the top) that sizes up
# cells on the extracted detailed route in two sessions, find and apply, and
# writes 5_2_setup_eco.odb, which its ELECTRICAL_INPUT then names.
# A design may name an ECO script that reads the routed database
# (ELECTRICAL_INPUT) and mends it in two sessions, each under a time limit so
# that a stalled detailed route fails the build (ELECTRICAL_SCRIPT, the top and
# the partition). Its second log must report the database written: the
# flow's 5_route.odb, or with ELECTRICAL_FINISH at 0 its own 5_5_electrical.odb
# for the antenna rounds. A design may then name a script that repairs
# antennas once a round (ANTENNA_SCRIPT, the top), up to ANTENNA_ROUNDS
# times, each in a session of its own under the same limit, reading the ECO's
# database first; the round whose log reports no antenna net, or the last,
# writes 5_route.odb.
ANTENNA_ROUNDS ?= 3
ELECTRICAL_FINISH ?= 1
$(STAMPS)/final.done: $(STAMPS)/final.hash | $(STAMPS)/route.done
	$(if $(SETUP_ECO_SCRIPT),rm -f $(RESULTS)/5_2_setup_eco.* $(LOGS)/5_2_setup_eco_*.log; \
	for step in find apply; do \
	  SETUP_ECO_STEP=$$step timeout $(ANTENNA_TIME_LIMIT) \
	    $(ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(SETUP_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_2_setup_eco_$$step || exit 1; \
	done; grep -q "^setup eco: 5_2_setup_eco.odb written" $(LOGS)/5_2_setup_eco_apply.log)
	$(if $(ELECTRICAL_SCRIPT),rm -f $(RESULTS)/5_5_electrical.tcl $(RESULTS)/5_5_electrical.odb $(LOGS)/5_5_electrical_*.log; \
	for step in find split; do \
	  ELECTRICAL_STEP=$$step ELECTRICAL_INPUT=$(ELECTRICAL_INPUT) ELECTRICAL_FINISH=$(ELECTRICAL_FINISH) \
	  timeout $(ANTENNA_TIME_LIMIT) \
	    $(ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(ELECTRICAL_SCRIPT) RUN_LOG_NAME_STEM=5_5_electrical_$$step || exit 1; \
	done; grep -q "^electrical: 5_.*odb written" $(LOGS)/5_5_electrical_split.log)
	$(if $(ANTENNA_SCRIPT),rm -f $(RESULTS)/5_4_antenna.odb $(LOGS)/5_4_antenna_*.log; \
	for round in $$(seq $(ANTENNA_ROUNDS)); do \
	  ANTENNA_ROUND=$$round ANTENNA_ROUNDS=$(ANTENNA_ROUNDS) ANTENNA_INPUT=$(ANTENNA_INPUT) timeout $(ANTENNA_TIME_LIMIT) \
	    $(ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(ANTENNA_SCRIPT) RUN_LOG_NAME_STEM=5_4_antenna_$$round || exit 1; \
	  grep -q "^antenna round $$round: 5_route.odb written" $(LOGS)/5_4_antenna_$$round.log && break; \
	done; grep -q "^antenna round .*: 5_route.odb written" $(LOGS)/5_4_antenna_*.log)
	$(ORFS) do-finish do-gds
	mkdir -p $(BUILD)/final
	cp $(RESULTS)/6_final.odb $(BUILD)/final/$(DESIGN).odb
	cp $(RESULTS)/6_final.gds $(BUILD)/final/$(DESIGN).gds
	touch $@

synth floorplan gplace place cts hold grt route final: %: $(STAMPS)/%.done

# HAND-OFF VIEWS
# The abstract and a timing view for each mode and corner, from the final
# layout once it exists and from the placed one before. The stage hash covers
# the database itself, so the views follow every rebuild of it. Each view is
# written in a session of its own, from its mode's SDC less set_driving_cell,
# which the timing model would otherwise count into every arc. In shift the
# word clock trees take scan_clk from the core_clk pin, so that mode needs a
# view of its own, whose registers are clocked through the tree from that pin.
# The abstract carries each input's gate area, which write_abstract_lef
# leaves out and the top's antenna repair needs. Files are written aside and
# moved in place, the LEF last, since the top takes the views as soon as the
# LEF exists. The func views keep the names that the top reads by default.
# The three corners run side by side, each its func session before its shift
# one: run42 wrote the six one after another in 7.5 minutes, at the end of
# the partition's build, on which the top's build waits.
VIEWS := $(BUILD)/views
VIEWS_FROM ?= $(if $(wildcard $(STAMPS)/final.done),final,place)
VIEWS_DB = $(if $(filter final,$(VIEWS_FROM)),$(BUILD)/final/$(DESIGN).odb,$(RESULTS)/3_place.odb)
VIEW_MODES := func shift
VIEW_CORNERS := fast typ slow
view_name = $(DESIGN)_$(if $(filter func,$(1)),,$(1)_)$(2)
VIEW_LIBS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_name,$(mode),$(corner)).lib))

$(STAMPS)/views.hash: $(STAMPS)/$(VIEWS_FROM).done FORCE
	$(call stage_hash,,$(VIEWS_DB) flow/lib/views.tcl flow/lib/abstract_antenna.py flow/lib/parasitics.tcl \
	  $(foreach mode,$(VIEW_MODES),constraints/$(DESIGN).$(mode).sdc),END)

$(STAMPS)/views.done: $(STAMPS)/views.hash
	@rm -rf $(VIEWS).new
	@mkdir -p $(VIEWS).new $(VIEWS)
	for mode in $(VIEW_MODES); do \
	  sed '/^set_driving_cell/d' constraints/$(DESIGN).$$mode.sdc > $(VIEWS).new/$(DESIGN).$$mode.sdc; \
	done
	pids=; for corner in $(VIEW_CORNERS); do ( for mode in $(VIEW_MODES); do \
	  view=$(DESIGN)_$$(test $$mode = func || echo $${mode}_)$$corner; \
	  DESIGN=$(DESIGN) DB=$(VIEWS_DB) CORNER=$$corner VIEW=$$view OUT=$(VIEWS).new ROUTED=$(if $(filter final,$(VIEWS_FROM)),1,0) \
	  PROJECT_DIR=$(CURDIR) RCX_RULES=$(FLOW_HOME)/platforms/$(PLATFORM)/rcx_patterns.rules \
	  SDC=$(VIEWS).new/$(DESIGN).$$mode.sdc MACROS="$(SRAM)" MACRO_LIBS=$(BUILD)/lib \
	  LEF=$$(test $$corner$$mode = slowfunc && echo $(VIEWS).new/$(DESIGN).lef) \
	  $(OPENROAD) flow/lib/views.tcl > $(VIEWS).new/$$view.log 2>&1 || { tail -n 20 $(VIEWS).new/$$view.log; exit 1; }; \
	done ) & pids="$$pids $$!"; done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; test $$failed = 0
	DB=$(VIEWS_DB) LEF=$(VIEWS).new/$(DESIGN).lef $(OPENROAD) -python flow/lib/abstract_antenna.py > $(VIEWS).new/abstract_antenna.log 2>&1 \
	  || { tail -n 20 $(VIEWS).new/abstract_antenna.log; exit 1; }
	grep '^abstract antenna:' $(VIEWS).new/abstract_antenna.log
	rm -f $(VIEWS)/*.spef $(VIEWS)/$(DESIGN).views.sdc
	for file in $(foreach mode,$(VIEW_MODES),$(DESIGN).$(mode).sdc) $(VIEW_LIBS) $(DESIGN).v; do \
	  mv -f $(VIEWS).new/$$file $(VIEWS)/$$file; \
	done
	for file in $(VIEWS).new/*.spef; do if test -e $$file; then mv -f $$file $(VIEWS)/; fi; done
	mv -f $(VIEWS).new/$(DESIGN).lef $(VIEWS)/$(DESIGN).lef
	mv -f $(VIEWS).new/*.log $(VIEWS)/
	rmdir $(VIEWS).new
	echo $(VIEWS_FROM) > $(VIEWS)/source.txt
	touch $@

views: $(STAMPS)/views.done

# CI
# Global placement of the partition, then its constraints, legality and grid,
# and the floorplan and scan targets.
PLATFORM_LIB := $(FLOW_HOME)/platforms/$(PLATFORM)/lib
SLOW_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %slow_1p08V_125C.lib,$(SRAM_LIBS))
FAST_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter %fast_1p32V_m55C.lib,$(SRAM_LIBS))
MODES = func shift flow

ci-place: $(STAMPS)/gplace.done
	for mode in $(MODES); do \
	  DB=$(RESULTS)/3_3_place_gp.odb SDC=constraints/$(DESIGN).$$mode.sdc \
	  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" $(OPENROAD) flow/lib/check_sdc.tcl || exit 1; \
	done
	DB=$(RESULTS)/3_3_place_gp.odb $(OPENROAD) flow/lib/check_place.tcl
	DB=$(RESULTS)/3_3_place_gp.odb CONFIG=$(CONFIG) $(OPENROAD) flow/check_floorplan.tcl

# WORST PATHS
# Setup paths within 1.5 ns of failing on the placed partition, by unit.
place-paths: $(STAMPS)/place.done
	DB=$(RESULTS)/3_place.odb SDC=constraints/$(DESIGN).func.sdc OUT=$(BUILD)/place_paths.txt \
	COUNT=5000 SLACK_LIMIT=1.5 SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	$(OPENROAD) flow/lib/report_paths.tcl

# CLOCK TREE REPORT
# Insertion and skew of every clock in both modes, one corner a session.
CLOCK_DB ?= $(RESULTS)/4_cts.odb
clock-report:
	rm -f $(BUILD)/clock_report.txt
	for mode in func shift; do for corner in slow fast; do \
	  DB=$(CLOCK_DB) CORNER=$$corner SDC=constraints/$(DESIGN).$$mode.sdc OUT=$(BUILD)/clock_report.txt \
	  MACROS="$(SRAM)" MACRO_LIBS=$(BUILD)/lib SPEF=$(CLOCK_SPEF) $(OPENROAD) flow/lib/clock_report.tcl > /dev/null || exit 1; \
	done; done
	cat $(BUILD)/clock_report.txt

# CLOCK SPREAD REPORT
# Arrivals of core_clk by sink class, unit, clock gate and leaf at both
# corners, with the tree path of the earliest and latest sinks. Wires come
# from CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST where given, else from the
# estimate that CLOCK_WIRES names (placement or global_routing).
CLOCK_WIRES ?= placement
clock-spread:
	rm -f $(BUILD)/clock_spread.txt
	for corner in slow fast; do \
	  DB=$(CLOCK_DB) CORNER=$$corner SDC=constraints/$(DESIGN).func.sdc OUT=$(BUILD)/clock_spread.txt \
	  MACROS="$(SRAM)" MACRO_LIBS=$(BUILD)/lib PROJECT_DIR=$(CURDIR) WIRES=$(CLOCK_WIRES) \
	  SPEF=$$(test $$corner = slow && echo "$(CLOCK_SPEF_SLOW)" || echo "$(CLOCK_SPEF_FAST)") \
	  $(OPENROAD) flow/lib/clock_spread.tcl || exit 1; \
	done
	cat $(BUILD)/clock_spread.txt

# CONGESTION PICTURE
congestion-picture:
	@test -n "$(firstword $(wildcard $(RESULTS)/5_1_grt-failed.odb $(RESULTS)/5_1_grt.odb))" || \
	  { echo "congestion picture: no global route database (5_1_grt-failed.odb or 5_1_grt.odb) in $(RESULTS)"; exit 1; }
	DB=$(firstword $(wildcard $(RESULTS)/5_1_grt-failed.odb $(RESULTS)/5_1_grt.odb)) \
	REPORT=$(CURDIR)/$(BUILD)/reports/$(PLATFORM)/$(DESIGN)/base/congestion.rpt \
	OUT=$(CURDIR)/$(BUILD)/congestion.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/lib/congestion_picture.tcl

# PICTURE
place-picture: $(STAMPS)/place.done
	DB=$(RESULTS)/3_place.odb OUT=$(CURDIR)/$(BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) flow/lib/picture.tcl

clean:
	rm -rf $(BUILD)

FORCE:

-include mk/*.mk
