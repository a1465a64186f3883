run26: ``make signoff`` from a clean checkout of 452c0a8
=========================================================

A clone of 452c0a8 with an empty build folder ran ``make signoff`` from 15:30 (the machine was shared with
run27 and run28 throughout). Its partition is run22's flow (8a377f1), and its top is run24's (02c0908): one
antenna round at the start of the final stage.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - build-channel (synthesis to GDS and views)
     - done in 1 h 58 min; the same layout as run22 (setup +0.741 ns, hold +0.046 ns, 63.754 mW at sign-off)
   * - build-gateway (synthesis to GDS)
     - done in 1 h 23 min after the partition's views; the same trunk, routes and antenna round as run23 and
       run24 (173 antenna nets before the round, 16 after)
   * - signoff-channel
     - SIGNOFF FAIL: 27 passed, ``rtl`` failed with 1,185 of 9,961 registers' next states differing from the
       RTL, as in run15 and run25; ``electrical``, DRC (6,255 s) and LVS pass
   * - scan-sim-channel
     - PASS, 8 chains
   * - signoff-gateway
     - SIGNOFF FAIL: 27 passed; ``levels`` failed, since the partition's report says FAIL; ``antenna`` and
       ``electrical`` open on run24's 16 nets and slew pin; setup +0.930 ns and hold +0.011 ns, and ``record``
       passes 24 of 24 figures against run24's
   * - scan-sim-gateway
     - PASS, 38 chains
   * - xcheck
     - PASS
   * - own checks
     - hold classes PASS; flat timing, clock skew and utilization OPEN under their pending rows, with run24's
       figures

``make signoff`` ended with 6 steps passed, 3 open and 2 failed (NOT SIGNED OFF). Both levels were built to GDS
from a clean checkout by ``make signoff``, which is what the release run was for. The clone lay outside the
project's working folder, so the sign-offs' ``lock`` comparison found no locked limits and was not applicable;
the limits files are those that run22's and run27's sign-offs compared and passed.
The top's layout is run24's, so its sign-off is open on the same 16 antenna nets and one slew pin, which the
final stage of run27 clears.

The ``rtl`` check
-----------------

For the third time from a clean checkout inside ``make signoff``, the partition's ``rtl`` check reported 1,185
registers, with 44 RTL registers (``u_dpll.integrator[19]`` and others) finding no partner. Its folder shows the
"written" readings of the RTL at 17:29 to 17:31, then nothing until the "optimised" readings at 18:58 and
19:04; run alone in run25's clone, the check ended in 262 s and passed. The check appears to leave its first
comparison after a time limit and then compare against a reading that does not match our netlist, and to report
that as a difference rather than as a check that could not run. It has no pending row, since the check passes
when run alone and in the full sign-offs of run19 and run22, and a row on a passing item fails. Raising
``patience`` for the partition's sign-off was not tried.
