run45: ``make signoff`` from a clean clone of adb7ccb (not finished)
====================================================================

A clone of adb7ccb under /work with an empty build folder started ``make signoff`` at 03:53. adb7ccb
builds the partition with its detailed route and its ECO's route on fourteen threads (``ROUTE_THREADS``)
and the top with the fixes that run44 checked. Before the top's build started (06:34), the clone was moved
to ff74552 by a fast-forward, which adds the bound of 500 um on the top's signal nets
(``place_wires.tcl``) and documents; between the two commits no file that the partition's build reads
changed, so the partition stands as adb7ccb built it and the top is ff74552's. The run shared the machine
with run44 (T1's build and sign-off, T2) and a CI run, so its times are not those of ``make signoff`` alone.

The run had not ended when the session landed; the record below is as far as it got. Its build folder
keeps each finished stage under content-hashed stamps, so ``make signoff`` in the same clone goes on from
there.

.. list-table::
   :header-rows: 1

   * - step
     - result (run45)
   * - build-channel (synthesis to GDS and views)
     - done in 2 h 41 min (03:53 to 06:34), beside T1, T2 and a CI run. Global route with its repair
       25 minutes, detailed route with the two antenna rounds inside the step 1 h 19 min on fourteen
       threads (24,157 violations after its first pass, none after its fifth), electrical ECO 30 minutes
       (2 nets split, 1 antenna net repaired), report, GDS and views 13 minutes
   * - scan-sim-channel, xcheck
     - PASS (06:34 to 06:40)
   * - release-channel (``signoff run --release``)
     - **SIGNOFF PASS**, 30 checks passed, at 08:14 (1 h 40 min). ``rtl`` passed 7 of 7 items inside the
       whole run, the first time inside ``make signoff``: it failed in the sign-offs of run15, run25, run26,
       run40 and run42 (the 'tool:' row in ``signoff/pending``).
       ``record`` passed 24 of 24: setup +0.831 ns at slow, hold +0.045 ns, 1.1509e+06 um2 of cells, 4.08 m of wire (run42's
       figures)
   * - signoff-channel
     - not ended at the landing (started 06:34 at nice 10): 24 checks had passed, ``rtl``, ``mutants``,
       ``gatesim`` and ``drc`` were still running, none had failed
   * - build-gateway (ff74552)
     - to global route in 1 h 4 min (06:34 to 07:38): setup +0.697 ns after the placement repair, 3,756
       buffers for the bound on net length, 226 hold buffers, global route without overflow, setup
       +0.708 ns at slow and hold +0.082 ns at fast (flow estimates), every figure T2's. Detailed route on
       seven threads from 07:38: 24,063, 6,684, 5,862, 439, 193 and 82 violations after its
       first six passes (T1: 19,617, 5,020, 4,542, 610, 132, 61), about 15 minutes a pass on the loaded
       machine; its seventh, a "guides tiles" pass, ran from 08:53 to 09:02 on one or two threads and left 75. The 82 lay at the
       north edge near x = 2,300 um (41, on the packet port nets ``pkt_tx_data`` and ``pkt_rxa_data`` and
       the east frame-store stage) and in the register bank near x = 2,850 um (28), where T1's were too;
       so the bound on net length has not emptied the register bank's spot
   * - the top's sign-off, scan flush, own checks, hand-off, release run
     - not started when the session landed, which stopped the run in the top's detailed route
