run25: ``make signoff`` from a clean checkout of b59a79f
=========================================================

A clone of b59a79f with an empty build folder ran ``make signoff`` from 09:39 (the machine was shared with
run22 to run24 throughout). Its partition is run19's flow, and its top is run21's.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - build-channel (synthesis to GDS and views)
     - done in 2 h 11 min; the same layout as run19 (setup +0.687 ns at sign-off, hold +0.045 ns)
   * - signoff-channel
     - SIGNOFF FAIL: 26 passed, ``electrical`` OPEN on run19's 24 slew and 3 capacitance pins, and ``rtl`` failed
       with 1,185 of 9,961 registers' next states differing from the RTL, after 7,171 s (see below)
   * - scan-sim-channel
     - PASS, 8 chains, 1,446 bits each
   * - build-gateway
     - stopped: the detailed route of the antenna round after detailed routing sat in its fourth "guides tiles"
       round at 70% with 54 violations, as run21 had for 30 minutes; it was ended after 10 minutes there
   * - signoff-gateway, scan-sim-gateway, own checks
     - failed for want of a top layout
   * - xcheck
     - PASS

The make run itself worked as designed: steps that need nothing from each other ran side by side, each kept its
log and exit code, and every failure is reported.

The ``rtl`` failure
-------------------

The same figure, 1,185 of 9,961 registers, was reported by the release run of run15, also from a clean checkout.
The netlist that the clean checkout synthesized has the same cells as the one of the working tree (36,339 logic
cells, 9,963 registers); it differs only in the source paths that Yosys writes into its attributes. The check's
folder shows that it went on to its "optimised" reading of the RTL in the clean checkout and not in the working
tree, and that 44 RTL registers (``u_dpll.integrator[19]`` to ``[21]``, ``freq_word[19]`` to ``[21]`` and others)
found no partner. Run alone afterwards in the same clone (``signoff run signoff/sdi_channel.toml --only rtl``):
PASS, 7 of 7 items in 262 s, every register matched, on the same netlist and final layout. Inside ``make signoff``
the check had run beside the top's build and reported 6 items. As in run15, the check's outcome follows the
conditions it runs in, not the design: a tool weakness, listed in the README. It has no pending row, since the
check passes when run alone and passed within run22's full sign-off.

What it decided: the top's antenna round moved out of the route stage's session (run23, run24), and the next
release run starts from the commit that carries run22's and run24's flows.
