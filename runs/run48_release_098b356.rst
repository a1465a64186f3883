run48: ``make signoff`` of 098b356, the playout change
======================================================

run48 built the partition of 989b7cf (the playout change) with the clock repair of 7fb0fea in a clean clone
under /work: synthesis to placement at 07:32 to 07:38, the tree stage again at 08:11 after its two stops
below, and the rest to the views by 09:26 (``make DESIGN=sdi_channel final views``). ``make signoff`` of
098b356 (bench and documents on top of those commits, flow inputs unchanged) then found the partition
current by its stage hashes and ran from 09:30 to 13:39, with the top built beside the partition's
sign-off and a CI run. Neither level is signed off.

Tree stage stops
----------------

``clock_hang: no tree net for clkbuf_2_1_0_core_clk_twin15974/A``: the leaf ``clkbuf_leaf_16_core_clk`` of the
clock-gate tree stood 658 um from its parent in an SRAM channel, and every net of its tree within 800 um
is reached only across a macro. Such leaves now stay on their parent. The next stop was ``[ERROR EST-0104]
inconsistent parasitics state`` in the fanout split's ``insert_buffer`` after a branch buffer without loads
had been removed; an estimate now comes between them (7fb0fea).

.. list-table::
   :header-rows: 1

   * - step
     - result (run48)
   * - signoff-channel, release-channel
     - SIGNOFF FAIL, 26 passed; failed ``drc`` (one ``NW.b1`` at 789.32, 1225.91 um, beside bank 0),
       ``clocks`` (slew 189.81 ps against 150 ps at ``scan_lockup_7_1/GATE_N``, typical corner, both
       modes) and ``goals`` (die 3.05e6 um2 against 3.03e6); the release run also ``record``. Setup
       +0.718 ns, hold +0.043 ns, 61.8 mW, 40,058 cells after synthesis against 39,142
       (runs/reports/run48_channel_signoff)
   * - signoff-gateway, release-gateway
     - SIGNOFF FAIL, 26 passed; ``levels`` fails on the partition's FAIL, ``drc`` ended in an error
       (KLayout killed, exit -9, on the shared machine) and ``lvs`` on the partition's FAIL, ``goals`` open on the die area
       (runs/reports/run48_top_signoff)
   * - clock_skew
     - ``core_clk`` 0.532 ns at slow and 0.288 ns at fast across the levels (limit 0.6 ns); each partition
       0.471 ns (runs/reports/run48_clock_skew)
   * - flat_timing, hold_classes, utilization, handoff, scan-sim, xcheck, tx-reset-view
     - PASS
   * - strict_antenna
     - FAIL, two nets over 220 as in run47

Cause of the die area
---------------------

The floorplan sizes the partition's height from the synthesized cell area (943,706 um2 against
932,968 um2 in run47, +1.15%). The playout change costs about 10,700 um2 (64 flops, a three-input adder,
two subtractors), which put five rows on the die. At run47's 649 rows the routed cells (1,168,700 um2)
would fill 53.04% against 53%. The next attempt takes the reference error from the DPLL's saturated
20-bit error and compares it with the due check's difference directly, without the second due time, and
caps the height at the outline.
