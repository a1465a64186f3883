run50: ``make signoff`` of 72c1723, shared tie cells and the top's chain removal
==================================================================================

run50 built both levels of the playout change of 989b7cf from a clean clone under /work, with two flow
changes for run49's two misses: the top's rebuffer chain removal after the tree stage's setup repair
(70ff53c) and tie cells shared by near pins in the partition (72c1723). ``make signoff`` ran from 00:25 to
03:34 with the machine to itself: the partition built by 01:17, its sign-off 01:17 to 02:32 beside the top's
build (01:17 to 02:27), the top's sign-off 02:33 to 03:20, then the checks across the levels.

What changed for run49's misses
-------------------------------

.. list-table::
   :header-rows: 1

   * - run49 miss
     - cause
     - change
     - run50
   * - top setup -1.107 ns at slow, ``u_media_time/fraction[0]`` to ``fraction[5]``
     - the tree stage's setup repair strung 60 rebuffer cells along the fraction counter's carry path, and
       the placement's chain removal matched whole instance names, so it missed cells inside the hierarchy
     - 70ff53c: the removal matches the last part of a name and also follows the tree stage's repair
     - 68 cells in chains removed after the tree stage's repair; flow estimate +0.853 ns after the tree and
       +0.584 ns after global routing; sign-off setup **+0.116 ns** (func, slow), on the ring node's read of
       the register bank (``u_ring_node.access_index[0]`` to ``u_top_regs/access_rdata[13]``)
   * - partition routed utilization 53.3% against 53% at the outline's 649 rows
     - ``repair_tie_fanout`` gives every tied pin a tie cell of its own: 8,993 cells and 65,268 um2 in
       run49's routed partition, 7,944 of them on RESET_B of registers without a reset
     - 72c1723: ahead of detailed placement, up to eight tied pins within four rows and 40 um share one tie
       cell (``flow/lib/tie_merge.tcl``), the kit's fanout limit
     - 5,998 tie cells removed; 1,131,068 um2 of routed cells, **51.3%**; global route wire 5,382,943 um
       against 5,360,162 um in run49 (+0.4%), no overflow

The partition's floorplan still sizes its height from the synthesized cells with one tie a pin, so the
649 rows inside the outline bind as before (654 asked for). The merge does not touch timing, since a tie
net is constant; the partition's setup moved from +0.666 to +0.843 ns and its hold from +0.060 to
+0.035 ns, both on paths that hold no tie cell, as the placement around them moved.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result (run50, ``make signoff`` of 72c1723)
   * - signoff-channel
     - **SIGNOFF PASS**, 29 passed; figures recorded. Setup +0.843 ns (func, slow), hold +0.035 ns (func and
       shift, fast); 61.41 mW; IR drop 0.17%; clock slew at most 89.2 ps; coverage 99.65% of lines and 99.2%
       of branches; mutants 90% (27 of 30) and 95% in control, survivors as in run49
       (runs/reports/run50_channel_signoff)
   * - release-channel
     - SIGNOFF FAIL on ``record`` alone (29 passed): it ran beside the sign-off and compared with run49's
       figures, which the tie merging moves (cell area, setup, excepted endpoints 4,498 against 4,496)
   * - signoff-gateway
     - **SIGNOFF OPEN**, 29 passed, open only on ``goals`` (the die area row of ``signoff/pending``);
       figures recorded. Setup +0.116 ns (func, slow), hold +0.065 ns (shift, fast) and +0.069 ns (func,
       fast); 328.8 mW; IR drop 0.25%; clock slew at most 100.0 ps; mutants 90% and 85% in control
       (runs/reports/run50_top_signoff)
   * - release-gateway
     - SIGNOFF FAIL on ``goals`` alone (30 passed), since a release allows no open item
   * - clock_skew
     - ``core_clk`` 0.557 ns at slow and 0.319 ns at fast across the levels (limit 0.6 ns); each partition
       0.520 ns; insertion 3.389 ns from the block pin and 1.808 to 1.810 ns in a partition; other clocks at
       most 0.339 ns (``fs_clk``, slow) (runs/reports/run50_clock_skew)
   * - flat_timing
     - PASS; func setup +0.116 ns at slow (+0.118 ns across a partition pin), hold +0.039 ns at fast
       (runs/reports/run50_flat_timing)
   * - hold_classes
     - PASS; hold buffers 2.93% of the partition's cell area and 0.57% of the top's
       (runs/reports/run50_hold_classes)
   * - utilization
     - PASS; partition 51.3%, top strip 44.3%, channels 39.6 um (runs/reports/run50_utilization)
   * - scan-sim (both levels), xcheck, tx-reset-view, rtl-channel-alone, handoff
     - PASS
   * - strict_antenna
     - FAIL, four top nets over the 220 that may stand (Metal4, 284.2 to 1270.5), and two partition nets at
       200.8 and 200.1 that may stand (runs/reports/run50_strict_antenna). Now a row of ``signoff/pending``

Still open
----------

- The top's die area (``signoff/pending``), as in run47 and run49.
- The strict antenna deck's top nets, from the route stage's diodes for the gates that a partition output
  drives, legalized far from their gates (run47's record).
- The top's setup margin is thin: +0.116 ns at sign-off against +0.584 ns in the flow's estimate after
  global routing, on the register read path from the ring node.

Pictures: runs/pictures/run50_channel_final.png and runs/pictures/run50_top_final.png, from the flow's
final reports.
