run49: ``make signoff`` of 418bbed and 60c2a2f, the partition inside its outline
===================================================================================

run49 built both levels of the playout change of 989b7cf once more, with three flow changes for run48's
three partition misses (418bbed), in a clean clone under /work: ``make signoff`` from 15:52, the
partition built by 17:07. Its ``--release`` sign-off (17:07 to 18:02) passed the three items that run48
missed, and failed ``crossings`` (below), ``record`` (as every release run after a change that moves the
figures), and each of the four pending rows of those items ("nothing fails under the pending row").
60c2a2f changed the crossing entry and removed the four rows. ``make signoff`` was stopped at 18:54, with
the top in its detailed route, and started again in the same clone at 60c2a2f: its stage hashes found
the partition current (sign-off files are not among any stage's inputs) and rebuilt the top from its
detailed route. Only the second ``make signoff`` (18:54 to 21:17) gives the figures below.

What changed for run48's misses
-------------------------------

.. list-table::
   :header-rows: 1

   * - run48 miss
     - cause
     - change (418bbed)
     - run49
   * - die 3.05e6 um2 against the outline of 3.03e6
     - the floorplan sized the height from the synthesized area, which the playout change grew by
       1.15% (five rows)
     - the height stops at the last row inside the ``die_area_um2`` goal of the locked limits (649
       rows); the routed utilization may pass 53% by a little, which the utilization check judges
     - 1230 x 2460.78 um, 3,026,759 um2; routed utilization **53.3%** against 53%, a miss of the own check
       (1,175,582 um2 of cells, 1.8% more than run47's)
   * - ``NW.b1`` at 789.32, 1225.91 um
     - rows stop 2 um from an SRAM's sides, but the row under bank 0 ran on past its east corner, and a
       filler's NWell came within 1.8 um of the macro's across the corner
     - a placement blockage 2.4 um wide on each SRAM's east side, from one row below it to one row above;
       the scratch placement of 418bbed has no cell within 3 um east of a macro corner
     - DRC clean
   * - clock slew 189.81 ps against 150 ps at ``scan_lockup_7_1/GATE_N`` (typical)
     - ``clkbuf_7_0__f_core_clk_regs`` gave its four leaf buffers to a twin and kept two registers and the
       latch 330 to 390 um away, as a leaf net, which the move of far clock pins did not look at
     - far pins on a clock buffer's leaf net move too (``flow/lib/branch_pins.tcl``)
     - 11 pins moved, among them ``scan_lockup_7_1/GATE_N`` (475 um from its driver, this time on
       ``clknet_7_3__leaf_core_clk_regs``) and a register 648 um away; worst clock slew 88.8 ps at the
       typical corner

The RTL is 989b7cf's, unchanged; run48's record planned a cheaper form of the mend (the reference error
from the DPLL's saturated error), which this run did not try (see Utilization below).

Crossing entry
--------------

Scan chains are stitched by place. In this layout chain 7 ends on ``u_sdi_rx_front.capture_data[14]``,
where run46 to run48 ended it on ``capture_data[1]``, which the crossing list named. The entry now names
``capture_data[*]``, so the next layout's choice among the capture registers keeps it; ``signoff run
--only crossings`` on the first partition of run49 passed 8 of 8 with it before the restart.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result (run49, second ``make signoff``, 60c2a2f)
   * - signoff-channel
     - **SIGNOFF PASS**, 29 passed; figures recorded. Setup +0.666 ns (func, slow), hold +0.060 ns (func,
       fast), shift hold +0.063 ns; 61.8 mW; IR drop 0.14%; coverage 99.65% of lines and 99.2% of branches;
       mutants 90% (27 of 30) and 95% in control, survivors as in run47 (runs/reports/run49_channel_signoff)
   * - release-channel
     - SIGNOFF FAIL on ``record`` alone (29 passed): it compares with run47's figures, which the playout
       change moves (synthesized cells 40,058 against 39,142, power, wire length, excepted endpoints, the
       DPLL latency span 42.3 against 38.8 ticks)
   * - signoff-gateway
     - SIGNOFF FAIL, 28 passed; failed ``slack``: setup -1.107 ns at slow, ``u_media_time/fraction[0]`` to
       ``fraction[5]``, 5 of 13,640 endpoints; ``goals`` open on the die area row. ``levels`` (the partition's
       PASS), DRC and LVS pass. Hold +0.086 ns, 330.1 mW (runs/reports/run49_top_signoff)
   * - release-gateway
     - SIGNOFF FAIL on ``slack`` and ``goals``
   * - clock_skew
     - ``core_clk`` 0.543 ns at slow and 0.302 ns at fast across the levels (limit 0.6 ns); each partition
       0.489 ns (runs/reports/run49_clock_skew)
   * - hold_classes, handoff, scan-sim (both levels), xcheck, tx-reset-view
     - PASS; hold buffers 2.82% of the partition's cell area and 0.45% of the top's
   * - flat_timing
     - FAIL on the top's path above (func, slow); +0.310 ns on the worst path across a partition pin
   * - utilization
     - FAIL: the partition at 53.3% (runs/reports/run49_utilization)
   * - strict_antenna
     - FAIL, six top nets over 220 (two in run47 and run48; runs/reports/run49_strict_antenna)

Top setup
---------

The tree stage's setup repair (``repair_timing -setup -setup_margin 1.0``) inserted 90 buffers, 60 of them
one chain of rebuffer cells on the carry path of the top's media time fraction counter, and ended at
+0.642 ns by its own reading. After the legalization that follows it the stage's summary read -0.591 ns, and
-1.257 ns after global routing. The top's placement repair already removes chains of more than four
rebuffer cells and repairs their paths by sizing and swapping alone (run34: 41 cells, -0.597 ns). That
removal is now a procedure (``flow/lib/rebuffer_chains.tcl``) that the tree stage calls after its setup
repair as well; it is in the tree stage's inputs, so the next build redoes the top from its placement. The
old removal matched whole instance names and missed cells inside the hierarchy such as
``u_media_time/rebuffer18713``; 70ff53c matches the name's last part. A scratch build of the top's placement
and tree stage with 70ff53c, on run49's partition views, removed 73 cells in chains after the tree stage's
repair and read +0.96 ns of worst setup slack (flow estimate; -0.59 ns in run49's tree stage). No routed top
has it yet, and the row stands in ``signoff/pending``.

Utilization
-----------

With the height held at the outline, the partition's routed cells fill 53.3% of the core less the SRAMs and
their keep-outs. The floorplan sized for 53% would need 654 rows, over the outline. Both targets hold at
once only with about 7,700 um2 fewer routed cells; the playout change of 989b7cf costs about 10,700 um2 of
synthesized area, and the cheaper form of its reference error that run48's record names would give back
part of it. Not attempted in run49.

Pictures: runs/pictures/run49_channel_final.png and runs/pictures/run49_top_final.png, from the flow's
final reports.
