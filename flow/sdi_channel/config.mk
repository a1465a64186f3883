export DESIGN_NAME = sdi_channel
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_DIR = $(PROJECT)
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist

# SYNTHESIS
export SDC_FILE = $(PROJECT)/constraints/sdi_channel.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8695

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
# The SRAM's Liberty comes from the build folder, with its output load limit
# given in pF (see the Makefile).
export ADDITIONAL_SLOW_LIBS = $(WORK_HOME)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(WORK_HOME)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(WORK_HOME)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Map against the slow corner, where the period has to be met.
export LIB_FILES = $(SLOW_LIB_FILES)

# Keep the units as modules so that their cells carry the unit's name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400

# The area script maps for delay and gives faster logic on this kit.
export ABC_AREA = 1

# Every register maps to sg13g2_dfrbpq_1, which scan replaces one for one with
# sg13g2_sdfrbpq_1. The platform adds its own list to this one.
export DONT_USE_CELLS = sg13g2_dfrbp_1 sg13g2_dfrbpq_2 \
	sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1

# FLOORPLAN
# The die height is set from the netlist's area in floorplan.tcl. These are
# the plan's figures, which the floorplan replaces.
export DIE_AREA = 0 0 1030 1950
export CORE_AREA = 4.8 3.78 1025.28 1946.7

export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/sdi_channel/floorplan.tcl
export MAKE_TRACKS = $(PROJECT)/flow/lib/tracks.tcl
export FASTROUTE_TCL = $(PROJECT)/flow/lib/fastroute.tcl
export PDN_TCL = $(PROJECT)/flow/sdi_channel/pdn.tcl

# Wire figures fitted to sign-off's extraction, for every stage that
# estimates wires.
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/lib/parasitics.tcl

# Standard-cell area at the routed stage over the core less macros and halos.
# Placement buffers, the tree, repair and hold buffers took the scan netlist
# from the 45% that the die was sized for to 55.6% in run16, a growth of
# 1.24, so the floorplan sizes the die for 53 / 1.25 = 42.4%.
export UTILIZATION_TARGET = 53
export UTILIZATION_GROWTH = 1.25

export SCAN_CHAINS = 8

# PLACEMENT
export PLACE_DENSITY = 0.60

# The timing-driven passes stop in the resizer (RSZ-2008, no wire step for
# the jitter buffer's bank select) once the jitter buffer is fenced east of
# the SRAM column. Timing is repaired after placement and after the tree.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/flow/sdi_channel/scan.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT)/flow/sdi_channel/pins.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT)/flow/sdi_channel/detail_place.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4

# Detailed routes run longer than the global ones that the last repair sees,
# so slew and capacitance are repaired with 10% in hand. With 20%, the extra
# buffers on the jitter buffer's SRAM input nets overflowed the mouth of the
# north channel in global routing (run16).
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# CLOCK TREE
# Leaves of eight sinks at most, since the kit's fanout limit binds the tree
# too. Repeaters every 300 um along the trunk gave the least insertion and
# skew between 100 and 500 um on this partition.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
export PRE_CTS_TCL = $(PROJECT)/flow/sdi_channel/clock.tcl
export POST_CTS_TCL = $(PROJECT)/flow/sdi_channel/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(PROJECT)/constraints/sdi_channel.flow.sdc

# Setup is repaired with 0.8 ns in hand, after the tree and after global
# routing: the routed partition read worse at sign-off than the flow's
# estimate after global routing by 0.33 ns in run11 (-0.346 ns against
# -0.014 ns) and by 0.765 ns in run16 (-0.705 ns against +0.060 ns), on
# small gates driving long read-mux, duplicate-check and configuration
# wires.
export SETUP_SLACK_MARGIN = 0.8

# test_mode selects the word clock roots ahead of the reference pin that the
# port budgets use, and the stock path reports then never end.
export SKIP_REPORT_METRICS = 1

# HOLD
# Extracted, one shift path between trees kept 64 ps less hold slack at the
# fast corner than the flow's estimate gave (run09).
export HOLD_SLACK_MARGIN = 0.08

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/sdi_channel/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/sdi_channel/route_report.tcl

# FINISHING
# Filler only: decap cells placed after routing break spacing to the wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
