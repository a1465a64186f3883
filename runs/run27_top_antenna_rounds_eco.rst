run27: top with three antenna rounds and an electrical ECO in the final stage
=============================================================================

run24's top was open on 16 antenna nets, left by the one antenna round at the start of the final stage, and on
one slew pin, ``u_port3/media_time[25]`` D at 2.515 ns against 2.507 ns. The final stage of 5bc1e07 runs up to
three antenna rounds, each in a session of its own that reads the database the round before wrote, and then an
electrical ECO on extracted wires (``flow/sdi_gateway/electrical.tcl``). See the flow notes, "Routing" and
"Electrical repair on extracted wires".

How it was run
--------------

The final stage's steps ran on run23's routed database (``5_2_route.odb``; the release run26 built the same route
again from 452c0a8) in a scratch folder, with the commands of the Makefile's final stage and four threads:

- rounds 1 to 3 of ``antenna.tcl``, in an earlier version that also wrote a marker file after each last round.
  Round 3 wrote its database and then stopped on a Tcl error (``invalid command name "0"``) at the marker, which
  the same lines without a detailed route before them did not raise; the rounds now write nothing but the
  database, and the Makefile reads each round's count from its log. Round 3 was run again on its own database
  with that version: no net to repair, the database written again unchanged;
- ``electrical.tcl``, the version of 5bc1e07, in its two sessions;
- the flow's fill, report and GDS steps (``do-finish do-gds``).

The layout is therefore what ``make`` builds from 5bc1e07, but ``make`` itself did not run this final stage.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - antenna round 1 (stock margin)
     - 173 nets before, 370 diodes, 16 nets after (as run24)
   * - antenna round 2 (30% margin, three iterations)
     - 25 diodes, 1 net after (``net17942``, ratio 437.9 against 200)
   * - antenna round 3
     - 1 diode, no net after; detailed routing 0 violations
   * - electrical, first session
     - extracted: one pin over a limit (the slew pin of run24), one net to split
   * - electrical, second session
     - ``electrical_split`` (``sg13g2_buf_8``) at (3652.6, 2507.9) um takes the two far port registers of
       ``net18523``; two nets routed again, detailed routing 0 violations; no antenna net; extracted again after
       writing: no pin over a slew or capacitance limit

Trials on run24's layout had shown the same before: a second and a third round took 16 nets to one and none, and
the ECO took the one pin to none. ``repair_design`` on the extracted wires did not serve (see the flow notes):
it mended nothing on that net, and it buffered 54 nets whose antenna diodes it counted against the fanout limit,
whose new routes the detailed router refused (DRT-1010).

Sign-off
--------

``signoff run signoff/sdi_gateway.toml -j 6 --record`` in a clone of 5bc1e07 whose ``build`` held this layout,
run22's partition and run22's sign-off, with the antenna and slew rows removed from ``signoff/pending``:

::

    PASS  antenna      1 of 1 items passed, 224 s
    PASS  electrical   19 of 19 items passed, 678 s
    PASS  slack        39 of 39 items passed, 682 s
    PASS  power        13 of 13 items passed, 1165 s
    PASS  clocks       16 of 16 items passed, 1338 s
    PASS  rtl          6 of 6 items passed, 1340 s
    PASS  sdc          31 of 31 items passed, 1363 s
    PASS  lvs          10 of 10 items passed, 1975 s
    PASS  gatesim      24 of 24 items passed, 1997 s
    PASS  drc          3 of 3 items passed, 2838 s
    PASS  mutants      2 of 2 items passed, 3079 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS sdi_gateway: 30 passed; not applicable: frozen, rebuilt, faults, record

The full list is in ``runs/reports/run27_top_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - run24
     - run27
   * - setup WNS, func, slow
     - +0.930 ns
     - +0.945 ns
   * - hold WNS
     - +0.011 ns
     - +0.010 ns (shift, fast)
   * - pins over the slew limit (slow)
     - 1, 2.515 ns against 2.507
     - none
   * - antenna nets
     - 16, worst ratio 1071.9
     - none
   * - power on the workload (four partitions at 63.75 mW each)
     - 330.7 mW
     - 330.7 mW
   * - wire length
     - 4,585,686 um
     - 4,585,753 um

Scan flush of the routed top (``make DESIGN=sdi_gateway scan-sim``): PASS, 38 chains.

Own checks
----------

``make -k own-checks`` on run22's and run27's sign-off netlists and parasitics (two threads):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (both levels' netlists and SPEFs, each partition copy by path)
     - func: setup +0.333 ns at slow, +2.879 ns at fast, hold +0.242 ns and +0.031 ns (PASS); shift: hold met,
       setup -1.424 ns at 3,366 endpoints on the reset pins' bound (FAIL, pending, as in run24)
   * - ``core_clk`` skew across both levels
     - 0.668 ns at slow (MISS against 0.6 ns, pending; 0.677 ns in run24), 0.392 ns at fast; insertion at most
       3.368 ns from the block pin and 1.906 to 1.919 ns inside a partition; each partition alone spreads
       0.545 ns, the top's registers 0.318 ns
   * - other clocks
     - skew at most 0.316 ns (``fs_clk``), insertion at most 1.492 ns (slow)
   * - hold buffers
     - partition 2.02% (run22), top 0.95% (414 port buffers on the SDI outputs, 1 unmatched), limit 10% (PASS)
   * - utilization
     - partition 53.0% (53.02%, MISS, pending, run22), strip 39.8%, channels 39.60 um (within target)

The trunk is run23's, so the skew stays open; see run28.
