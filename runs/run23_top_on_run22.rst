run23: top on run22's partition, 1.0 ns setup margin, no antenna round after detailed routing
==============================================================================================

The top ran from its floorplan on run22's views (the flow of 0c2bfe6, four threads). Against run21 it repairs
setup with 1.0 ns in hand, repairs antennas on the global routes with a 70% ratio margin, and runs no antenna
repair after detailed routing, whose detailed route had stalled in run21. Synthesis was taken over unchanged.

From the flow's ``timing_summary.txt``::

    cts          slow   setup WNS   0.812 TNS     0.000 (0 failing)  hold WNS  -0.104 TNS    -0.601 (11 failing)
    cts          fast   setup WNS   3.224 TNS     0.000 (0 failing)  hold WNS  -0.072 TNS    -0.971 (27 failing)
    hold         slow   setup WNS   0.812 TNS     0.000 (0 failing)  hold WNS   0.312 TNS     0.000 (0 failing)
    hold         fast   setup WNS   3.224 TNS     0.000 (0 failing)  hold WNS   0.062 TNS     0.000 (0 failing)
    grt          slow   setup WNS   0.921 TNS     0.000 (0 failing)  hold WNS   0.311 TNS     0.000 (0 failing)
    grt          fast   setup WNS   3.267 TNS     0.000 (0 failing)  hold WNS   0.068 TNS     0.000 (0 failing)

* The hold stage inserted 414 hold buffers (0.97% of the standard-cell area, all port class: two on each SDI
  output, as in run18 and run21), this time without a loss of setup.
* Global routing ended without overflow. Antenna repair on the global routes found 425 nets and inserted 1,000
  diodes in two rounds (989 with the 30% margin in run21), so the larger margin changed little.
* Detailed routing took 46 minutes and ended with 0 violations and 173 antenna nets; wire length 4,583,611 um.

A sign-off of the slack, electrical, antenna, clocks and sdc checks alone (``signoff run
signoff/sdi_gateway.toml --only slack,electrical,antenna,clocks,sdc``) read:

.. list-table::
   :header-rows: 1

   * - figure
     - run18
     - run23
   * - setup WNS, func, slow
     - -0.296 ns, 2 endpoints
     - +0.917 ns (hold +0.014 ns)
   * - pins over the slew limit
     - 2, worst 2.710 ns
     - 1, ``u_port3/media_time[25]`` D at 2.517 ns
   * - antenna nets
     - 26 (after a round after detailed routing)
     - 173, median worst ratio 326, worst 1832.1
   * - clocks, sdc
     - pass
     - pass

The sign-off setup figure equals the flow's after global routing (+0.921 ns), where run13, run17 and run18 read
0.4 to 0.8 ns worse: the register read path from the ring node, run18's worst, no longer binds.

What it decided: the 173 antenna nets went to an antenna round run from the saved database, as an experiment on
this layout first (370 diodes, clean detailed route in eight minutes, 16 nets left), and then as the first step
of the final stage (run24). This top was not signed off in full.
