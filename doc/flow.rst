Physical flow
=============

The partition is built by OpenROAD-flow-scripts (ORFS, at ``$FLOW_HOME``) on
the IHP SG13G2 platform, driven stage by stage from our own Makefile. Our
settings and scripts live in ``flow/``:

.. list-table::
   :header-rows: 1

   * - file
     - role
   * - ``flow/sdi_channel/config.mk``
     - ORFS settings, by stage
   * - ``flow/sdi_channel/floorplan.tcl``
     - scan replacement, die size, SRAM column and keep-outs
   * - ``flow/sdi_channel/pdn.tcl``
     - supply grid
   * - ``flow/sdi_channel/pins.tcl``
     - pin sides
   * - ``flow/sdi_channel/scan.tcl``
     - chain stitching after the rough placement
   * - ``flow/sdi_channel/clock.tcl``
     - SRAM and test clock pins taken off ``core_clk`` ahead of the tree
   * - ``flow/sdi_channel/clock_repair.tcl``
     - those pins hung on the built tree, constraints again, setup repair
   * - ``flow/sdi_channel/hold.tcl``
     - SRAM delay cells and hold repair
   * - ``flow/sdi_channel/route.tcl``
     - clock layers, routing capacity, and diodes beside the input pins and the SRAM inputs
   * - ``flow/sdi_channel/detail_place.tcl``
     - removal of the placement fences, the column waypoints and tie cells shared by near pins, ahead of
       legalization
   * - ``flow/lib/``
     - procedures and settings shared with the top level, and the checks
   * - ``flow/check_floorplan.tcl``
     - floorplan and scan targets of a placed database

Running it
----------

``make synth``, ``floorplan``, ``gplace``, ``place``, ``cts``, ``hold``,
``grt``, ``route`` and ``final`` each run the flow up to that stage in
``build/sdi_channel``. A database is written after every step. ``make
ci-place`` runs to global placement and then the checks below. ``make
place-paths`` lists the worst setup paths of the placed partition by unit,
``make place-picture`` draws it, ``make clock-report`` gives insertion and skew
of every clock in both modes at both corners, ``make clock-spread`` breaks the
``core_clk`` arrivals down by sink class, unit, clock gate and leaf (below),
and ``make congestion-picture``
draws the global router's overflow. ``make views`` writes the hand-off views.

Every stage has a stamp in ``build/sdi_channel/stamps`` that holds a hash of
its inputs: the stamp of the stage before, the tool versions, the stage's own
scripts and the part of ``config.mk`` up to the next stage's section. A stamp
is rewritten only when the hash changes, so a build folder that comes back
under a fresh checkout is not rebuilt. ORFS's own ``do-`` targets run each
step, since its rules would follow file dates. The views' stamp hashes the
database they are written from.

Synthesis
---------

Synthesis maps at the slow corner for 8.695 ns with the area script (which
maps for delay), keeps every unit above 400 gate equivalents as a module so
that its cells carry the unit's name, and removes the buffers that ABC adds
once the floorplan is read. Every register maps to ``sg13g2_dfrbpq_1``. The
clock gates, root muxes and SRAMs are instances in the RTL and stay as they
are. The cell count right after synthesis, by unit and without buffers and
ties, is written to ``build/sdi_channel/synth_cells.txt``.

The SRAM's Liberty gives ``A_DOUT`` a maximum load of ``6.4e-14`` in pF, a
figure in farads, and the resizer stops on it. The flow reads copies in
``build/sdi_channel/lib`` that give 0.064 pF, the end of the pin's own delay
tables. Sign-off reads the kit's views.

Floorplan
---------

