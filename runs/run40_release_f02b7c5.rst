run40: ``make signoff`` from a clean checkout of f02b7c5
=========================================================

A clone of f02b7c5 under /work with an empty build folder ran ``make signoff`` from 09:34. The partition's
build shared the machine from 09:59 to 11:15 with a detailed route of run39's routed-globally top on four
threads (a look at where its violations lie, stopped at its third pass), which took the partition's own
detailed route from 36 minutes (run35) to 60. From 11:15 the run had the machine to itself, but for the
partition's ``rtl`` check run by itself from 13:39 to 13:43 (below).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - build-channel (synthesis to GDS and views)
     - done in 2 h 10 min (09:34 to 11:44); the same layout as run35: setup and hold at global route +0.596
       and +0.037 ns, detailed route without violations
   * - scan-sim-channel
     - PASS, 8 chains of 1,446 bits, 2,708 cycles at 40 ns
   * - signoff-channel
     - SIGNOFF FAIL at 13:40: 29 checks passed, ``rtl`` failed (1,185 of 9,961 registers, as in every
       release run before), 4 not applicable. ``record`` passed 24 of 24 figures against run35's.
   * - build-gateway
     - started 11:44; see the top below
   * - the later steps
     - see the top below

Partition figures at sign-off (``report.json`` of signoff-channel): setup +0.831 ns (func, slow), hold
+0.045 ns (fast), shift setup +8.677 ns (slow); power 60.86 mW; IR drop 1.455 mV (0.12%); wire 4.08 m; cell
area 1,150,899 um2; die 1230 x 2453.22 um (3,017,460 um2); DRC and LVS clean; lines 99.82% and branches
99.79%; mutants 93.3% of the draw and 95% in control.

The ``rtl`` check
-----------------

The check's folder shows its first readings of the RTL ("written") done by 11:47 (read_slang) and 11:51
(read_verilog), a first solver call at 11:53 on a small problem (857 bytes) and a second at 12:36, and then
nothing until a second reading ("optimised") at 13:16 and 13:21. The check compared the netlist against that
reading at 13:25 and failed with 1,185 registers, with 44 RTL registers (``u_dpll.integrator[19]`` and
others) and 19 netlist registers (``u_dup_check.slot_state``) without a partner. It named no time limit.

The same check, run by itself on the same files (``signoff run signoff/sdi_channel.toml --only rtl -j 1``)
at 13:39 while the top's detailed route ran on eight threads, made its first readings in 70 s, called the
solver once with the full problem, and passed 7 of 7 items in 232 s (4 of 31,551 compare points rest on
20,000 random cycles: ``u_tx_packer.accumulator[0]`` to ``[3]``).

So the same files pass or fail the check depending on whether it runs inside a whole sign-off. The load
was not the difference: the run by itself had the top's eight-thread route beside it, and the whole
sign-off had only the top's four-thread build. Raising ``patience`` from 4 (run26) to 16 did not move the
point at which the first comparison was left (89 minutes in run26, 85 here). The item now stands in
``signoff/pending`` under a row whose reason starts with 'tool:', and ``make signoff`` runs the check by
itself on the same files after the partition's sign-off (step ``rtl-channel-alone``), which passes only on
the check's own PASS line for ``rtl``; that step was seen to fail on this run's output and to pass on the
run by itself. No equivalence check of the project's own is written, since it would copy the command's.

The top
-------

The top's build reproduced run39 up to global route: setup +0.591 ns after the tree, hold repaired, and at
global route +0.588 ns (slow) and hold +0.049 ns (fast), with no overflow. Its detailed route on eight
threads left 33,511, 13,075, 12,820, 3,455, 1,978, 1,809, 1,368, 1,230 and 1,171 violations after its first
nine passes, about 10 to 12 minutes a pass (run39 on four threads: 22 minutes), and stood at 1,093 at 70% of
its tenth pass at 15:02. The counts after each pass equal run39's on four threads where both ran. The session
stopped the run there, so the top's final stage, its sign-off, the own checks, the top's scan flush, xcheck,
the strict antenna deck, the hand-off and both ``--release`` runs did not run. The top's route shared the
machine from 13:50 with two CI runs and, from 14:01, with placement experiments on four threads (run41).

Where the top's detailed route is held up
-----------------------------------------

The route's report after its sixth pass (iteration 5, ``5_route_drc.rpt-5``) puts the 1,809 violations left almost all in
the strip's bottom 100 um, over the partitions' north edges. The nets named in them belong mostly to link 2's
deskew FIFO (1,310 mentions) and link 1's (683), then to the TX arbiter (176) and link 3's FIFO (137). The
worst 100 x 20 um windows are at x = 3,100 to 3,300 um and 1,700 to 1,900 um, where those two FIFOs stand.

``scripts/strip_row_density.tcl`` measures how much of each strip row the cells cover
(``runs/reports/run40_strip_row_density.txt``). In run40's top after global routing, the bottom fifteen rows are
65 to 70% covered across the die's width, and in each of them 7 to 26 of the 51 windows of 100 um are over
90% covered. From the twentieth row up, coverage is about 43%. In run27's routed top, which detailed-routed
in six passes, the same rows were 37 to 52% covered, and at most four windows in a row were over 90%.

The port registers stand fixed two register widths apart in those rows (``floorplan.tcl``). The timing-driven
placement fills the gaps between them with the FIFOs' cells and the buffers of the partition nets, all of
which it pulls toward the partition pins. run27's routability-driven placement spread them. This is the
cause to act on before the next release run. The fix is to keep those rows at a lower density, with a
partial blockage over the port-register band or with the routability step added back to the timing-driven
placement, judged first by this report and then by the first passes of detailed routing. Neither has been
tried yet.
