# TOP LEVEL
# The top reads the channel RTL only for the partition's ports. Synthesis keeps
# sdi_channel as a box, and the later stages take its abstract.
sdi_gateway_RTL = $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/common/*.v)) \
	$(sort $(wildcard rtl/channel/*.v))

TOP_BUILD := build/sdi_gateway
TOP_NETLIST := $(TOP_BUILD)/synth/sdi_gateway.v

.PHONY: ci-early-top top-partition-views

ifeq ($(DESIGN),sdi_gateway)
OPENROAD = openroad -no_splash -no_init -threads 4 -exit

# PARTITION VIEWS
# The partition's own abstract wins once it exists. Until then the top is
# built on a provisional one made from the partition flow's global placement.
PARTITION_OWN_VIEWS := build/sdi_channel/views
PARTITION_TMP := build/top_partition_tmp
PARTITION_TMP_RESULTS := $(PARTITION_TMP)/results/$(PLATFORM)/sdi_channel/base
export PARTITION_VIEWS ?= $(abspath $(if $(wildcard $(PARTITION_OWN_VIEWS)/sdi_channel.lef),$(PARTITION_OWN_VIEWS),$(PARTITION_TMP)/views))
PARTITION_VIEW_SUFFIXES := .lef _slow.lib _fast.lib _typ.lib _shift_slow.lib _shift_fast.lib _shift_typ.lib
PARTITION_VIEW_FILES := $(addprefix $(PARTITION_VIEWS)/sdi_channel,$(PARTITION_VIEW_SUFFIXES))
SYNTH_INPUTS := flow/sdi_gateway/synth_box.tcl
FLOORPLAN_INPUTS := $(PARTITION_VIEW_FILES)
# The synthesized database holds the partition's abstract as it was read, and
# the netlist does not depend on it. The floorplan stage therefore writes that
# database again from the netlist with the current abstract: a stale one kept
# the old partition outline in a top built on a new one (run20).
FLOORPLAN_STEPS := do-1_synth
PLACE_INPUTS := flow/sdi_gateway/place_repair.tcl flow/sdi_gateway/place_wires.tcl flow/lib/rebuffer_chains.tcl
# Antenna rounds on the electrical ECO's database in the final stage, each
# in a session of its own under a time limit (flow/sdi_gateway/antenna.tcl):
# the first took about 12 minutes in run24.
ANTENNA_SCRIPT := flow/sdi_gateway/antenna.tcl
ANTENNA_TIME_LIMIT := 3600
# Detailed routing and the final stage's rounds take seven threads, the rest
# of the top's flow four (config.mk). run39's detailed route of the 94-row
# strip left 33,511 violations after its first pass, which took 23 minutes
# on four threads, and 13,075 after its second. Seven is the count of run43's
# T4, whose detailed route ended clean in 1 h 10 min and whose final stage is
# recorded there; in make signoff it runs beside the partition's two
# sign-offs. The scan order has changed since (flow/lib/scan.tcl), so the
# top that make builds is no longer T4's.
ROUTE_THREADS := 7
# Slew and capacitance repaired on the extracted wires of the routed top
# (flow/lib/electrical.tcl), ahead of the antenna rounds, which then repair
# the nets that its splits route again. In run43 (T4) the ECO came after the
# rounds and repaired those nets itself: its detailed route after that repair
# sat on one worker for 33 minutes, and it ended one minute short of its time
# limit with one antenna net left.
# Setup on the extracted detailed route, sized up ahead of the electrical ECO
# (flow/sdi_gateway/setup_eco.tcl, SETUP_ECO_MARGIN in config.mk).
SETUP_ECO_SCRIPT := flow/sdi_gateway/setup_eco.tcl
ELECTRICAL_SCRIPT := flow/lib/electrical.tcl
ELECTRICAL_INPUT := 5_2_setup_eco.odb
ELECTRICAL_FINISH := 0
ANTENNA_INPUT := 5_5_electrical.odb
FINAL_INPUTS := $(ANTENNA_SCRIPT) $(ELECTRICAL_SCRIPT) $(SETUP_ECO_SCRIPT)

$(STAMPS)/synth.done: | $(PARTITION_VIEW_FILES)

# The shared checks and reports time the top with the partition's views.
SLOW_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %slow_1p08V_125C.lib,$(SRAM_LIBS)) \
	$(PARTITION_VIEWS)/sdi_channel_slow.lib
FAST_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter %fast_1p32V_m55C.lib,$(SRAM_LIBS)) \
	$(PARTITION_VIEWS)/sdi_channel_fast.lib

# Each timing view, a mode at a corner, is written in a session of its own,
# since with several corners loaded every view gets the slow clock-to-output.
$(addprefix $(PARTITION_TMP)/views/sdi_channel,$(PARTITION_VIEW_SUFFIXES)) &: $(PARTITION_TMP)/stamps/gplace.done
	@mkdir -p $(dir $@)
	for mode in func shift; do \
	  sed '/^set_driving_cell/d' constraints/sdi_channel.$$mode.sdc > $(PARTITION_TMP)/views/sdi_channel.$$mode.sdc; \
	  for corner in slow fast typ; do \
	    DB=$(PARTITION_TMP_RESULTS)/3_3_place_gp.odb CORNER=$$corner OUT=$(PARTITION_TMP)/views PROJECT_DIR=$(CURDIR) \
	    VIEW=sdi_channel_$$(test $$mode = func || echo $${mode}_)$$corner \
	    SDC=$(PARTITION_TMP)/views/sdi_channel.$$mode.sdc SRAM_LIBS=$(PARTITION_TMP)/lib \
	    $(OPENROAD) flow/sdi_gateway/partition_views.tcl || exit 1; \
	  done; \
	done
	DB=$(PARTITION_TMP_RESULTS)/3_3_place_gp.odb LEF=$(PARTITION_TMP)/views/sdi_channel.lef \
	  $(OPENROAD) -python flow/lib/abstract_antenna.py

$(PARTITION_TMP)/stamps/gplace.done: FORCE
	$(MAKE) --no-print-directory DESIGN=sdi_channel BUILD=$(PARTITION_TMP) NUM_CORES=4 \
	  OPENROAD="$(OPENROAD)" gplace

top-partition-views: $(PARTITION_TMP)/views/sdi_channel.lef

# PLACED TIMING
# Setup at the slow corner in each sign-off mode, by clock.
.PHONY: place-timing-top
place-timing-top: $(STAMPS)/place.done
	for mode in func shift; do \
	  DB=$(RESULTS)/3_place.odb SDC=constraints/sdi_gateway.$$mode.sdc \
	  PARTITION_LIBS="$(filter-out $(PLATFORM_LIB)/% %/sdi_channel_slow.lib,$(SLOW_LIBS)) \
	    $(PARTITION_VIEWS)/sdi_channel_$$(test $$mode = func || echo $${mode}_)slow.lib" OUT=$(BUILD)/place_timing_$$mode.rpt \
	  $(OPENROAD) flow/sdi_gateway/report_timing.tcl || exit 1; \
	  head -n 13 $(BUILD)/place_timing_$$mode.rpt; \
	done

# STRIP REPORTS
# Nets across vertical cuts of the strip by the units they join, and the strip
# in two halves with its units in colours, from the global route.
STRIP_CUTS ?= 1250 1750 1900 2025 2150 2300 2524 3000 3800
.PHONY: strip-crossings strip-picture
strip-crossings: $(STAMPS)/grt.done
	DB=$(RESULTS)/5_1_grt.odb CUTS="$(STRIP_CUTS)" OUT=$(BUILD)/strip_crossings.txt \
	  $(OPENROAD) flow/sdi_gateway/crossings.tcl
	head -n 11 $(BUILD)/strip_crossings.txt

strip-picture: $(STAMPS)/grt.done
	DB=$(RESULTS)/5_1_grt.odb OUT=$(CURDIR)/$(BUILD)/strip QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/sdi_gateway/strip_picture.tcl
	convert $(BUILD)/strip_west.png $(BUILD)/strip_east.png -append $(BUILD)/strip.png

# NETLIST
# The synthesized top for signoff, from yosys alone, so that CI needs no
# partition views.
$(TOP_NETLIST): $(STAMPS)/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys
	@mkdir -p $(dir $@)
	cp $(RESULTS)/1_2_yosys.v $@

# CI
# The top is not placed in CI, so signoff judges its constraints on the
# synthesized netlist, with the partition as its RTL's ports.
ci-early-top: $(TOP_NETLIST)
	signoff run signoff/sdi_gateway.toml --early $(TOP_NETLIST) --out build/signoff_early_top
endif
