export DESIGN_NAME = sdi_gateway
export PLATFORM = ihp-sg13g2
export NUM_CORES = 4

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_DIR = $(PROJECT)
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist

# SYNTHESIS
export SDC_FILE = $(PROJECT)/constraints/sdi_gateway.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8695
export VERILOG_TOP_PARAMS = DESKEW_DEPTH 16

# The partition is hardened on its own. Synthesis reads its RTL for the ports
# and keeps it as a box, so the top's netlist never waits for the abstract.
export SYNTH_BLACKBOXES = sdi_channel
export SYNTH_CANONICALIZE_TCL = $(PROJECT)/flow/sdi_gateway/synth_box.tcl

# The channel RTL instantiates the SRAM, so its view is read too.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(WORK_HOME)/lib/$(SRAM)_slow_1p08V_125C.lib

# Settings as in the partition.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400
export ABC_AREA = 1
export DONT_USE_CELLS = sg13g2_dfrbp_1 sg13g2_dfrbpq_2 \
	sg13g2_sdfrbp_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1

# PARTITION VIEWS
# PARTITION_VIEWS is set by mk/top.mk: the partition's own abstract once it
# exists, otherwise the provisional one in the build folder.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef $(PARTITION_VIEWS)/sdi_channel.lef
export ADDITIONAL_SLOW_LIBS = $(WORK_HOME)/lib/$(SRAM)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/sdi_channel_slow.lib
export ADDITIONAL_FAST_LIBS = $(WORK_HOME)/lib/$(SRAM)_fast_1p32V_m55C.lib $(PARTITION_VIEWS)/sdi_channel_fast.lib
export ADDITIONAL_TYP_LIBS = $(WORK_HOME)/lib/$(SRAM)_typ_1p20V_25C.lib $(PARTITION_VIEWS)/sdi_channel_typ.lib
export CORNERS = slow fast

# FLOORPLAN
# floorplan.tcl sets the die from the partition's abstract and the top's
# netlist area. The first floorplan only has to hold a partition.
export DIE_AREA = 0 0 6000 4000
export CORE_AREA = 4.8 3.78 5995.2 3996.22

export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/sdi_gateway/floorplan.tcl
export MAKE_TRACKS = $(PROJECT)/flow/lib/tracks.tcl
export FASTROUTE_TCL = $(PROJECT)/flow/lib/fastroute.tcl
export PDN_TCL = $(PROJECT)/flow/sdi_gateway/pdn.tcl

# Wire figures fitted to sign-off's extraction, for every stage that
# estimates wires.
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/lib/parasitics.tcl

# Standard-cell area over the strip at the routed stage. The tree, repair,
# hold padding and antenna diodes took the synthesized area with scan from
# 583,018 to 713,460 um2 in run27, a growth of 1.224, so the strip is sized
# for the synthesized area at 50 / 1.24 = 40.3%: 76 rows, the most that the
# outline in the locked limits leaves.
export UTILIZATION_TARGET = 50
export UTILIZATION_GROWTH = 1.24

# The strip also carries the nets that cross it, on Metal3 and Metal5 along
# its length. On run38's global route 1,002 nets crossed x = 3,000 um; in a
# strip of 77 rows they take 72% of those two layers' 1,386 tracks before any
# local wire, and detailed routing left 43,255 violations after its first
# pass, 28,572 of them shorts on Metal2, Metal3 and Metal5, and 26,876 at 90%
# of its second (run38, stopped), where the 94-row strip of run27 went from
# 20,619 to none in six passes. The strip therefore keeps run27's 94
# rows, where those nets take 59% of the tracks, until the units along it are
# ordered so that fewer nets cross it. The die is then over the outline goal
# in the locked limits, which stays open (signoff/pending).
export STRIP_MIN_ROWS = 94

# The frame-store bus runs between its two fixed stages in a band of its own
# along the north edge, as tall as each stage's array of registers.
export FS_BAND_ROWS = 8
export CHANNEL_WIDTH = 40

export SCAN_CHAINS = 6

# Port registers stand within this distance (um) of their partition pin.
export PORT_REGISTER_REACH = 100

