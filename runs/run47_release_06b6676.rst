run47: ``make signoff`` of 06b6676, the mended RTL
==================================================

run47 is the release run of 06b6676 in a clean clone under /work with an empty build folder, started at 23:25
with the machine to itself. It built both levels from RTL to GDS, signed off each, ran both ``--release``
runs and every own check of the make. Its final DEFs equal run46's at both levels byte for byte (same
synthesis, placement and routes at the same thread counts), so run46's pictures show this layout.

.. list-table::
   :header-rows: 1

   * - step
     - result (run47)
   * - build-channel
     - 1 h 14 min (23:25 to 00:39). Global route by 23:40, detailed route to 00:18 with 25,038, 7,418,
       6,695, 168, 23 and 0 violations after its six passes, as in run46
   * - scan-sim-channel, xcheck, tx-reset-view
     - PASS (00:39 to 00:41)
   * - release-channel
     - **SIGNOFF PASS**, 30 passed, ``record`` 24 of 24 against run46's figures (00:39 to 01:27)
   * - build-gateway
     - 1 h 12 min (00:39 to 01:52), beside the partition's sign-off and release run. Placement took four
       RSZ-2008 retries as in run46; detailed route 00:59 to 01:35 with 23,375, 6,105, 5,993, 623, 300, 6
       and 0 violations after its seven passes
   * - signoff-channel
     - **SIGNOFF PASS** at 02:18 (1 h 39 min), 30 passed, ``rtl`` 6 of 6 at 4,978 s, ``crossings`` 8 of 8,
       ``gatesim`` 24 of 24, ``record`` 24 of 24. Setup +0.714 ns (func, slow), hold +0.053 ns (func, fast),
       shift hold +0.072 ns (fast), IR drop 0.14%, 59.9 mW, lines 99.65% and branches 99.19%, mutants 90% of
       the draw and 95% in control (runs/reports/run47_channel_signoff)
   * - rtl-channel-alone
     - PASS (02:18 to 02:20)
   * - signoff-gateway
     - **SIGNOFF OPEN** at 03:13 (55 minutes), 29 passed, open only on ``goals`` (die area, the row of
       ``signoff/pending``), ``record`` written (22 figures). Setup +0.422 ns (func, slow), hold +0.055 ns
       (func and shift, fast), shift setup +15.91 ns, IR drop 0.24%, 322.3 mW with the four partitions,
       lines 99.77% and branches 99.48%, mutants 90% and 85% (runs/reports/run47_top_signoff)
   * - release-gateway
     - SIGNOFF FAIL at 03:12, 29 passed, failed ``goals`` (die area) and ``record`` (16 of 24: it compared
       against run27's figures, which the sign-off beside it replaced; runs/reports/run47_release_runs)
   * - scan-sim-gateway
     - PASS (02:18 to 02:28)
   * - utilization, handoff, hold_classes
     - PASS. Partition 52.4%, strip 44.2%, channels 39.6 um (runs/reports/run47_utilization). Hold
       buffers 2.64% of the partition's cell area (1,867 cells: macro 745, scan 872, port 236, crossing 13,
       local 1) and 0.56% of the top's (271 cells), SRAM input padding at least +5.239 ns of setup slack
       (runs/reports/run47_hold_classes)
   * - clock_skew
     - FAIL: ``core_clk`` 1.429 ns at slow and 0.685 ns at fast across the levels against 0.6 ns; other
       clocks within 0.243 ns; insertion 3.503 ns from the block pin and at most 1.953 ns inside a partition
       (runs/reports/run47_clock_skew). See below
   * - strict_antenna
     - FAIL: two nets over the ratio of 220 that may stand, at 661.1 and 535.5 on Metal4, and three at
       200.2 to 200.6 on Metal3 that stand (runs/reports/run47_strict_antenna). See below
   * - flat_timing
     - see below

``core_clk`` skew
-----------------

Each partition spreads 1.403 ns at slow. Timed alone on its extracted parasitics
(runs/reports/run47_partition_sinks, from ``run47_partition_sinks.tcl``), its registers take the clock 1.577
to 2.186 ns after the partition pin and four of its SRAMs 1.489 to 1.802 ns, but the A_CLK of
``u_jitter_buffer/u_bank1`` 0.783 ns. The clock repair had hung that pin on the root net of the register
tree (``clknet_0_core_clk_regs``, 0.892 ns in the flow's estimate; runs/reports/run47_channel_clock_hang):
``clock_hang`` with the rule "before" takes the latest net that arrives ahead of the SRAM's input registers
among the nets within the smallest reach that holds any, and near bank1 that was the root net alone. The
SRAM's input registers are later, so the pin meets its own rule, and the hold buffers on its inputs stay in
the macro class. Even without that pin the partition's own tree spreads 0.697 ns (1.489 to 2.186 ns), over
the 0.6 ns target, where run35's spread 0.521 ns. The row stays in ``signoff/pending`` with these figures.

Strict antenna deck
-------------------

Both nets over 220 run from a partition output to the D pin of a port register: ``channel1_freq_word[13]``
into ``u_port1/top_freq_word[13]`` and ``channel2_freq_word[14]`` into ``u_port2/top_freq_word[14]``. Each has
the diode that the route stage gives every gate that a partition output drives, but the detailed placement
had put it 62.5 um and 35.8 um away, and the router joined it only through Metal5, so the Metal4 from the
partition pin to the register stands unprotected while Metal4 is etched. In the final top, 142 of the 708
diodes on partition output nets stand 20 um or more from their gate (52 at 50 um or more), all in the port
registers' rows. The kit's deck and signoff's ``antenna`` check pass these nets.

Trials after the run
--------------------

Two trials on run47's inputs, each in a scratch clone with a copy of run47's build, judged the mends of the
two misses before any of them goes into a release run.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - T1, top
     - antenna spots (``runs/patches/run47_t1_antenna_spots.patch``): the floorplan puts a fixed
       ``sg13g2_antennanp`` in the column gap right beside each port register that captures a partition
       output (596 spots), and the route stage connects the diode of that net there instead of placing one
       at the register and legalizing it
     - from the floorplan at 03:06: all 596 spots taken, the other 1,188 diodes placed as before (1,784 in
       all). Global route setup +0.702 ns and hold +0.082 ns (run47: +0.683 and +0.099), the same few
       congested gcells. Detailed route on seven threads beside CI: 24,049, 6,228, 5,697, 903, 349 and 100
       violations after six passes, where run47 had 6; the last 100 (64 shorts, 36 spacing, Metal2) lay in
       the register bank at x 2,772 to 2,920 um, y 2,607 to 2,714 um, above the port rows, and the seventh
       pass ran on one thread. Stopped at 04:33 for the landing, six minutes into that pass. The spots move
       the global placement, and the register bank's routing is what failed to close, as in run43's T1; the
       strict deck did not run on it. Not landed
   * - T2, partition
     - the SRAM clock hang searches further out until a net arrives within 0.25 ns of the bound (affdf04)
     - built to the hold stage from 06b6676's inputs: bank 1's A_CLK on a leaf net at 1.668 ns (flow estimate;
       0.924 ns in run47), the other four SRAMs on their run47 nets; setup +0.242 ns at slow after the hold
       stage as in run47, 1,555 hold buffers against 1,615. Landed; no routed layout has it
