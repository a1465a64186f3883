run17: the top rebuilt on run16's partition, with test clocks levelled and margins in the repair
================================================================================================

The top ran from synthesis to GDS on run16's partition views, with four threads and the flow of 776f60d and
1ed9369. The flow changes since run13 each answer one of run13's misses:

.. list-table::
   :header-rows: 1

   * - run13 miss
     - change
   * - setup -0.404 ns, 0.435 ns worse than the flow after global routing
     - setup repaired with 0.4 ns in hand after the tree and after global routing
   * - 23 pins over the capacitance limit, on the small drivers of the worst path
     - slew and capacitance repaired with 20% in hand
   * - ``ring_clk`` root buffer driving 32 leaf buffers
     - clock buffers over fanout 8 get a level of buffers of their own (4 added)
   * - shift port skew 1.54 ns: ``fs_pass`` registers clocked 1.5 ns ahead of the trunk
     - the ``fs_clk`` and ``ring_clk`` muxes take ``scan_clk`` from the ``core_clk`` tree, at 1.692 and
       1.855 ns against targets of 1.719 and 1.859 ns (slow, flow estimate)
   * - 169 antenna nets after one detailed route
     - diodes only on the global routes, with a 30% ratio margin (731 diodes)

From the flow's ``timing_summary.txt``::

    cts          slow   setup WNS   0.293 TNS     0.000 (0 failing)  hold WNS  -0.043 TNS    -0.204 (9 failing)
    hold         slow   setup WNS   0.293 TNS     0.000 (0 failing)  hold WNS   0.313 TNS     0.000 (0 failing)
    grt          slow   setup WNS   0.470 TNS     0.000 (0 failing)  hold WNS   0.331 TNS     0.000 (0 failing)
    grt          fast   setup WNS   3.109 TNS     0.000 (0 failing)  hold WNS   0.079 TNS     0.000 (0 failing)

Global routing ended without overflow. The tree stage took 11 minutes, global routing 7 and the first detailed
route 46, which ended with no violation.

Antennas after detailed routing
-------------------------------

Diodes on the global routes did not keep the routed wires under the rule: 154 nets broke it after the first
detailed route, against 169 with the stock repair in run13, because the router lays many long strip nets out
otherwise than their guides. A first round of repair after detailed routing (294 diodes) routed clean in 20
minutes and left 34 nets. An experiment of the same flow on run15's partition views (run17a) showed what the
next round does: after 325 diodes its route was clean with 16 nets left, and after 41 more its route spent
over ten minutes at 13 violations in one "guides tiles" round, as run12 and run13 had. The main build was
stopped in its second round, and the flow now leaves out the repair after detailed routing
(``MAX_REPAIR_ANTENNAS_ITER_DRT`` empty, 1ed9369). The judged layout is the first detailed route of the same
global routes, taken to GDS, which is what the committed flow builds. Its 154 antenna nets are a listed miss.

Sign-off
--------

``signoff run signoff/sdi_gateway.toml -j 8 --record`` in full, on that layout and run16's partition.

.. list-table::
   :header-rows: 1

   * - figure
     - run13
     - run17
   * - setup WNS, sign-off (func, slow)
     - -0.404 ns, 34 endpoints, TNS -8.615 ns
     - -0.256 ns, 7 endpoints, TNS -0.784 ns
   * - hold, both modes, three corners
     - met
     - met
   * - pins over the capacitance limit (slow)
     - 23, worst 388.9 fF
     - 6, worst 325.5 fF
   * - pins over the slew limit (slow)
     - 1, 2.508 ns
     - 2, worst 2.779 ns
   * - clock buffers over fanout 8
     - 1 (``ring_clk`` root, 32)
     - 0
   * - shift port skew, ``scan_clk`` (slow)
     - 1.54 ns
     - within 1.2 ns (clocks passes)
   * - unlisted crossings
     - 146
     - 0
   * - antenna nets
     - 169
     - 154, worst ratio 1412.7
   * - gate-level ``registers`` run
     - fails at seeds 1 to 3
     - passes

The worst setup path now runs from the ring node's access index to the top register read data. Every check
that ran passed except antenna, electrical, slack and the SDI ports' shift windows in sdc, which are listed,
and LVS, which passed all top-level items but reported an error for the partition's inside: run16's sign-off
was stopped before it gave a verdict, so nothing showed the partition's GDS clean to the top's run. The
levels check fails for the same reason. The excerpt is in ``runs/reports/run17_top_signoff.txt``.
DRC was still running when this record was committed, so the run has no verdict and wrote no record line yet.

The scan flush on the routed top (``make scan-sim``) shifts 1,446 bits through each of the 38 chains at their
traced lengths, the partitions' chains included.

Own checks on run16 and run17 (``make own-checks``):

* flat timing: func setup -0.693 ns at slow (27 endpoints), hold met; shift setup -2.054 ns and hold
  -2.323 ns (slow) and -1.148 ns (fast), on the reset pins' bound across both levels and on the SDI inputs'
  shift delays,
* ``core_clk`` skew across the hierarchy 0.671 ns at slow (was 0.787 ns) and 0.438 ns at fast, with each
  partition's own registers over 0.566 ns; insertion 3.347 ns from the block pin,
* utilization: partition 55.6%, top strip 39.4%, channels 39.6 um.