The die is 1230 um wide: the 784.5 um SRAM column with its halo on the west and
a 435 um strip east of it for the vertical traffic. Four partitions and three
40 um channels then keep the die near 2:1. The height is set from the area of
the scan netlist. Placement buffers, the tree, repair and hold buffers take
that area up by a factor of about 1.24 (run16, 55.6% routed), so the floorplan
aims at 53 / 1.25 = 42.4% of the core less the SRAMs and their halos (52.8%
routed in run19). The height stops at the last row inside the outline
(649 rows), which binds for the RTL of 989b7cf and later. The area counts a
tie cell for each tied pin, as synthesis and the floorplan step leave them.
Ahead of legalization, up to eight tied pins within four rows and 40 um share
one tie cell (the kit's fanout limit), since most of them hold RESET_B of a
register without a reset high: run50 kept 3,001 of 8,999 tie cells and ended
at 51.3% routed.

The five SRAMs form one column against the west edge, found by their wrapper
names (``u_bank0`` to ``u_bank3`` and ``u_staging``). From south to north:
the south band, bank 3 (MX) and bank 2 (R0) across a 110 um channel, bank 1
(MX) and bank 0 (R0) across a second one, and the staging SRAM (MX) under the
north band. Each pin edge faces logic and carries a 10 um placement keep-out.
SRAMs that stand back to back are 2 um apart, because the macro's own shapes
come within 0.03 um of its edges and abutted copies would break metal spacing.
The south band is as tall as the SDI front and back end, playout, played-word
counter and DPLL need at the planned utilization.

The SDI ports, ``rx_wclk``, ``tx_wclk``, ``rst_rx_n`` and ``rst_tx_n`` are
placed on the south edge and every other pin on the north edge, on Metal4.
``core_clk`` enters above the registers' centre of mass, but no further west
than 15 um past the SRAM column, so that the clock trunk runs down the east
strip.

No vertical routing layer crosses an SRAM (Metal1 to Metal4 are blocked and
Metal5 runs horizontally), and each channel opens only to the east. A net
whose pins all lie west of the column's edge but on both sides of an SRAM must
leave its own bounding box to get around, which the global router does not
do. Placed freely, 579 such nets came from the jitter buffer's logic and the
RX inputs, and global routing overflowed over every SRAM. Global placement
therefore runs with exclusive fences (``flow/lib/fence.tcl``):

- each channel holds only the cells of its two SRAM wrappers,
- the south band holds only the SDI front and back end, DPLL, played-word
  counter, clock muxes and tx reset synchronizer,
- the playout, playout FIFO and the jitter buffer's own logic stand in the
  east strip from the south band up to the height their area needs at 45%.

The fences are removed ahead of the first legalization, so buffers added later
go wherever the repair puts them. With the fences, 15 nets are left that must
pass the column on the west. The timing-driven passes of global placement
stopped in the resizer (RSZ-2008) with the fences, so placement runs without
them and timing is repaired after placement and after the tree.

Supply grid
-----------

Metal1 rails run under every row and vertical TopMetal1 straps (2.2 um every
75.6 um) drop onto them through via stacks. The straps carry the partition's
supply pins. The SRAMs' supply pins run upright on Metal4, so each SRAM gets
horizontal Metal5 straps every 20 um that cross them and meet the TopMetal1
straps above. Metal5 carries no straps outside the SRAM column, because
straps parallel to the rails would sit on the rails' via stacks.

Scan
----

Every register is replaced by ``sg13g2_sdfrbpq_1`` in the floorplan step,
before the grid exists. After the rough placement the registers are grouped by
the root of their clock tree (the ``core_clk`` pin or one of the two word
clock root muxes) and ordered tree by tree along serpentines from the south
edge, with ``core_clk`` between the two word clock trees. Both of those lie in
the south band, so the ``core_clk`` serpentine climbs through alternate stripes
and comes back down through the others. A chain then never joins the two word
clocks, which would add a path between asynchronous clocks in func, and never
jumps across the partition. The order is cut into
eight chains of equal length from ``scan_in[i]`` to ``scan_out[i]``. A lockup
latch (``sg13g2_dllrq_1``, clocked by the register before it) stands at every
change of tree, and no chain ends on the first stage of a synchronizer. The
full global placement then places the chains with everything else. The chain
order is written to ``scan_chains.txt`` beside the databases.

Clock tree
----------

``core_clk`` has one tree from its pin, ``rx_wclk`` and ``tx_wclk`` one each
from the output of their root muxes. Leaves take eight sinks at most, since
the kit's fanout limit of 8 binds the tree too, and the trunk has repeaters
every 300 um, which gave the least insertion and skew between 100 and 500 um.
Clock nets are routed on Metal4 and Metal5 only, and the flow estimates them
with those layers' figures (see the wire figures below).

Two kinds of clock pin are kept away from the tree builder
(``clock.tcl``) and joined to the built tree afterwards
(``clock_repair.tcl``, ``flow/lib/clock_hang.tcl``):

- SRAM ``A_CLK`` pins. The builder would give them a macro tree of their own,
  balanced against the registers only roughly. Each is hung on the latest
  register tree net that still reaches it ahead of every input register of
  its macro, which the step checks once all pins are hung. An early
  ``A_CLK`` takes hold margin from the data pins and gives it to the read
  path. The search reaches further out until a net comes within 0.25 ns of
  that bound (``::sram_clock_window``), since the nearest reach that holds
  any net can be the tree's root net: there bank 1's pin stood 0.783 ns after
  the partition pin against 1.577 ns for its earliest register, which spread
  the partition's sinks over 1.403 ns (run46, run47). With the window it joins a leaf
  net at 1.668 ns on the same inputs (flow estimate after the tree), and the
  hold stage inserts 1,555 buffers against 1,615.
- The test inputs of the two root muxes. On ``core_clk`` they made the whole
  register tree wait for the word clock trees. Each is hung where the tree's
  arrival plus the word clock tree's own depth comes closest to the mean
  ``core_clk`` register arrival. For ``rx_wclk`` no net within 800 um of its
  mux arrives that early, so in shift its registers run about 0.5 ns behind.

No pin is hung on a net that only a wire across an SRAM would reach. The
hanging is written to ``clock_hang.rpt`` in the reports.

The builder also leaves a few register clock pins on branch nets, which drive
clock buffers and run hundreds of microns from their driver. Such pins fail
sign-off's clock slew limit (a register in run11, a lockup latch gate in
run16, and in run48 a lockup latch gate 390 um out on a leaf net, at
189.81 ps). Each register clock pin or lockup latch gate more than 150 um from
the driver of a branch net, or of a clock buffer's leaf net, joins the nearest
leaf net of the same tree that has room under the fanout limit (``flow/lib/branch_pins.tcl``, 8 pins in run19, listed in
``clock_branch_pins.rpt``). Clock gates stay on their branch nets. A clock
buffer left with more than eight loads gets a level of buffers of its own
(``flow/lib/clock_fanout.tcl``, ``clock_fanout.rpt``); the ``tx_wclk`` root
drove 16 in run16.

