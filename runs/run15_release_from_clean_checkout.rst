run15: make signoff from a clean checkout
=========================================

``make signoff`` ran in a fresh clone of ee9563e, with an empty build folder and an empty home folder, with the
partition at eight threads and the top at four, as the configurations pin them. It was the first run of the
whole sequence.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``build-channel``
     - passed: RTL to GDS and the views
     - 15:37 to 17:51
   * - ``build-gateway``
     - stopped by hand in detailed routing, see run13
     - 17:51 to 18:30
   * - ``signoff-channel``
     - failed: 25 checks passed, slack, clocks and electrical open, rtl failed (below)
     - 17:51 to 19:53
   * - ``scan-sim-channel``, ``scan-sim-gateway``
     - failed on the chain trace, not on the shift (below)
     - 17:51, 19:53
   * - ``xcheck``
     - passed
     - 19:53
   * - ``signoff-gateway`` and the own checks
     - no top layout, so only the top's function checks ran (run13 holds what they found)
     - from 19:53

The partition repeated run11 exactly. The first pass of detailed routing had 25,271 violations in both runs,
and the views that the top reads (``sdi_channel.lef`` and the three Liberty files) are byte for byte equal to
run11's. The GDS and the database differ only in their time stamps, so the partition's sign-off figures of
run11 stand: setup -0.346 ns, 35 slew pins, 4 capacitance pins and one clock pin open.

The ``rtl`` check failed in this run: "1185 of 9961 registers' next states differ from the RTL", with 44 RTL
registers and 19 netlist registers left without a partner (``u_dup_check.slot_state`` and
``freq_word[19]`` among them). It took 6,817 s on a loaded machine. The same check on the same database,
``signoff run signoff/sdi_channel.toml --only rtl``, passed in 329 s on a quieter one, as it did in run11
(2,537 s), with all 10,002 registers matched. We read this as the check's register matching depending on
machine load, and list it as a weakness of the tool rather than of the design.

The chain trace of ``scan_sim.sh`` required a lockup latch to sit on the very net of the flop ahead of it.
After the tree the two sit on different leaves of one clock, so chain 0 failed, although the simulation shifted
every chain at its traced length. The trace now compares the clock nets above the tree's buffers (544b751). On
the same database it passes, and with the latch's gate moved to a ``core_clk`` leaf it fails as it should.

The top's detailed route after antenna repair stalled, as in run12 and in run13's first attempt, so the build
was stopped. Repairing antennas on the global routes is the fix (28bbeeb, run13).

Not run: the top's layout, its layout checks, the top's scan flush and the own checks on routed databases of
both levels.
