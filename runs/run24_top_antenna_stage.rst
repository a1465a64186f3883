run24: top with the antenna round as the first step of the final stage
=======================================================================

run23's routed top had 173 antenna nets. On its saved database, one round of ``repair_antennas`` and
``detailed_route`` in a session of its own inserted 370 diodes and ended clean, leaving 16 nets, where the same
round run inside the route stage's session had stalled in run21 (and again in run25). That round is now the first
step of the top's final stage (``flow/sdi_gateway/antenna.tcl``, under a one-hour time limit, 02c0908): it reads
``5_2_route.odb``, runs the round, places the filler and writes the flow's ``5_route.odb``, and the flow's fill,
report and GDS steps follow. ``make DESIGN=sdi_gateway final`` redid only the final stage on run23's route (four
threads, 11 minutes for the round, 15 in all), and the round gave the same 370 diodes and 16 nets as the
experiment.

Detailed routing after the round: 0 violations; wire length 4,585,686 um (4,583,611 um before it).

Sign-off
--------

A first run of the slack, electrical and antenna checks alone (``--only slack,electrical,antenna``) gave the
figures for the pending rows: setup +0.930 ns, hold +0.011 ns, 16 antenna nets, one slew pin at 2.515 ns. The
partition's row in ``levels`` was removed, since run22's sign-off had passed. Then ``signoff run
signoff/sdi_gateway.toml -j 8 --record`` ran in full:

::

    OPEN  antenna      0 of 1 items passed, 309 s
    OPEN  electrical   17 of 19 items passed, 311 s
    PASS  slack        39 of 39 items passed, 316 s
    PASS  clocks       16 of 16 items passed, 552 s
    PASS  sdc          31 of 31 items passed, 554 s
    PASS  lvs          10 of 10 items passed, 1697 s
    PASS  drc          3 of 3 items passed, 2400 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN sdi_gateway (not signed off): 28 passed; open: antenna, electrical

The full list is in ``runs/reports/run24_top_signoff.txt``. LVS took the partition's inside as clean from run22's
report, and ``levels`` passes now that the partition's own sign-off does.

.. list-table::
   :header-rows: 1

   * - figure
     - run18
     - run24
   * - setup WNS, func, slow
     - -0.296 ns, 2 endpoints
     - +0.930 ns
   * - hold WNS
     - met
     - +0.011 ns
   * - pins over the slew limit (slow)
     - 2, worst 2.710 ns
     - 1, ``u_port3/media_time[25]`` D at 2.515 ns against 2.507
   * - antenna nets
     - 26, worst ratio 1041.0
     - 16, worst ratio 1071.9 (``net18337``), long strip nets
   * - power on the workload (four partitions at 63.75 mW each)
     - 331.4 mW
     - 330.7 mW
   * - wire length
     - 4,588,650 um (run18)
     - 4,585,686 um

Both open items are listed in ``signoff/pending``. The remaining antenna nets are long nets of the strip that a
single round did not clear; the slew pin is a port register's input, 8 ps over.

Own checks
----------

``make -k own-checks`` on run22's and run24's sign-off netlists and parasitics (four threads):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (both levels' netlists and SPEFs, each partition copy by path)
     - func: setup +0.326 ns at slow, hold +0.241 ns at slow and +0.024 ns at fast (PASS); shift: hold met,
       setup -1.424 ns at 3,366 endpoints on the reset pins' bound of one ``core_clk`` period (FAIL, pending)
   * - ``core_clk`` skew across both levels
     - 0.677 ns at slow (MISS against 0.6 ns, pending), 0.399 ns at fast. Each partition alone spreads 0.545 ns,
       the top's registers 2.745 to 3.061 ns, and the trunk reaches the four partition clock pins about 0.12 ns
       apart (``u_channel0`` earliest, ``u_channel3`` latest); with equal arrivals the spread would be 0.545 ns.
       Insertion at most 3.383 ns from the block pin and 1.924 ns in a partition; the other clocks pass (skew at
       most 0.316 ns, ``fs_clk``)
   * - hold buffers by class
     - partition 2.02% (1,449 cells: macro 745, scan 513, port 170, crossing 14, local 7); top 0.95% (414 port
       cells on the SDI outputs, 1 unmatched), against 10% (PASS)
   * - utilization
     - partition 53.02% against 53% (MISS, pending: run22's repair buffers); top strip 39.8%, channels 39.6 um
       (pass)

The top's scan flush (``make DESIGN=sdi_gateway scan-sim`` on run24's final database with run22's partition)
shifts 1,446 bits through each of the 38 chains (six of the top and eight in each partition) at their traced
lengths.