The tree builder also evens out its leaves with dummy loads, 676 cells and
10,438 um2 in run22. The partition's area goal leaves little room for them,
so ``clock_repair.tcl`` removes the 459 on the register tree (7,361 um2)
before anything is hung. The gated trees keep theirs, because without them
the window gate's registers, already the earliest sinks, came about 40 ps
earlier at global route.

Where a branch point of the tree falls on an SRAM, the builder moves its
buffer to the nearest free row, which can lie on the far side of the macro
from the leaves it serves. The routed wire then runs round the SRAM's east
end. In run22 the leaves of the south band west of x = 660 um hung on
buffers in the channel above bank 3, and four leaves at the mouth of the
channel between banks 1 and 0 on a buffer 500 um south of them, and their
registers were the partition's latest sinks (2.00 to 2.10 ns at slow,
extracted, against a bulk that ends near 1.97 ns). Each branch buffer with
such leaves, or with leaves more than 450 um away, gets a twin of the same
cell amid them, which takes them over (``flow/lib/branch_pins.tcl``,
``clock_leaves.rpt``). The twin's input joins the branch net of the same
tree, reached without crossing a macro, whose arrival comes nearest the
arrival at the old buffer's input. A buffer left without loads is removed.
Seven twins were made on run22's placement, and the spread at global route
fell from 0.548 to 0.460 ns at slow with the dummy loads above (run29). The
placement estimate does not see these detours, since it draws the wire
straight across the SRAM, so the tree is judged on the global routes or the
extracted layout.

``make clock-spread CLOCK_DB=... [CLOCK_WIRES=global_routing |
CLOCK_SPEF_SLOW=... CLOCK_SPEF_FAST=...]`` writes ``clock_spread.txt``: the
arrival at every register, lockup latch and SRAM clock pin at each corner,
by class (register, gated register, latch, SRAM), by unit, by depth and by
clock gate, the latest and earliest leaves with their parent and the wire
between them, and the tree path of the earliest and latest sinks. On run22's
routed partition with sign-off's SPEF it gives 1.555 to 2.100 ns at slow
(0.545 ns, as the own skew check) and 0.682 to 0.985 ns at fast (0.303 ns).

Then the flow SDC is read again with ``clock_tree_built`` set, so that the
port budgets follow the tree, and setup is repaired at both corners with
0.8 ns in hand (``SETUP_SLACK_MARGIN``), since the routed partition read
0.765 ns worse at sign-off than the flow after global routing in run16 (0.33 ns
in run11). The same margin applies to the repair after global routing, which
reached +0.705 ns in run19, and the routed partition met setup at sign-off
with +0.687 ns. Hold is left to the next
stage.

Hold
----

Hold is repaired in a stage of its own (``make hold``, ``hold.tcl``), on the
database of the tree. The script first puts two delay cells
(``sg13g2_dlygate4sd3_1``) ahead of every ``A_DIN`` and ``A_ADDR`` pin and
one ahead of ``A_MEN``, ``A_WEN`` and ``A_REN``, 745 cells in all, and then
runs ``repair_timing -hold`` at both corners with a margin of 80 ps on the
flow SDC, where ``scan_en`` and ``test_mode`` are free. The shift paths and
the paths between trees under ``scan_clk`` are therefore repaired together
with the functional ones. ``hold_buffers.rpt`` classes every hold buffer by
the worst hold path through it (``flow/lib/hold_report.tcl``): macro, port,
scan, crossing (between two trees) or local.

Routing
-------

Global routing is a stage of its own (``make grt``) and is judged before
detailed routing starts. ``route.tcl`` keeps clock nets on Metal4 and Metal5
and sets the routing capacity. The floorplan's adjustments (0.65 on Metal2,
0.5 on Metal3, 0.15 above) overflowed where the channels open to the east
strip, so global routing runs with 0.45 on Metal2, 0.35 on Metal3, 0.1 on
Metal4 and 0.05 on Metal5, and with no adjustment on Metal3 over each channel
and for 150 um beyond its mouth. A region adjustment on Metal5 multiplied that
layer's capacity in the router's own resource report, so there is none. A
signal net whose pins all lie west of the column but on both sides of an SRAM
gets a buffer 20 um east of the column in the placement stage
(``flow/lib/waypoints.tcl``), so that its route may go round. When global
routing fails, ``make congestion-picture`` draws the overflowing gcells over
the placement.

Detailed routing and the electrical repair's route run on fourteen threads
(``ROUTE_THREADS``), the rest of the partition's flow on eight. In ``make
signoff`` they run before any other step, with the machine to itself; on eight
threads run42's detailed route took 62 minutes. The router's result depends on
its thread count, so the count is fixed.

The repair after global routing holds 35% of the slew limit and 30% of the
capacitance limit in hand (``route.tcl``), and placement keeps 10%. The nets
from the jitter buffer's fence to its bank input and read data registers
beside the SRAMs came out of detailed routing heavier than their global
routes: in run19, with 10% in hand, 24 pins broke the slow corner's slew limit
at sign-off by up to 13% and 3 the capacitance limit, and one such net read
218 fF extracted against 135 fF estimated from placement. Placement keeps
only 10%, because 20% there as well crowds the north channel's mouth with
buffers (run16). In run22 the repair after global routing found 222 slew and 197
capacitance violations with these margins and inserted 294 buffers, and
global routing still ended without overflow.

