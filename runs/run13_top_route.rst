run13: the top routed to GDS, and its first layout sign-off
===========================================================

The top ran from synthesis to GDS on run11's partition views (byte for byte those of run15's clean build),
with four threads, the flow of ee9563e and then of 28bbeeb.

Detailed routing after antenna repair
-------------------------------------

With the flow of ee9563e the first detailed route ended with no violation, and the antenna repair that follows
it found 459 nets and placed 856 diodes into the routed strip. The next detailed route reached 59 violations
and then spent over 45 minutes in one "guides tiles" iteration on one thread, as run12 had at 45. It was
stopped. The flow of 28bbeeb repairs antennas on the clean global routes instead (332 jumpers on 243 nets and
115 diodes in five rounds, none left), so that the diodes are legalized before detailed routing. The first
detailed route again ended clean, but the wires it drew still broke the rule on 169 nets. Two further rounds
of repair (340 and 88 diodes) each routed clean, and the third stalled the same way at 30 violations for over
25 minutes, so it was stopped as well.

A variant of 28bbeeb routed the same global routes once, with eight threads and no repair after detailed
routing (``MAX_REPAIR_ANTENNAS_ITER_DRT`` empty), in 40 minutes to 0 violations, and went on to GDS. That
layout is the one judged below. It is not what ``make`` builds, and its 169 antenna nets are known misses.

Sign-off of the layout
----------------------

``signoff run signoff/sdi_gateway.toml --only`` with every layout and timing check, on that GDS and database.
The bench, coverage, mutants and gate-level checks ran in run15 on the same RTL and synthesis netlist.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - 38 of 39 items pass: hold met at every corner in both modes, setup -0.404 ns at the slow corner in func
       (34 endpoints, TNS -8.615 ns), from ``head_mark`` to ``count[1]`` in link 3's deskew FIFO
   * - electrical
     - 23 pins over 300 fF at the slow corner (worst 388.9 fF on ``u_rx_classifier_a/bus_data[14]``), one pin
       1 ps over the slew limit, and the ``ring_clk`` tree's root buffer driving 32 pins against a fanout of 8
   * - antenna
     - 169 nets, worst ratio 689.5 against 200 (no repair after detailed routing in this variant)
   * - crossings
     - 146 crossings without a ``[[crossing]]`` entry: the three reset synchronizers, the ring node's
       request and acknowledge synchronizers and the ring node's held read data
   * - structure
     - the two lockup latches of the top's chains were not listed under ``[[allow]]``; listed since, and
       ``--only structure`` then passes
   * - clocks
     - 15 of 16 items pass; in shift, ``scan_clk`` reaches the ``fs_pass`` registers at 1.80 ns against a mean
       of 3.34 ns at the port registers (port skew 1.54 ns against 1.2)
   * - sdc
     - the SDI ports' shift windows are -3.342 to 2.058 ns (inputs) and 3.342 to 8.742 ns (outputs) against
       the mean clock arrival, where the budget is 0 to 5.4 ns
   * - levels
     - fails on the partition's own verdict (run15's copy, FAIL on its rtl check under load)
   * - drc, lvs
     - pass; the kit's main rules (the extra rules are left out, as signoff's release bar does above 10,000
       cells), with the partition taken from its own passing run
   * - ir, grid, power
     - pass: 0.21% on VSS and 0.18% on VDD with ideal supplies at the TopMetal2 pins, 329.1 mW with each
       partition at its own 63.18 mW
   * - bench, coverage, mutants (run15)
     - pass: 24 bench runs, coverage, mutants
   * - gatesim (run15)
     - ``synth/test=registers`` fails at three seeds: "sdi_tx0 took -111873854 words in 40 scan_clk cycles of
       test mode", read from the played and underflow counters after test mode is entered and left mid-run
   * - equiv, rtl, placement, grid, parasitics, corners, macros, size, design, lock
     - pass

Verdict: SIGNOFF FAIL, 17 passed, failed: structure, crossings, antenna, slack, clocks, electrical, sdc and
levels. From the report::

    figures: synth_cells=25903 die_area_um2=1.3759e+07 core_area_um2=1.3695e+07 cell_area_um2=6.9909e+05
      wire_length_um=4.4614e+06 power_mw=329.07 period_ns=8.695 setup_slack_ns=-0.40431 hold_slack_ns=0.038795

Own checks on both routed levels
--------------------------------

``make own-checks`` read this run's netlist and parasitics and run15's partition.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func
     - setup -0.512 ns at slow (110 endpoints, TNS -23.0 ns), hold met (+0.014 ns at fast)
   * - flat timing, shift
     - setup -2.609 ns at slow (6,676 endpoints), hold -2.634 ns at slow and -1.260 ns at fast
   * - ``core_clk`` skew
     - 0.787 ns at slow across both levels against 0.6 ns, 0.465 ns at fast; insertion 3.326 ns from the block
       pin and 1.82 to 1.85 ns inside a partition
   * - other clocks
     - skew at most 0.355 ns (``fs_clk``), insertion at most 1.47 ns
   * - hold buffers by class
     - top 1.29% (555 cells: port 417, crossing 138); partition 2.35% (1,646 cells: macro 745, scan 662, port
       208, crossing 26, local 5)
   * - utilization
     - partition 55.2% against 53% (miss), top strip 39.5% against 50%, channels 39.6 um against 40 um

Flat func setup is 0.108 ns worse than the top alone, since paths inside the partitions and across their
boundary are counted. The shift misses cross the hierarchy, where the partitions' word clock registers take
``scan_clk`` through the ``core_clk`` trunk; their cause is not yet read path by path.

Not run: a full sign-off of this layout in one run with ``--record``, the top's scan flush on a routed top,
and the antenna repair that would make this layout the flow's own.
