run53: ``make signoff`` of 2bbf5b5, diodes at the SRAM inputs and antenna spots at the top
==========================================================================================

run53 was one ``make signoff`` of 2bbf5b5 in a clean clone under /work, started at 22:11. It built the
partition with a diode beside each SRAM input that a cell drives (707e929), and the top with south pins of
minimum area and a fixed diode beside each port register that captures a partition output (d653210), the
mends for the faults of run50's top GDS: Metal4 pins of 0.2 x 0.4 um at the south edge that broke the kit's
extra rule M4.d (0.144 um2), and four nets over the strict antenna count (284 to 1273 on Metal4 against 200).
The run also had the own check ``extra_drc`` (9cf0c4e) and recorded both levels' figures (2bbf5b5).

The partition signed off. The top's detailed route did not converge, and the run was stopped at 01:19 with no
top GDS, so neither mend of the top was judged, nor were the checks that read both levels.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result (run53)
   * - build-channel
     - 22:11 to 23:24; 269 port diodes and 385 SRAM input diodes (five SRAMs of 77 driven inputs each) placed
       and legalized ahead of global routing
   * - signoff-channel
     - **SIGNOFF PASS**, 29 passed, 23:24 to 00:49; figures recorded. Setup +0.625 ns (func, slow), hold
       +0.054 ns (fast, both modes); 61.54 mW; IR drop 0.17% on VSS; clock slew at most 92.1 ps; coverage
       99.65% of lines and 99.2% of branches; mutants 90% (27 of 30) and 95% in control, the same four
       survivors as run50; the kit's main and extra DRC rules pass (runs/reports/run53_channel_signoff)
   * - release-channel
     - SIGNOFF FAIL on ``record`` alone (29 passed): it compares with run50's figures, which the SRAM diodes
       move (setup +0.625 against +0.843 ns, hold +0.054 against +0.035 ns)
   * - rtl-channel-alone, scan-sim-channel, xcheck, tx-reset-view
     - PASS
   * - build-gateway
     - from 23:24. Floorplan: 596 antenna spots. Global route without overflow, setup +0.539 ns and hold
       +0.088 ns (flow estimates; run50 +0.584 ns). Of the 1,188 diodes that the route stage placed, 159
       stood over 20 um from their pin or gate after legalization, the farthest 54.7 um; of the 112 at gates
       that a partition output drives, other than the spots' registers, two stood over 20 um (36.9 um at
       most). Detailed route on seven threads from 23:53: 23,876, 6,125, 5,538, 974, 241, 148 and 82
       violations after seven passes, the seventh (guides tiles) on one worker for most of its 37 minutes and
       no better. Every violation lay in the register bank at x 2,750 to 2,900 um and y 2,600 to 2,700 um,
       above the port rows: Metal2 to Metal5 shorts and spacing among ``u_top_regs`` nets
       (runs/reports/run53_top_route). Stopped in the eighth pass
   * - signoff-gateway, release-gateway, scan-sim-gateway, own checks, extra_drc, strict_antenna, handoff
     - not run: no top GDS

Run47's T1, with the same spots, had stopped at 100 violations in the same register bank after six passes.
Run47 and run50, without the spots, routed clean. The spots are fixed from the floorplan on, so the global
placement differs, and twice the register bank above the port rows then did not route. 08bd0cc takes them out
of the top's flow again; ``runs/patches/run53_antenna_spots.patch`` holds them.

Beside the run
--------------

- The strict antenna deck (``scripts/strict_antenna.sh``) on run53's partition GDS alone, by hand in 15
  minutes: PASS, four nets over 200 that may stand (200.4 to 200.9), none over 220
  (runs/reports/run53_channel_strict_antenna). run50's partition, inside its top, had two at 200.8 and 200.1.
- CI (``.ci/run`` in a clean clone, empty HOME, nice 19) on fa406c7: 8 of 8 steps passed in 27 min 25 s, beside
  the partition's build.

Still open
----------

- The strict antenna count at the top (``signoff/pending``): the spots made the register bank unroutable, and
  the diodes placed at the gates can stand far from them.
- The south pins of minimum area and ``extra_drc`` have not yet run on a built top.

Picture: runs/pictures/run53_channel_final.png, the final partition, from the flow's final report.