Filler is ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, since decap cells
placed after routing break spacing to the wires.

Wire figures
------------

Every stage estimates wires with the figures in ``flow/lib/parasitics.tcl``,
which were fitted to sign-off's own extraction of the routed partition of
run07 (the kit's rules, the technology LEF's 20 ohm a via cut). A
least-squares fit over 44,350 nets of each net's extracted capacitance and
resistance against its routed length on each layer gave:

.. list-table::
   :header-rows: 1

   * - layer
     - capacitance (fF/um), fitted
     - capacitance (fF/um), platform
     - resistance (ohm/um), fitted
     - resistance (ohm/um), platform
   * - Metal2
     - 0.167
     - 0.169
     - 0.44
     - 2.5
   * - Metal3
     - 0.172
     - 0.183
     - 0.44
     - 1.5
   * - Metal4
     - 0.174
     - 0.166
     - 0.44
     - 0.63
   * - Metal5
     - 0.177
     - 0.086
     - 0.44
     - 0.68

Sign-off scales capacitance by 1.12 at the slow corner and 0.88 at the fast
one, and the flow does the same for each corner it defines. With the
platform's figures (half the capacitance on Metal5, a tenth of the via
resistance) the long nets between the RX inputs, the jitter buffer's logic
east of the column and the SRAM input registers came out 24 to 33% heavier
extracted than estimated, and the global route's +0.03 ns became -0.87 ns
at sign-off (run09), with 182 pins over the slew limit and 79 over the
capacitance limit. The fit's median error on a single net is 11%, so slew
and capacitance are repaired with 10% in hand.

In shift, ``scan_clk`` reaches the SDI capture registers through the
``core_clk`` tree, the RX root mux and the ``rx_wclk`` tree, about 2.4 ns after
the pin, while the flow constraints time those inputs against ``rx_wclk``
alone. Counted from the mean ``scan_clk`` arrival, as the shift SDC does,
their hold is met. One shift hold endpoint between two trees missed by 14 ps
in run09, 64 ps below the flow's estimate, so hold is repaired with 80 ps in
hand.

Hand-off views
--------------

``make views`` writes ``build/sdi_channel/views/sdi_channel.lef`` and a
Liberty view for each mode and corner, from the final database once it exists
and from the placed one before.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``sdi_channel.lef``
     - abstract with each input's gate area
   * - ``sdi_channel_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - func timing views
   * - ``sdi_channel_shift_slow.lib``, ``_shift_typ.lib``, ``_shift_fast.lib``
     - shift timing views
   * - ``sdi_channel_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted wires of the routed partition
   * - ``sdi_channel.v``
     - netlist that the SPEF files match

Each view is written in a session with only its corner loaded, from its
mode's SDC without ``set_driving_cell`` (see the constraints notes). A routed
partition is extracted as sign-off extracts it, with its corner's capacitance
scaling, once a corner, and both modes' sessions read that SPEF. The
abstract has the pins, obstructions over every layer that the partition uses,
and the supply pins on the TopMetal1 straps. The files are written aside and
moved in place with the LEF last, since the top takes the views as soon as the
LEF exists.

The shift views exist because the two modes clock the SDI registers from
different pins. In func they run on ``rx_wclk`` and ``tx_wclk``, and the view
gives their arcs against those pins. In shift the word clock muxes take
``scan_clk`` from the ``core_clk`` tree, so the shift view gives the same arcs
against ``core_clk``, with the tree's insertion in them. On run22's layout an
SDI output's clock-to-output at slow is 1.12 ns from ``tx_wclk`` in the func
view and 2.00 ns from ``core_clk`` in the shift view, and in the shift view
the word clock pins have no arcs. Timed with the func view, the top's shift
hold repair saw those outputs switch about 3.3 ns ahead of the ``scan_clk``
arrival that their budgets count from, and padded each with two delay buffers
(401 cells in run27). The top's shift hold pass, its placed timing report and
sign-off's shift corners read the shift view. On run24's top before hold
repair, the shift pass at the fast corner found 182 hold endpoints at
-0.755 ns with the func view, all 80 ``sdi_tx`` outputs among them, and
inserted 414 buffers. With the shift view it found 102 endpoints at -0.090 ns,
none of them an ``sdi_tx`` output, and inserted 102.

``write_abstract_lef`` writes no antenna figures, so the top's repair and
check would take a net into a partition input for a net with no gate. The
views stage adds an ``ANTENNAGATEAREA`` on the pin's layer to each input
(``flow/lib/abstract_antenna.py``), the sum of the kit's gate areas of the
cells on the pin's net in the routed database. Every input of run22 has one,
from 0.1092 to 2.9016 um2. The diodes beside each input inside the partition
are left out, because they join the net below the pin's layer, which the
top's lower metals never reach. Outputs get no ``ANTENNADIFFAREA`` for the
same reason, so the top counts a net from a partition output as a net without
a diode.

