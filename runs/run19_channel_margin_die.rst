run19: partition with a setup margin of 0.8 ns and a die sized for its growth
=============================================================================

run16 left the partition with setup -0.705 ns, and its routes read 0.765 ns worse at sign-off than the flow's
estimate after global routing (+0.060 ns), on small gates driving long configuration wires. The margin of
0.3 ns was not enough to reach them. run16 also grew from the 45% that its die was sized for to 55.6% routed
(a growth of 1.24, against the 1.18 that the floorplan assumed), and left a lockup latch gate far out on a
branch net and the ``tx_wclk`` root at 16 loads. The build of 9d6e617 changes four things:

.. list-table::
   :header-rows: 1

   * - run16 miss
     - change
   * - setup -0.705 ns, 0.765 ns worse than the flow after global routing
     - setup repaired with 0.8 ns in hand after the tree and after global routing
   * - utilization 55.6% against 53%
     - die sized for a growth of 1.25, 1230 x 2460.78 um (was 1230 x 2358.72 um)
   * - ``scan_lockup_7_1/GATE_N`` at 304.3 ps of clock slew, 569 um from its driver
     - lockup latch gate pins on far branch nets join a leaf like register clock pins (211 um)
   * - ``clkbuf_0_tx_clk`` driving 16 loads
     - clock buffers over the fanout limit get a level of their own (none was needed in this tree)

Synthesis was taken over from run16 unchanged (same stage hash). With eight threads, floorplan to global route
took about 40 minutes and detailed routing 76 (0 violations; one antenna round, 5 diodes, 0 antenna nets).
From the flow's ``timing_summary.txt``::

    cts          slow   setup WNS   0.216 TNS     0.000 (0 failing)  hold WNS  -1.053 TNS  -141.581 (351 failing)
    hold         slow   setup WNS   0.216 TNS     0.000 (0 failing)  hold WNS   0.203 TNS     0.000 (0 failing)
    grt          slow   setup WNS   0.705 TNS     0.000 (0 failing)  hold WNS   0.210 TNS     0.000 (0 failing)
    grt          fast   setup WNS   2.404 TNS     0.000 (0 failing)  hold WNS   0.030 TNS     0.000 (0 failing)

Global routing ended without overflow after six extra rounds. The larger die gave the repair after global
routing room to reach +0.705 ns, and the routed partition meets setup at sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - run16
     - run19
   * - setup WNS at global route, flow estimate
     - +0.060 ns
     - +0.705 ns
   * - setup WNS, sign-off (func, slow)
     - -0.705 ns, 4 endpoints
     - +0.687 ns, hold +0.045 ns
   * - pins over the slew limit (slow)
     - 27, worst 2.776 ns
     - 24, worst 2.832 ns
   * - pins over the capacitance limit (slow)
     - 7, worst 341.1 fF
     - 3, worst 339.3 fF
   * - clock slew, clock buffer fanout
     - 1 lockup latch gate at 304.3 ps, ``clkbuf_0_tx_clk`` at 16
     - pass, pass
   * - hold buffers (flow report)
     - 1,918 (2.70%, own check)
     - 1,191 (1.69%)
   * - wire length
     - 4,222,840 um
     - 4,247,882 um
   * - die
     - 1230 x 2358.72 um
     - 1230 x 2460.78 um

The slew and capacitance misses stay on the jitter buffer's SRAM input and read data registers, whose nets run
between the SRAM column and the jitter buffer's fence. Their repair margin is still 10%, since 20% overflowed the
north channel's mouth in run16a.

The scan flush (``make scan-sim`` on the final database) shifts 1,446 bits through each of the eight chains at
their traced lengths (1,245 and 1,246 flops, one lockup latch in chains 0 and 7).

The sign-off ran in full (``signoff run signoff/sdi_channel.toml -j 8 --record``). A first run failed
``crossings``: the scan chains are stitched by place, and chain 7 now ends on the RX write side's reset
synchronizer output instead of a capture register, so the crossing list's entry for the register that drives
``scan_out`` named the old one. The entry was changed (09fb241) and the run started again::

    PASS  slack        39 of 39 items passed, 429 s
    PASS  clocks       16 of 16 items passed, 726 s
    PASS  crossings    8 of 8 items passed, 212 s
    PASS  lvs          10 of 10 items passed, 1342 s
    PASS  drc          3 of 3 items passed, 6577 s
    SIGNOFF OPEN sdi_channel (not signed off): 27 passed; open: electrical

Utilization (own check) is 52.8% against 53%. The picture (``runs/pictures/sdi_channel_routed.png``, written
by ``flow/lib/picture.tcl`` from the final database) shows that the placer left most of the added height at the
south edge nearly empty, below the SRAM column, so the logic elsewhere is as dense as before. The other own checks need a top on this partition and have not
run on it.