# PLACEMENT
# Global placement sees the strip less its north band, 68 rows, where the
# cells with scan fill 37%, and its routability step inflates them by up to
# half. At 0.55 the placer found no room for them in the strip and spread
# them into the port buffer band.
export PLACE_DENSITY = 0.65
# Global placement ends at an overflow of 0.2 instead of 0.1. Once the
# fenced FIFOs' regions reach the overflow target, the rest of the placement
# goes on alone and has diverged each time that it still had far to go: in
# run36 from an overflow of 0.23 to 0.50 and from 3.4 to 50 m of wire
# length, and it left 60,000 buffers to the resizer (6,100 in run34, whose
# placer reverted to a snapshot at 0.14); without the routability step it
# diverged from 0.15 at iteration 400. With 0.2 the regions ended at
# iterations 814 to 826, the rest at 869 and 0.19, with 3.43 m of wire
# (run37). The detailed placer legalizes into rows that the cells fill to
# half. A placement whose wire length passes GPL_WIRE_LIMIT (um) stops the
# flow (strip_converged, scan.tcl). The rough placement for the pin placer
# has no fences and keeps the stock target.
export GPL_FENCED_OVERFLOW = 0.2
export GPL_WIRE_LIMIT = 4500000
# Global placement is timing-driven and not routability-driven. Without
# timing weights the register bank spread along 2.5 mm of the strip: one
# status counter stood in two groups 1.7 mm apart and its carry crossed
# between them four times, and the read multiplexer from the ring node's
# index spanned the bank; after the placement repair setup was -1.023 ns,
# and -1.19 ns after the tree (run37). Timing-driven placement diverged with
# fences at the stock overflow target (run30), but with 0.2 it converged at
# iteration 378 with 3.36 m of wire, and setup after the placement repair
# was +0.259 ns with ideal clocks; with the routability step as well it was
# -0.229 ns. The routability step inflates the cells to spread them, which
# the strip's half-empty rows already do.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0

# The rough placement for the pin placer keeps the channels and the north
# band free but has no fences: with them it did not converge. The full
# placement has both, and the scan chains are stitched after it.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/flow/sdi_gateway/place_keep_out.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/flow/sdi_gateway/place_release.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT)/flow/sdi_gateway/place_fence.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/sdi_gateway/scan.tcl

# The units are planned at this density over the strip's height below the
# north band.
export STRIP_FENCE_DENSITY = 0.5
# The deskew FIFOs' fences start 18 rows above the strip's bottom, over the
# port registers, which stand in its bottom 18 rows beside the partition pins
# (floorplan.tcl). Fenced down to the bottom row, links 1 and 2's FIFOs filled
# the gaps between the port registers: the strip's bottom fifteen rows were
# 65 to 70% covered at global route, in windows of 100 um often over 90%, and
# most of the 1,809 violations left after six passes of detailed routing
# were those FIFOs' nets (run40). Lifted, the rows were 47 to 55% covered
# after placement (55 to 65% in run40), with 3.18 m of wire and setup +0.474
# ns after the placement repair (run41, judged at placement only).
export FIFO_FENCE_LIFT_ROWS = 18
export PRE_IO_PLACEMENT_TCL = $(PROJECT)/flow/sdi_gateway/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/sdi_gateway/place_repair.tcl
# Signal nets are buffered to at most this length (um) after the resizer's
# repair, so that the detailed router's last passes work on bounded areas
# (place_wires.tcl). On run44 T1's global route 1,693 signal nets spanned over
# 500 um and 198 over 2 mm.
export POST_RESIZE_TCL = $(PROJECT)/flow/sdi_gateway/place_wires.tcl
export MAX_WIRE_LENGTH = 500

# Detailed routes run longer than the global ones that the last repair sees:
# in run13, 23 pins were over 300 fF at sign-off, up to 389 fF, and their
# small drivers took most of the worst setup path. With 20% in hand, run17
# still had 6 pins up to 325.5 fF, 36% over the 240 fF that the repair aimed
# at, and 2 pins over the slew limit. Slew and capacitance are repaired with
# 40% in hand, which the strip's 39% utilization leaves room for.
export SLEW_MARGIN = 40
export CAP_MARGIN = 40