Inside the partition, the route stage also puts a diode right outside each
SRAM input that a cell of the partition drives (``route.tcl``, SRAM INPUT
DIODES; pins held by tie cells get none). The macro's own wire already takes
up to 70 of the ratio of 200 on Metal2 (its LEF, ``A_ADDR[5]``), and the
strict antenna count of the GDS adds it to the partition's.

With run27's top read again from its DEF with this abstract,
``check_antennas`` judged the 1,076 partition input pins that it had skipped
before, and found no violation. The worst was ``u_channel3/test_mode`` at a
cumulative ratio of 6,376, against 40,308 for a net with diffusion, because the
checker counts the top driver's diffusion on every layer. The kit's deck in
its stricter form, which counts a diffusion only from the layer that joins it,
is therefore run on the top's GDS as a check of our own (see the checks notes).

Checks in CI
------------

``make ci-place`` fails on any of these:

- a warning or error while reading the func, shift or flow SDC (a name that
  matches nothing), or any unconstrained endpoint, unclocked register, loop or
  register with two clocks (``flow/lib/check_sdc.tcl``)
- a macro that is not fixed, leaves the core, is off the manufacturing grid or
  overlaps another, a supply pin that the grid's connection rules leave open,
  or a supply net that fails ``check_power_grid`` (``flow/lib/check_place.tcl``)
- a floorplan or scan target missed (``flow/check_floorplan.tcl``): die width
  and height, utilization, SRAM orientation, order, spacing and keep-outs,
  pin sides and layers, Metal5 straps over each SRAM, the grid's layers, the
  flow's routing layer and chain count, and eight complete chains with lockup
  latches at every change of tree.

A floorplan target that is missed on purpose for a while stands in
``signoff/pending`` under ``floorplan_`` and the item's name with underscores
(for example ``floorplan_die_height``). The check then reports it and passes,
and it fails once the row is no longer needed.

Top level
---------

