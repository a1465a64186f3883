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
     - the two lockup latches of the top's chains were not listed under ``[[allow]]`` (now listed)
   * - bench, coverage, mutants (run15)
     - pass: 24 bench runs, coverage, mutants
   * - gatesim (run15)
     - ``synth/test=registers`` fails at three seeds: "sdi_tx0 took -111873854 words in 40 scan_clk cycles of
       test mode", read from the played and underflow counters after test mode is entered and left mid-run
   * - equiv, rtl, placement, grid, parasitics, corners, macros, size, design, lock
     - pass