# CLOCK TREE
# Leaves of eight sinks at most, since the kit's fanout limit binds the tree
# too. The partitions' core_clk pins are left to a trunk of our own
# (clock.tcl, clock_repair.tcl), which delivers the clock to them early by
# their own insertion.
# The partition's core_clk insertion from its pin to its earliest and latest
# sink, with the late derate, at each corner: run35's clock spread report on
# its extracted final layout (make clock-spread), less the arrival at the
# pin's first cells. The views' clock paths, scaled by the derate, landed
# about 70 ps later than flat timing (clock_repair.tcl).
export PARTITION_CORE_INSERTION = slow 1.296 1.817 fast 0.583 0.876
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
export PRE_CTS_TCL = $(PROJECT)/flow/sdi_gateway/clock.tcl
export POST_CTS_TCL = $(PROJECT)/flow/sdi_gateway/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(PROJECT)/constraints/sdi_gateway.flow.sdc

# Setup is repaired with 1.0 ns in hand, after the tree and after global
# routing: the routed top read worse at sign-off than the flow's estimate
# after global routing by 0.435 ns in run13 (-0.404 ns against +0.031 ns),
# by 0.726 ns in run17 (-0.256 ns against +0.470 ns, with 0.4 ns in hand)
# and by 0.808 ns in run18 (-0.296 ns against +0.512 ns, with 0.8 ns in
# hand), where small gates drove the strip's long wires. With 0.8 ns in
# hand, run21's repair after global routing stopped at +0.799 ns.
export SETUP_SLACK_MARGIN = 1.0

# test_mode selects the core_clk root ahead of the reference pin that the
# port budgets use, and the stock path reports then never end.
export SKIP_REPORT_METRICS = 1

# HOLD
export HOLD_SLACK_MARGIN = 0.05
# The shift sessions (hold.tcl) repair the paths between the core_clk trunk
# and the ring_clk and fs_clk trees, which only shift times, on placed wires
# and the tree as built. In run43 (T4) that repair ended at +0.06 ns at fast,
# and sign-off read the ring node's request_data to access_wdata paths at
# -0.0004 to +0.0086 ns on the extracted layout, about 60 ps less. These
# sessions keep 0.12 ns in hand.
export SHIFT_HOLD_SLACK_MARGIN = 0.12

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/sdi_gateway/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/sdi_gateway/route_report.tcl
# Metal3 and Metal5 over the strip's bottom rows, where global routing
# filled them (route.tcl).
export STRIP_ROUTE_BAND_ROWS = 32
export STRIP_ROUTE_BAND_ADJUSTMENT = 0.25

# The strip is sized for its wires (FLOORPLAN), so global routing must end
# without overflow before the detailed router starts.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# Antennas are repaired on the clean global routes in route_report.tcl, so
# that their diodes are legalized before detailed routing. The stock repair on
# the global routes takes no margin and is off. The route stage runs no
# repair after detailed routing: in its session the round's detailed route
# stalled on one thread in a "guides tiles" round in run12, run13, run17, its
# experiment and run21 (over 30 minutes at 54 violations), and finished in
# run18 (20 minutes, 26 antenna nets left of 140). The final stage runs that
# round from the saved database instead (antenna.tcl, mk/top.mk).
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT =
export DETAILED_ROUTE_END_ITERATION = 20

# FINISHING
# The setup ECO sizes up cells on paths under this slack at the slow corner,
# on the extracted detailed route (setup_eco.tcl). run54 read -0.058 ns on
# the ring node's read of the register bank where the repair after global
# routing had left +0.791 ns, and its extraction in that stage gave sign-off's
# figure to the picosecond. A tenth of a nanosecond covers what the two may
# still differ by.
export SETUP_ECO_MARGIN = 0.1

# Filler only: decap cells placed after routing break spacing to the wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# The partition's layout is merged into ours once its flow has written it.
# Until then its cell stays empty in our GDS.
PARTITION_GDS := $(wildcard $(PROJECT)/build/sdi_channel/final/sdi_channel.gds)
export ADDITIONAL_GDS = $(PARTITION_GDS)
ifeq ($(PARTITION_GDS),)
override export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)|sdi_channel
endif
