run09: first full sign-off of the routed partition
==================================================

``signoff run signoff/sdi_channel.toml -j 6`` ran in full on the routed partition of run07 (commit 39010e2's
flow on the RTL of 790642c), in 7,120 s, most of it in the DRC deck's extra rules. Twenty checks passed,
among them drc, lvs, antenna, routing, grid, equiv, rtl, coverage, bench, power (63.0 mW on the workload) and
ir (0.09% static drop on VDD with ideal supplies at the TopMetal1 pins).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what followed
   * - structure
     - two lockup latches not listed
     - listed under ``[[allow]]`` with their reason
   * - crossings
     - 728 crossings with no entry
     - Gray pointers, resets, FIFO words and one scan end listed with reasons
   * - sdc
     - the SDI pins' shift budgets gave 3.6 ns counted from the mean ``scan_clk`` arrival, against 4.35
     - the shift SDC gives them the partition's budget against the mean arrival
   * - gatesim
     - ``fs_out not 0 in reset`` at 7.1 ns from random starts
     - the bench judges ``fs_out`` from the second ``fs_clk`` edge in reset, since a simulator applies an
       asynchronous reset only on its edge
   * - slack
     - setup -0.869 ns (func, slow), 106 endpoints, in the register read mux and the duplicate check; shift
       hold -0.913 / -0.683 / -0.524 ns on the SDI inputs
     - open
   * - electrical
     - 182 pins over the slew limit and 79 over the capacitance limit at the slow corner
     - open
   * - clocks
     - one clock pin at 177.8 ps of slew at the typical corner (150 allowed)
     - open
   * - mutants
     - passed its bars; the pending row had gone stale
     - row removed
   * - record
     - no row in ``runs/signoff.csv``
     - open until a full run with ``--record``

The setup, slew and capacitance misses come from the gap between the route stage's wire estimate and
extraction. The flow's global route gave +0.028 ns, and the longest nets (RX inputs to the jitter buffer,
played-word counter) carried 24 to 33% more capacitance extracted than estimated. The read mux path runs
through ``a221oi_1``, ``nand4_1`` and ``nor4_1`` cells with 1.3 to 1.8 ns of slew on 50 to 80 fF.

Two fixes were tried and neither is in the flow:

- An ECO on the routed database: extraction with the kit's rules and the LEF's via resistance reproduced
  sign-off's -0.869 ns exactly, and ``repair_design`` with 10% margins plus ``repair_timing`` brought it to
  +0.051 ns with 180 buffers and 66 resized cells. The incremental detailed route then stopped on
  non-orthogonal wires read back at off-grid pin accesses of the pins and SRAMs (DRT-1010). With those nets
  rerouted as well, its first pass reported 461,810 violations, and the run was stopped.
- Repair margins ahead of routing (25% on slew and capacitance, 0.3 ns on setup, LEF via resistance in the
  estimates): setup after hold repair went from -0.003 to +0.294 ns, but global routing overflowed in four
  gcells of 21.6 um, so the run went no further.

The checks that the configuration and bench changes touch ran again on the same layout (``--only
structure,crossings,sdc,gatesim`` and ``--only slack,clocks,electrical``). Structure and crossings pass. With
the SDI pins' shift budgets counted from the mean ``scan_clk`` arrival, shift hold on the SDI inputs is met;
one shift hold endpoint misses by 14 ps at the fast corner (a Gray read pointer into its synchroniser). Setup,
slew, capacitance and the clock pin slew are unchanged.

The verdict was SIGNOFF FAIL. The open items stand in ``signoff/pending`` with these figures.
