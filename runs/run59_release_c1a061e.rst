run59: ``make signoff`` of c1a061e, the partition with the playout mend signs off
=================================================================================

run59 was one ``make signoff`` of c1a061e in a clean clone under /work, started at 22:38 on 2026-12-30,
with CI beside it for its first 37 minutes. It built the partition with the playout mend of 366c2fb and
the electrical stage of c1a061e, which takes the capacitance margin from each pin's own limit, and the top
with main's flow on that partition.

The electrical stage found no pin over its limit and six nets over the limit less the 15% margin, the same
nets as in run58, and split them:

.. code-block:: text

   electrical: ANTENNA_84/A on u_jitter_buffer/bank_rdata\[1\]\[10\]: electrical_split_118669 at (478.9, 1047.0) takes 2 pins
   electrical: 12 nets routed again
   electrical: 1 antenna nets before repair round 1

``bank_rdata[1][10]`` is the net of the pin that failed run57's sign-off at 300.1 fF. The partition's
sign-off then passed ``electrical`` (19 of 19) and every other check.

Partition
---------

.. list-table::
   :header-rows: 1

   * - step
     - result (run59)
   * - build-channel
     - 22:38 to 00:52 (beside CI for the first 37 minutes); one antenna repair round after the split
   * - scan-sim-channel, xcheck, tx-reset-view
     - PASS
   * - signoff-channel
     - **SIGNOFF PASS**, 29 passed, 00:52 to 03:36; figures recorded in ``runs/signoff.csv``
       (runs/reports/run59_channel_signoff.txt)
   * - rtl-channel-alone
     - PASS, 03:36 to 03:39
   * - release-channel
     - SIGNOFF FAIL on ``record`` alone (29 passed), 00:52 to 02:19: it compares with run53's figures, which
       this layout moves (setup +0.839 against +0.625 ns, 4,524 excepted endpoints against 4,480)

.. list-table::
   :header-rows: 1

   * - figure
     - run53 (2bbf5b5)
     - run59 (c1a061e)
   * - setup, func, slow
     - +0.625 ns
     - +0.839 ns
   * - hold, func and shift, fast
     - +0.054 ns
     - +0.052 ns
   * - power (workload, typical)
     - 61.54 mW
     - 62.03 mW
   * - IR drop, static
     - 0.17%
     - 0.13% (1.62 mV)
   * - timed and excepted endpoints
     - 45,614 and 4,480
     - 45,676 and 4,524
   * - cell area
     - 1,134,420 um2
     - 1,133,227 um2
   * - coverage, lines and branches
     - 99.65% and 99.2%
     - 99.66% and 99.21%
   * - mutants, all and control
     - 90% and 95%
     - 90% and 95%, the same four survivors

``record`` failed on setup slack (0.214 ns higher, against a tolerance of 0.174 ns) and on the excepted
endpoints (44 more, against a tolerance of 2%). The RTL of 366c2fb adds 8 flops, and timed endpoints rose
by 62. The next ``make signoff`` compares with run59's figures.
The final partition is in ``runs/pictures/run59_channel_final.png``.

Top
---

.. list-table::
   :header-rows: 1

   * - step
     - result (run59)
   * - build-gateway
     - from 00:52. After the tree hold -0.051 ns at fast before repair, +0.120 ns after; global route
       without overflow, setup +0.721 ns and hold +0.078 ns (flow estimates). Detailed route from 01:33:
       25,184 violations after the first pass, then 7,830, 6,722, 1,498, 1,042, 513, 287, 220, 161, 160,
       79, 20 and 20 after the twelfth. Stopped in the thirteenth pass (stubborn tiles) at 04:22 for the
       landing
   * - signoff-gateway, release-gateway, scan-sim-gateway, own checks, extra_drc, strict_antenna, handoff
     - not run: no top GDS

Every violation of the fifth pass's report (513) lay in the register bank above the port rows, at x 2,711
to 2,949 um and y 2,575 to 2,702 um: 395 shorts, 117 spacing and one cut short.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 160.
   [INFO DRT-0195] Start 10th optimization iteration.
   [INFO DRT-0199]   Number of violations = 79.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0195] Start 13th stubborn tiles iteration.

run53's top was stopped with 82 violations in the same bank after seven passes, and run57's was at 261
after six when the machine was replaced. run54's top, with the same top flow on run53's partition, routed
clean, as did run47's and run50's. The bank's detailed routing is therefore slow and marginal: a new
partition view moves the top's placement enough to need over twelve passes there, and whether run59's
would have ended clean is not known. Its cause is not found yet. A probe outside the repository on the
global-route database counted standard cells by their centres in boxes of 260 x 160 um (fill, taps and
decaps left out):

.. list-table::
   :header-rows: 1

   * - box (um)
     - cells
     - utilization
     - pins per um2
   * - x 2,700 to 2,960, y 2,560 to 2,720 (the violations)
     - 2,033
     - 68.2%
     - 0.27
   * - x 2,400 to 2,660, same rows
     - 1,906
     - 70.6%
     - 0.24
   * - x 3,000 to 3,260, same rows
     - 1,980
     - 75.9%
     - 0.25
   * - x 2,700 to 2,960, y 2,400 to 2,560
     - 956
     - 41.7%
     - 0.11

The bank's rows are far above the strip's average (44.3% in run50) on either side of the failing box, and the box itself is
not the densest by cell area, but it has the most pins per area. Cell density alone does not explain it. The next step is to read that bank's
placement density and pin access against run54's and to cure it in the floorplan or placement, not in the
router's settings.