The top (``sdi_gateway``) runs the same stages with the scripts in
``flow/sdi_gateway``: ``make DESIGN=sdi_gateway place cts hold grt route
final``, with four threads. It takes the partition's abstract and timing
views from ``build/sdi_channel/views`` and builds a provisional set from the
partition's global placement only while those are missing (``mk/top.mk``). A
new set of views reruns the top from its floorplan, since the views are
inputs of that stage. The floorplan stage first writes ``1_synth.odb`` again
from the netlist, because that database holds the abstract as it was read and
the netlist does not depend on it. Otherwise a new partition layout is
placed with the old outline (run20, caught by sign-off's macros check). The die, the strip and the grid are described in the
top-level floorplan notes.

Global placement runs twice, as in the partition. The rough placement for the
pin placer keeps the channels and the north band free by taking their rows
away (``place_keep_out.tcl``), and puts them back afterwards
(``place_release.tcl``). The full placement also fences the deskew FIFOs
(``place_fence.tcl``, ``strip_plan.tcl``), and its closing hook (``scan.tcl``)
releases the fences, puts the rows back and stitches the scan chains. Fences
in the rough placement made the placer diverge, so it has none. The top's
ports have their buffers from the floorplan, before the chains exist, so each
of its six chains meets ``scan_in[i]`` and ``scan_out[i]`` through a
``sg13g2_buf_2`` of its own, placed at the pin for the legalizer
(``scan_port_buffer`` in ``flow/lib/scan.tcl``): in run43 four of the chains
met their ports with no buffer between, and sign-off's ``port_buffers`` check
failed on them.

The fenced placement ends at an overflow of 0.2 (``GPL_FENCED_OVERFLOW``).
The FIFO regions reach the placer's target before the rest of the strip, and
the rest, going on alone, diverges when it still has far to go: in run36
from an overflow of 0.23 back to 0.50, with fifteen times the wire length,
which left about 60,000 buffers to the resizer and a detailed placement that
did not end; without the routability step it diverged from 0.15. With 0.2
the regions end a few tens of iterations before the rest, which converges
(run37). The detailed placer then legalizes into rows that the cells fill to
about half. The closing hook measures the placement's wire length and stops
the flow when it passes ``GPL_WIRE_LIMIT``, 4.5 m against 3.3 to 3.4 m for a
converged placement and 10 to 50 m for a diverged one.

Without timing weights the register bank spread along 2.5 mm of the strip:
the 32 registers of one status counter stood in two groups 1.7 mm apart, so
its carry and all-ones terms crossed between them four times, and the read
multiplexer from the ring node's index spanned the bank. Setup after the
placement repair was -1.023 ns and -1.19 ns after the tree (run37). The
full placement is therefore timing-driven (``GPL_TIMING_DRIVEN``), which
diverges with the fences at the stock overflow target (run30). With the
target of 0.2 it converged at iteration 378 with 3.36 m of wire, and setup
after the placement repair was +0.259 ns (run38). The routability step is
off (``GPL_ROUTABILITY_DRIVEN``): with it as well the placement took 3.85 m
of wire and setup was -0.229 ns, and the strip's rows are about half empty
anyway.

The resizer that timing-driven placement runs at its first timing iteration
stopped on run46's partition views at iteration 264 (overflow 0.63) with
RSZ-2008, no wire step for the write decode of a deskew FIFO (a
``sg13g2_nor2_1`` driving 20 gates), once in each FIFO. The stage therefore
places again with the net of each such driver kept from that resizer
(``placement_kept.tcl``, at most eight attempts), and gives the nets back
before the scan stitch, so that the repair after placement buffers them.
run46 took four attempts of about 25 seconds and then converged in 72 s.

The global route stage routes the whole design again from scratch before and
after its antenna repair (``route_report.tcl``). The flow's incremental
routes after its own repairs may end with congestion, which they are allowed,
and did so in run37 and run38 after a few dozen buffers; the antenna repair's
incremental routes then left no routes for the parasitics estimate. The
routes from scratch take the first route's settings and may not end with
overflow.

Clock tree
~~~~~~~~~~

``core_clk`` enters mid-block and passes its root mux. The tree builder gets
the top's own registers only. The four partitions' ``core_clk`` pins are
taken off the root net before the tree is built (``clock.tcl``) and get a
trunk of their own afterwards (``clock_repair.tcl``).

Every ``core_clk`` sink of the block, the top's registers and every
partition's registers, latches and SRAM clock pins, must arrive within one
window of 0.6 ns at each corner. The top's registers therefore bound the
partitions' sinks from both sides: none may come more than 0.6 ns after the
earliest top register or 0.6 ns before the latest one. We keep 50 ps of that
in hand for the trunk's balance and for the placement estimate, so with the
top's registers of run27 (flat timing, 5% late derate) the windows are:

.. list-table::
   :header-rows: 1

   * - corner
     - top registers (ns)
     - every partition sink (ns)
   * - slow
     - 2.737 to 3.055
     - 2.505 to 3.287
   * - fast
     - 1.184 to 1.354
     - 0.804 to 1.734

The partitions' sinks together should also span no more than 0.55 ns, so
that the margin holds. Note that run22's partition spreads 0.545 ns by
itself: with its pins 30 ps apart it needs the full 0.6 ns and an exactly
centred trunk, while a partition spread of about 0.45 ns keeps the margin.

The trunk centres the partitions' sinks on the top's registers. A pin's
target is the middle of the top's register arrivals less the middle of the
partition's own insertion, at the slow corner: with run22's flat figures
(1.370 to 1.915 ns from the pin at slow, 0.638 to 0.941 ns at fast) that is
2.896 - 1.642 = 1.254 ns at slow and 1.269 - 0.790 = 0.479 ns at fast in
run27's terms. Padding every pin up to the latest one instead would put
the partitions' sinks as late as 3.368 ns against top registers from
2.737 ns, 0.631 ns.

The partition's insertion is read from the min and max clock tree paths of
its ``core_clk`` pin in its views and scaled by the late derate of 1.05,
since flat timing derates what the views do not (run22's slow view gives
1.233 to 1.752 ns). The rest of the difference to flat timing, about 75 ps
at slow on run27's trunk, comes from the slew at the pin, which the pin
drivers below keep small. ``PARTITION_CORE_INSERTION`` gives measured
figures instead, and the top's configuration sets it from run35's clock
spread report on the partition's extracted final layout, with the late
derate and less the arrival at the pin's first cells: 1.296 to 1.817 ns at
slow and 0.583 to 0.876 ns at fast. The release run rebuilds that partition
from the same inputs; a partition built from changed inputs needs the figures
measured again (``make clock-spread``).
Views written from a placed partition time its registers with ideal clocks,
so their clock tree paths measure only the unbuffered clock net, and the
insertion then counts as zero.

The trunk is built and balanced as follows:

- each pin has a chain of ``sg13g2_buf_16`` from the mux, one every 500 um
  along the middle of the strip and down to the pin, and another just
  above the pin, so that every pin sees the same sharp edge,
- the register tree is delayed at its root by ``sg13g2_buf_4`` pads until
  the target is no earlier than the latest pin, and its last pad takes the
  size that leaves the target closest above it,
- each chain gets ``sg13g2_buf_4`` pads between its last repeater and its
  pin driver, 8 um apart along its own path, so that the root mux and the
  other chains never see them,
- the chain's last repeater and its pads are then sized, the repeater
  together with all pads first, then the newest pad alone, and then the
  newest pad is moved up the path, until every pin arrives within 15 ps of
  its target at slow and all pins lie within 30 ps of each other at fast.
  A chain that sizing cannot bring in gets one pad more or less. The pin
  drivers keep their size, since the partition's insertion depends on the
  slew at its pin.

The ``fs_clk`` and ``ring_clk`` test inputs (below) are tapped from the
register tree before the trunk is balanced, since they load the tree.

Every figure is read after legalization. run28 judged pads that stood
stacked beside the mux, and legalization then left the pins 0.41 ns apart.
The register tree is never delayed past the specification's insertion limit
of 5.1 ns.

``scan_clk`` passes the same root mux, so in shift the partitions take it
through the same trunk. The ``fs_clk`` and ``ring_clk`` root muxes take their
test input from the ``core_clk`` register tree, where the tree's arrival plus
the mux's own tree depth comes nearest the mean ``core_clk`` register
arrival. Taken straight from the ``scan_clk`` pin, their registers were
clocked 1.5 ns ahead of ours in shift (run13), over the port skew limit. The
flow SDC disables the muxes' test arcs, so that ``core_clk`` stays out of
those trees in the flow, and buffers left without a load on the old
``scan_clk`` net are removed. Any clock buffer that drives more than eight
loads afterwards gets a level of buffers of its own
(``flow/lib/clock_fanout.tcl``): ``ring_clk``'s registers sit close together,
and the builder's root buffer drove 32 leaf buffers in run13. Each pass-through stage hangs on a buffer of its
own under the ``fs_clk`` root before the tree is built (``clock.tcl``), so that no leaf serves both stages. The
``fs_clk`` tree's branch that serves only the west pass-through stage is padded until its earliest register is clocked at
least 30 ps after the latest east register at both corners, which keeps the
hold check between the stages positive. The figures are written to
``clock_trunk.rpt`` in the reports.

After the tree the flow SDC is read again with ``clock_tree_built`` set, so
that the port budgets follow the tree, and setup is repaired at both corners
with 0.8 ns in hand, since the routed top read 0.435 ns (run13) and 0.726 ns
(run17) worse at sign-off than the flow after global routing. Slew and
capacitance are repaired with 40% in hand, because the capacitance misses of
run13 and run17 sat on small drivers of long strip wires; run18 had none.

The setup repair can string dozens of rebuffer cells along one carry path and
still miss on it (41 cells and -0.597 ns on a status counter after the
placement repair in run34, 60 cells on the media time fraction counter after
the tree stage's repair in run49, -1.107 ns at sign-off). After the placement
repair and after the tree stage's repair, chains of more than four such cells
are therefore removed and their paths repaired again by sizing and swapping
alone (``flow/lib/rebuffer_chains.tcl``). The chain's cells are found by the
last part of their names, since the repair names them inside the hierarchy
(``u_media_time/rebuffer18713``).

Hold
~~~~

``hold.tcl`` runs in three sessions, since one session holds one mode. The
first two read the shift SDC and repair hold at the fast and then the slow
corner, one corner a session, which covers the paths between the ``core_clk``,
``fs_clk`` and ``ring_clk`` trees that ``scan_clk`` drives in shift and the
flow SDC drops as asynchronous. Those two keep 0.12 ns in hand
(``SHIFT_HOLD_SLACK_MARGIN``): with 0.05 ns their repair ended at +0.06 ns at
fast on placed wires, and sign-off read the ring node's ``request_data`` to
``access_wdata`` paths at -0.0004 to +0.0086 ns on the extracted layout
(run43, T4). The third repairs hold with the flow SDC, with 0.05 ns in hand,
and writes ``4_cts.odb``.
``hold_buffers.rpt`` classes every hold buffer by the worst flow-SDC path
through it. A path into or out of a partition counts as a port path, and a
buffer that only the shift SDC needed shows as unmatched.

Routing
~~~~~~~

Signals route on Metal2 to TopMetal1 and clock nets on Metal4 and Metal5
(``route.tcl``). Only Metal3 and Metal5 run along the strip, and the
partitions' abstracts block every routing layer over them, so the strip's
horizontal tracks bind. Global routing keeps nearly all of them (adjustments
of 0.05 on Metal3 and none on Metal5) and leaves half of Metal2 to pin access.
On a strip sized for its cells alone with the units placed freely, about
1,000 nets crossed some points of it against 1,262 tracks, and global routing
overflowed in 2,167 gcells (run10). With the units placed along the strip by
data flow (see the top-level floorplan notes) the 76 rows that the outline
allows route globally without overflow (run30), but detailed routing needs the
94 rows that the strip keeps (run27, run38). Global routing must end clean,
and the flow's repair on the global routes runs.

Global routing filled Metal3 and Metal5 in the strip's bottom rows, beside the
partition pins and the port registers, with 15 to 17 nets a gcell on 16 and 17
tracks, while Metal5 stood nearly empty in the strip's middle (run42's guides,
``scripts/guide_profile.py``). Over the strip's bottom 32 rows
(``STRIP_ROUTE_BAND_ROWS``) the two layers therefore keep 75% of their capacity
(``STRIP_ROUTE_BAND_ADJUSTMENT``), so that wires that only pass by run higher.
Metal2 keeps 30% of its tracks for wires and Metal4 all of its own, so that
the strip's vertical wires run on Metal4. Global routing otherwise lays them on
Metal2 with Metal4 under 10% used, and most of the violations that detailed
routing leaves after its sixth pass are then Metal2 shorts and spacing among
dense cells. The band alone moves the last violations to the register bank,
whose first "guides tiles" pass then runs on one worker for 1 h 47 min (run43,
T1). With both settings the detailed route ends without violations in
1 h 10 min with no single-worker pass longer than five minutes, against
1 h 46 min in run42 (run43, T4, on seven threads).

The abstract carries no antenna figures. Before global routing a
``sg13g2_antennanp`` is placed right outside every partition input pin and
beside every gate that a partition output drives (1,784 diodes), and the
route stage logs how far the legalizer moved them. Such a diode can be
legalized tens of um from its gate in the port registers' crowded rows and
joined to its net only on Metal5, which leaves the net's Metal4 unprotected
while it is etched (the strict antenna check's misses, ``signoff/pending``).
Fixed diodes beside the port registers that capture partition outputs, placed
by the floorplan, made the register bank above the port rows fail to detail-route
twice (run47's T1 and run53), and are kept as
``runs/patches/run53_antenna_spots.patch``. The flow's
own antenna repair then runs on the global routes, which end without overflow,
with a 70% ratio margin (about 1,000 diodes in run23, as many as 30% placed),
and its diodes are legalized before detailed routing. Since the router lays
long strip nets out otherwise than their guides, 150 to 180 nets still break
the rule after detailed routing (run17, run21).

The route stage runs no repair after detailed routing, because the detailed
route that follows a repair inside the stage's session stalls on one thread in
a "guides tiles" round (run12, run13, run17 and run21). The final stage runs
such rounds instead (``flow/sdi_gateway/antenna.tcl``) after its electrical
repair (below), each in a session of its own that reads the database the one
before wrote, up to three, until no net breaks the rule. Read that way, a
round inserted 370 diodes in run23's layout and ended clean in eight minutes,
leaving 16 of 173 nets. The round that leaves none, or the third, places the
filler and writes ``5_route.odb``. Each runs under a time limit of an hour,
so that a stall fails the build. The first round uses the stock margin and
the later ones 30%: on run24's layout a second round placed 25 diodes and left
one net of 16, and a third placed one diode and left none. Detailed routing
stops after 20 rounds.

Setup repair on extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair after global routing keeps 1.0 ns in hand, and the routed top still
reads worse at sign-off on a path or two where small gates drive long strip
wires. In run54 the repair stopped at +0.791 ns, and sign-off read
-0.058 ns on the ring node's read of the register bank, where a
``sg13g2_sdfrbpq_1`` (``u_ring_node.access_index[2]``) drives 134 fF at
0.85 ns of slew. On the detailed route, ``flow/sdi_gateway/setup_eco.tcl``
extracts the top as the views are extracted, at both corners, and sizes up
cells on every path under ``SETUP_ECO_MARGIN`` (0.1 ns) at the slow corner.
Only sizing is allowed, so each net keeps its extracted wire while the repair
judges it. The resized cells alone are legalized, with every other cell
locked, and only their nets are routed again. Like the electrical repair
below, it runs in two sessions (find and apply), and writes
``5_2_setup_eco.odb``, which the electrical repair reads. In run55, on
run54's detailed route, its extraction read -0.099 ns before the electrical
repair and the antenna rounds (sign-off read -0.058 ns after them), and one
flop sized up to ``sg13g2_sdfrbpq_2`` gave +0.150 ns, hold unchanged at
+0.082 ns, with six nets routed again in about seven minutes for both
sessions.

Electrical repair on extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repairs before detailed routing see estimated wires, and some long strip
nets come out much heavier. In run24 one pin was over the slow corner's slew
limit at sign-off: a ``sg13g2_buf_4`` drives ``media_time[25]`` to two port
registers up to 2.5 mm away, estimated on its global route at 0.51 pF and
0.99 ns of slew, and extracted at 0.63 pF and 3.0 kohm, over twice the
estimated resistance, for 2.515 ns against 2.507. On the detailed route,
``flow/lib/electrical.tcl`` extracts the routed top as the views are
extracted and splits every net with a pin over the slew or capacitance limit
less 15%: a ``sg13g2_buf_8`` halfway between the driver and the farthest such
pin takes every pin beyond that point, the antenna diodes among them. Only the
new buffers are legalized and only the split nets are routed again.
``repair_design`` does not serve here: read from a SPEF, it judges new wires
by wire load models and mended nothing on that net in a trial, and it counts
the antenna diodes against the fanout limit of 8, so that it buffered 54 nets
that carry them, whose new routes the detailed router then refused. Extraction
also rewrites the wires' encoding, after which the detailed router stops on
port nets' wires that it cannot read (DRT-1010). The stage therefore runs in
two sessions: the first extracts and writes the splits to
``5_5_electrical.tcl``, and the second makes them on the routed database,
routes, and writes ``5_5_electrical.odb`` for the antenna rounds, which repair
the nets that it routed again along with the rest. The stage comes ahead of
the antenna rounds, because a detailed route of its own after each of its
repairs sits on one worker in a "guides tiles" pass (33 minutes in run43, T4,
where the stage left one antenna net and the final stage took 1 h 32 min).
The partition runs the same stage on its detailed route, with its two
antenna repairs and the filler, and it writes ``5_route.odb`` itself
(``ELECTRICAL_FINISH``).

Finishing
~~~~~~~~~

Filler is ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only. The partition's GDS
(``build/sdi_channel/final/sdi_channel.gds``) is merged into the top's; while
it is missing, its cell stays empty.

Hand-off
--------

``make handoff`` collects the views for chip integration in ``build/handoff``
from the final databases of both levels, with a ``MANIFEST`` that gives each
file's SHA-256, size and contents and the commit that they were built from.

.. list-table::
   :header-rows: 1

   * - Level
     - Files
   * - partition
     - GDS, abstract, netlist, a timing model for each mode (func, shift) and
       corner (slow, typ, fast), SPEF for each corner
   * - top
     - GDS with the partitions merged, netlist, SPEF for each corner, SDC for
       func and shift

The partition's files are those of its views stage, which must have read the
final layout. The top's netlist and SPEF are extracted from its final database
in one session (``flow/lib/extract.tcl``), with sign-off's capacitance scaling
at each corner. The top's SDC is generated from the constraints with the
budgets' reference pins written out, so that it needs none of the sign-off
command's helpers. Nothing in ``build/handoff`` is committed.
