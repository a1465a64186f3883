run34: run30's strip with a clock buffer for each pass-through stage
====================================================================

run34 is run30's flow (only the deskew FIFOs fenced, the ``fs_pass`` stages in
an eight-row band along the north edge) with one change in the tree stage:
before the tree is built, each stage's 136 registers are moved from the
``fs_clk`` root net to a net of their own behind a ``sg13g2_buf_16``
(``flow/sdi_gateway/clock.tcl``). The tree builder then builds one tree for
each stage, and no leaf serves both. It ran from the floorplan on run22's
views with four threads, and its placement equals run30's (-0.098 ns after
the placement repair, ideal clocks).

From ``clock_trunk.rpt`` (slow corner, min / mean / max)::

    fs_clk west branch delayed by 1 pads
    fs_clk west  slow  136 registers: 1.699 / 1.705 / 1.711 ns
    fs_clk east  slow  136 registers: 1.378 / 1.381 / 1.387 ns

Global routing ended without overflow after ten extra rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          238533         88753           37.21%             0 /  0 /  0
    Metal3          596388        277591           46.55%             0 /  0 /  0
    Metal4          438710         61350           13.98%             0 /  0 /  0
    Metal5          621318        200636           32.29%             0 /  0 /  0
    TopMetal1        65888           817            1.24%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - run23 (94 rows)
     - run30
     - run34
   * - fs_clk west branch pads
     - 1
     - 120
     - 1
   * - hold buffers
     - 414 (0.97%)
     - 1,034 (2.28%)
     - 377 (0.84%)
   * - standard cells after hold repair
     - 694,561 um2
     - 741,954 um2
     - 731,100 um2 (50.5% of the strip)
   * - standard cells after global routing
     -
     -
     - 747,562 um2 (51.6%), with 2,259 diodes
   * - setup after hold repair, slow (flow)
     - +0.812 ns
     - -0.041 ns
     - +0.161 ns
   * - setup after global routing, slow (flow)
     - +0.921 ns
     - -0.575 ns (5 endpoints)
     - -0.597 ns (5 endpoints)
   * - hold after global routing, slow / fast
     - +0.311 / +0.068 ns
     - +0.164 / +0.058 ns
     - +0.301 / +0.065 ns
   * - nets across x = 1,750 / 2,150 / 3,000 um
     - 768 / 1,005 / 986
     - 800 / 745 / 912
     - 790 / 745 / 912
   * - global route wire length
     - 5,268,420 um
     - 5,374,648 um
     - 5,334,760 um

The five failing endpoints are bits 15 to 24 of the register bank's
``dropped_reset_b`` counter. Their carry runs from ``count[0]`` through 41
``rebuffer`` cells (about 4 ns) that the placement repair strung on it, and
every other ``core_clk`` path has 1.13 ns or more in hand on placement wires
with the built tree (the next is ``pkt_tx_ready`` into the arbiter's output
registers). The
deskew group start, with the FIFOs over their partitions, is no worse than
-0.05 ns after placement and does not bind after global routing. The arbiter
still sits over partitions 0 and 1 (x = 700 to 1,900 um, magenta in
``runs/pictures/run34_top_strip.png``), so 51 ``pkt_tx`` nets cross
x = 1,750 um on their way to the pins.

What it decided: this is the strip of the 76-row die. Two figures are still
missed with it. The cells fill 51.6% of the strip after global routing,
against 50%, before the antenna rounds, largely because global placement runs
without its timing-driven passes: the placement's own repair then adds about
30,000 um2 more than in run24. The counter's rebuffer chain holds setup at
-0.597 ns at global routing. Detailed routing, the final stage and sign-off
were not run.
