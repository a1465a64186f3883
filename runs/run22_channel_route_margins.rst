run22: partition with slew and capacitance margins at global routing
=====================================================================

run19 met setup but left 24 pins over the slow corner's slew limit (worst 2.832 ns against 2.507) and 3 over the
300 fF capacitance limit, all on the jitter buffer's bank registers beside the SRAMs. Their nets run from the
jitter buffer's fence to the SRAM column, about 600 um. The worst, ``bank_wdata[0][18]``, is driven by an
``sg13g2_a21oi_1`` at (803, 1038) into a bank input register at (218, 1144): sign-off's extraction gave it 218 fF
of wire, where the placement estimate with the fitted wire figures gives 135 fF, and the repair after global
routing, which held 10% in hand, had not seen it. The repair after global routing now holds 35% of slew and 30%
of capacitance in hand (``flow/sdi_channel/route.tcl``, 8a377f1). Placement keeps 10%, since 20% there had
crowded the north channel's mouth (run16).

The partition ran again from global routing on run19's database (eight threads, ``make DESIGN=sdi_channel
final``, then ``make DESIGN=sdi_channel VIEWS_FROM=final views``). The stages before it were taken over
unchanged (same stage hashes), so the scan chains and the crossing list's chain end are run19's.

* The repair after global routing found 222 slew and 197 capacitance violations at these margins, resized 69
  cells and inserted 294 buffers in 263 nets (85 buffers in run19). Global routing ended without overflow.
* Detailed routing took 55 minutes on a machine loaded with two other builds, and ended with 0 violations and 0
  antenna nets; wire length 4,253,591 um (4,247,882 in run19).

From the flow's ``timing_summary.txt``::

    grt          slow   setup WNS   0.731 TNS     0.000 (0 failing)  hold WNS   0.215 TNS     0.000 (0 failing)
    grt          fast   setup WNS   2.404 TNS     0.000 (0 failing)  hold WNS   0.030 TNS     0.000 (0 failing)

A first sign-off of the electrical and slack checks alone (``--only electrical,slack``) found no pin over either
limit, so the two pending rows of run19 were removed, and the full sign-off followed.

The full sign-off (``signoff run signoff/sdi_channel.toml -j 6 --record``, started with the pending rows of 8a377f1
less run19's two electrical rows) passed every check::

    PASS  electrical   19 of 19 items passed, 711 s
    PASS  slack        39 of 39 items passed, 716 s
    PASS  clocks       16 of 16 items passed, 1450 s
    PASS  lvs          10 of 10 items passed, 1217 s
    PASS  drc          3 of 3 items passed, 7091 s
    SIGNOFF PASS sdi_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The full list is in ``runs/reports/run22_channel_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - run19
     - run22
   * - setup WNS, sign-off (func, slow)
     - +0.687 ns
     - +0.741 ns
   * - hold WNS, sign-off
     - +0.045 ns
     - +0.046 ns
   * - pins over the slew limit (slow)
     - 24, worst 2.832 ns
     - 0
   * - pins over the capacitance limit (slow)
     - 3, worst 339.3 fF
     - 0
   * - power on the workload
     - 63.7 mW (run16)
     - 63.8 mW
   * - wire length
     - 4,247,882 um
     - 4,253,591 um

The scan flush (``make scan-sim`` on the final database) shifts 1,446 bits through each of the eight chains at
their traced lengths, as in run19. The routed picture (``runs/pictures/sdi_channel_routed.png``) is run22's.

The partition is the first level signed off: SIGNOFF PASS. The own checks that need both levels ran with the top
of run24 (see there).
