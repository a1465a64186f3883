run46: ``make signoff`` of the mended RTL (not finished)
=======================================================

run46 is the release run of the RTL of 2106f93, which mends seven faults seen at the partition's ports, in a
clean clone under /work with an empty build folder. It started three times, each time from a commit that
fixed what the start before had shown, and the machine had no other build beside it.

.. list-table::
   :header-rows: 1

   * - start
     - commit
     - what it showed
   * - 18:29
     - 2106f93 (RTL), moved to 6e26539 (bench) two minutes into the partition's sign-off
     - The partition's build took 1 h 1 min (18:29 to 19:30). Its figures up to detailed routing were those
       of the third start below, which built the same inputs but the SDC again. The top's global placement
       stopped in its first timing iteration (below). The sign-off was stopped, since its bench had changed
       under it.
   * - 19:52
     - 6d425c2 (the placement's retry)
     - The retry joined the placement stage's inputs of both levels, so the partition was built again. CI on
       the same commit found the two new synchronizer inputs unconstrained in the placed partition's SDC
       check, and the run was stopped.
   * - 20:08
     - a84690b (``rst_tx_n`` referred to a clock in the partition's SDCs)
     - see below

Top placement
-------------

The resizer that timing-driven global placement runs at its first timing iteration stopped at iteration
264::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 264, overflow: 0.630, keep resizer changes at: 1, HPWL: 3290938060
   [INFO RSZ-0038] Inserted 3851 buffers in 945 nets.
   [CRITICAL RSZ-2008] buffering pin u_link_deskew.gen_link\[0\].u_fifo/_2911_/Y: wire step options empty

The pin drives a write decode net of a deskew FIFO (``sg13g2_nor2_1``, 20 loads). With the resizer's changes
made virtual (``-keep_resize_below_overflow 0``) it stopped at the same pin. With that net kept from the
resizer (``set_dont_touch``) it stopped at the same cell of link 3, and with the four FIFOs' nets kept it
converged in 77 s. The stage now does this itself (``placement_kept.tcl``, 6d425c2): it places again after
each RSZ-2008 with the named driver's net kept, at most eight times, and gives the nets back before the scan
stitch. In run46 it took four attempts of about 25 s each. run45 had placed the same top on the partition of
adb7ccb without the stop.

Partition SDC
-------------

The mend of the tx reset crossing makes ``rst_tx_n`` the data input of two ``core_clk`` synchronizers, and
the func SDC gave that input no arrival::

   FAIL check_setup:
   Warning: There are 2 unconstrained endpoints.
     u_played_counter/u_view_reset_sync.sync_stage1$_DFF_PN0_/D
     u_playout_fifo/u_write_reset_sync.sync_stage1$_DFF_PN0_/D

``rst_tx_n`` is now referred to ``core_clk`` in func and to ``scan_clk`` in shift, as the top refers its
reset pins (a84690b), and the three partition SDCs are clean.

The third start
---------------

.. list-table::
   :header-rows: 1

   * - step
     - result (run46)
   * - build-channel
     - done in 1 h 5 min (20:08 to 21:14) with the machine to itself. Global route by 20:23 with no
       overflow, setup +0.698 ns at slow and hold +0.030 ns at fast (flow estimates after its repair).
       Detailed route on fourteen threads to 21:00, with 25,038, 7,418, 6,695, 168, 23 and 0 violations
       after its first six passes and the antenna rounds inside the step after that (one net). Electrical
       ECO to 21:10 (2 nets split, 1 antenna net repaired, none left). The views' own sessions read setup
       +0.71 ns at slow and hold +0.02 ns at fast on the extracted layout.
   * - scan-sim-channel, xcheck, tx-reset-view
     - PASS (21:14 to 21:15)
   * - build-gateway
     - from 21:14 (its global placement from 19:51 on the same views was reused). Global route by 21:25
       with no overflow, setup +0.683 ns at slow and hold +0.099 ns at fast (flow estimates). Detailed route
       on seven threads in 31 minutes (21:25 to 21:56): 23,375, 6,105, 5,993, 623, 300, 6 and 0 violations
       after its seven passes, none of them on a single thread. The electrical ECO split no net and found
       73 antenna nets, and the first antenna round left none (22:00). Report and GDS by 22:09, so the top's
       build took 55 minutes with the partition's sign-off and release run beside it, against run42's
       estimate of about four hours. 406,261 instances, 14,195,100 um2 of instance area with the four
       partitions
   * - signoff-channel
     - **SIGNOFF FAIL** at 22:38 (1 h 24 min), 27 checks passed, failed ``crossings`` and ``gatesim``,
       ``record`` not applicable (recorded). ``rtl`` passed 6 of 6 inside the whole run, at 4,570 s. Setup
       +0.714 ns (func, slow), hold +0.053 ns (func, fast), shift hold +0.072 ns at fast, IR drop 0.14%,
       59.9 mW, 1,154,653 um2 of cells on a die of 3,026,759 um2. Both failures are of configuration and bench,
       not of the layout:

       - ``crossings`` (6 of 8): chain 7 now ends on ``u_sdi_rx_front.capture_data[1]``, which the crossing
         list did not name. c3fcfbf names it, and ``signoff run --only crossings`` on the same layout then
         passes 8 of 8.
       - ``gatesim`` (0 of 24): every run at every start failed "ring_out_valid high in ring reset" at
         12.3 ns, the first ``ring_clk`` edge of the power-on pulse, where the ring reset synchronizer's
         output started at 0 and the pipeline is cleared only at that edge, in the time step of the check.
         11eca42 judges the check from the second edge of a reset, and ``--only design,bench,gatesim`` on
         the same netlists then passes 24 of 24.
   * - release-channel
     - **SIGNOFF FAIL** at 22:08, 27 passed, failed ``crossings`` and ``gatesim`` as above and ``record``
       (20 of 24: the figures moved from run42's, which the sign-off beside it recorded)
   * - rtl-channel-alone, the top's chain of the make
     - ``rtl-channel-alone`` passed after the sign-off (22:41). The make's own top sign-off, release run
       and strict antenna deck started at 22:38 and were stopped at once, since they could not end before the
       landing and would have slowed the sign-off started by hand. Of the own checks after them,
       ``flat_timing``, ``clock_skew`` and ``handoff`` then failed at once on the sign-off's missing netlist
       and parasitics, and ``utilization``, which reads the final databases, passed: partition 52.4%, top
       strip 44.2% (790,797 um2 over 5039.04 x 355.32 um), channels 39.6 um (runs/reports/run46_utilization).
       The top's scan flush went on
   * - scan-sim-gateway
     - PASS at 22:48 (the top's chains through the final partitions)
   * - the top's sign-off, by hand
     - the make waits for the partition's verdict, which had not come at 22:10, so a sign-off of the top
       was started by hand at 22:11 (``signoff run signoff/sdi_gateway.toml -j 5 --out
       build/signoff_now/sdi_gateway``), on the bench and crossing list of d67888c. It had not ended at the
       landing. By 23:05 lock, design, size, structure, placement, antenna, grid, crossings, equiv,
       electrical, parasitics, slack, corners, rtl and macros had passed and none had failed. Its timing reports read
       setup +0.422 ns (func, slow) and hold +0.055 ns (func and shift, fast); shift setup +15.91 ns. Its
       gate-level runs will meet the ring reset check that 11eca42 answers

The make's summary (22:48, 2 h 39 min)::

   signoff-channel   FAIL  SIGNOFF FAIL sdi_channel (not signed off): 27 passed; failed: gatesim, crossings
   rtl-channel-alone PASS
   signoff-gateway   FAIL  no verdict line, exit 143
   scan-sim-channel  PASS
   scan-sim-gateway  PASS
   xcheck            PASS
   tx-reset-view     PASS
   utilization       FAIL  passes, so its row must leave signoff/pending
   release-channel   FAIL  release bars, recorded only
   signoff: 7 passed, 0 open, 8 failed
   NOT SIGNED OFF

``flat_timing``, ``hold_classes``, ``clock_skew``, ``strict_antenna`` and ``handoff`` failed for want of
the stopped top sign-off, and ``utilization`` because its row was still listed (9de3ca1 takes it out).

.. image:: pictures/run46_top_final.png
   :width: 480
   :alt: run46's final top

The picture is run46's final top (``flow/lib/picture.tcl``, scaled to 60% and 16 colours): the four
partitions along the south edge and the top logic in the north strip.

.. image:: pictures/run46_channel_final.png
   :width: 360
   :alt: run46's final partition

The picture is run46's final partition (``flow/lib/picture.tcl`` on ``final/sdi_channel.odb``, scaled to 60%
and 16 colours), the staging SRAM and the four jitter buffer banks in the west column.

Not run or not finished: the top's whole sign-off, its release run, the flat timing, hold classes and
skew checks across the hierarchy, the strict antenna deck and the hand-off. No layout of the mended RTL is
signed off. The next release run needs none of this session's fixes to be found again: the crossing list,
the bench's ring check and the utilization row are on main, and the partition's figures are recorded.
