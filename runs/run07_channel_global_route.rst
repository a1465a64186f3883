run07: partition global route without overflow
==============================================

The first global routes of the partition overflowed over every SRAM and at the channel mouths. No vertical
layer crosses an SRAM (Metal1 to Metal4 are blocked and Metal5 runs horizontally) and each channel opens only to
the east, so a net whose pins lie west of the column's edge on both sides of an SRAM has to leave its own
bounding box, which the global router does not do. With the units placed freely, 579 such nets came from the
jitter buffer's own logic and the RX inputs. Fences that stayed on through legalization then failed the
legalizer next to the keep-outs, and the stock adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above) left
about 1,400 gcells of overflow where the channels open to the east strip.

The fixes went into one run:

- exclusive fences during global placement only: each channel holds its two SRAM wrappers, the south band the
  SDI ends, DPLL, counters and clock muxes, and the playout path with the jitter buffer's own logic stands in
  the east strip between the channel mouths; the fences are removed ahead of the first legalization,
- a buffer 20 um east of the column on each net that still passes it on the west (20 in this run),
- 0.45 on Metal2, 0.35 on Metal3, 0.1 on Metal4 and 0.05 on Metal5, with Metal3 left whole over each channel
  and 150 um beyond its mouth,
- a diode next to each of the 269 input pins ahead of global routing, since the top's abstract has no antenna
  figures.

The run below is ``make DESIGN=sdi_channel final views`` at commit 39010e2 with 8 threads (stages up to global
route in about 12 minutes). The first run of the same scripts on the RTL before the F5 fix gave the same
overflow and a slow-corner setup WNS of -0.480 ns at global route, all of it on ``test_mode`` into reset pins,
which the flow SDC leaves free and both sign-off modes hold constant.

.. list-table::
   :header-rows: 1

   * - figure (flow SDC, both corners loaded)
     - after the tree
     - after hold repair
     - global route
   * - setup WNS, slow
     - +0.009 ns
     - -0.003 ns
     - +0.028 ns
   * - hold WNS, slow / fast
     - -0.921 / -0.436 ns
     - +0.174 / +0.049 ns
     - +0.222 / +0.050 ns
   * - overflow
     -
     -
     - 0 on every layer

Global route used 59% of Metal2, 41% of Metal3, 32% of Metal4 and 8% of Metal5 (runs/reports/
run07_channel_congestion.txt). Hold buffers are 1,043 cells, 1.52% of the standard-cell area: macro 745 (all
planned), port 128, scan 162, crossing 8 (run07_channel_hold_classes.txt). These are the flow's estimates with
global-route parasitics; extraction and sign-off timing come with the routed database.
