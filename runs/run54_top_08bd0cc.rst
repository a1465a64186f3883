run54: main's top flow (08bd0cc) on run53's partition
======================================================

run54 built the top with main's flow of 08bd0cc, that is run50's flow with south pins of minimum area
(0.2 x 0.73 um on Metal4) and the route stage's report of how far its diodes were legalized, and without
run53's antenna spots. It ran in a clean clone (/work/rel54) into which run53's partition build and
partition sign-off folders were copied: the partition's stage hashes matched, so ``make DESIGN=sdi_channel
final views`` had nothing to do. ``make DESIGN=sdi_gateway final`` ran from 01:18 to 02:58, beside CI and the
strict deck on run53's partition. The steps of ``make signoff`` that follow the top's build were then
started by hand at 02:58 with the commands of ``mk/signoff.mk`` (the top's sign-off with ``--record``, its
release run, its scan shift, the strict antenna deck and ``extra_drc``, and the own checks after the
sign-off). What had ended when the work landed is below; the rest had not.

Build
-----

- Global route without overflow; setup +0.791 ns and hold +0.097 ns at the flow's estimate (run50
  +0.584 ns). Of the 1,784 diodes that the route stage placed, 295 stood over 20 um from their pin or gate
  after legalization, the farthest 86.3 um; of the 709 at gates that a partition output drives, 112 stood
  over 20 um (76.1 um at most).
- Detailed route on seven threads clean after nine passes (23,033, 6,346, 5,873, 925, 367, 191, 76, 27,
  27, then 0). The electrical ECO and two antenna rounds (80 nets, then 1, then none) followed.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result (run54)
   * - scan-sim-gateway
     - PASS (02:58 to 03:07)
   * - extra_drc
     - not ended at the landing (the deck ran from 02:59; the partition cells were cut to 478 pin shapes)
   * - strict_antenna
     - PASS, ended at 03:39 after the landing's record was written (40 minutes on two threads): seven nets
       over the deck's 200, at 200.0 to 201.9, none over the 220 that may stand
       (runs/reports/run54_top_strict_antenna.txt)
   * - signoff-gateway, release-gateway, own checks across both levels, handoff
     - the top's sign-off had not ended at the landing (03:38). Of its checks, 26 had passed (lock, design, size,
       structure, equiv, crossings, grid, antenna, routing, placement, macros, lvs, power, rtl, bench, drc with
       the kit's main rules, coverage, ir, parasitics, electrical, corners, gatesim, constrained, clocks,
       exceptions, sdc) and ``slack`` had **failed**: setup -0.058 ns at func, slow, one endpoint, on the
       ring node's read of the register bank (``u_ring_node.access_index[2]`` to
       ``u_top_regs/access_rdata[13]``), the path that run50 met by +0.116 ns. The release run and the own
       checks had not ended

Picture: runs/pictures/run54_top_final.png, the final top, from the flow's final report.

Still open: the top's setup on the ring node's register read (-0.058 ns here), and the result of
``extra_drc`` on this top, which had not ended when the session stopped.
