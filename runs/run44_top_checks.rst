run44: the top's fixes for run43's sign-off failures, on run42's partition
==========================================================================

run43's sign-off of T4's top failed four checks before the session stopped it: ``crossings``,
``antenna``, ``electrical`` (``port_buffers`` on four scan ports) and ``slack`` (a shift hold miss of
0.36 ps at fast). main answered ``crossings`` in run43 and the other three in these commits:

- 1743240: each of the top's six chains meets ``scan_in[i]`` and ``scan_out[i]`` through a buffer of its own
  (``scan_port_buffer`` in ``flow/lib/scan.tcl``);
- 4ff1793: the shift sessions of the top's hold repair keep 0.12 ns in hand (``SHIFT_HOLD_SLACK_MARGIN``);
- 0836eca: the final stage runs the electrical ECO first and the antenna rounds after it, so that no
  detailed route follows an antenna repair inside the ECO.

T1 built the top from these files from its floorplan to sign-off, on the partition of run42 (the release
build of 4bc89a4, whose views and GDS it read), in a scratch clone. It ran beside the partition build of the
release run (run45, fourteen threads for its detailed route), a CI run and T2, so its stage times are those
of a machine loaded to 20 to 30 threads on 15 cores, not of ``make signoff``.

T1
--

.. list-table::
   :header-rows: 1

   * - stage
     - result (T1)
   * - placement
     - setup +0.535 ns after the placement repair; scan: 6,288 registers in 6 chains, 2 lockup latches, and
       the twelve port buffers
   * - tree, its repair, hold
     - 32 and 2 minutes; the shift sessions repaired to +0.12 ns at fast, 296 hold buffers (0.69% of
       699,342 um2 of cells)
   * - global route
     - no overflow, 4.82 m; setup +0.802 ns at slow and hold +0.098 ns at fast (flow estimates)
   * - detailed route, seven threads
     - clean in 2 h 10 min: 19,617, 5,020, 4,542, 610, 132 and 61 violations after its first six passes
       (12 to 20 minutes each on the loaded machine); then three "guides tiles" passes on one thread of
       14, 11.5 and 11 minutes (30, 29, 29 violations), a "stubborn tiles" pass of 18 minutes on all
       threads (5), and a last pass that left none
   * - final stage
     - 54 minutes (06:26 to 07:20): the ECO's find (1 minute, 8 nets to split), its split and route
       (13 minutes, 16 nets routed again, 119 antenna nets after it), antenna round 1 (20 minutes, 181
       diodes, 5 nets left), round 2 (14 minutes, 13 diodes and 2 jumpers, none left, ``5_route.odb``
       written), filler, report and GDS (6 minutes). T4's final stage took 1 h 32 min.

The 61 violations after the sixth pass lay in the register bank (``u_top_regs``) at x = 2,750 to
2,900 um, y = 2,600 to 2,660 um, with a few on classifier A and link 2's FIFO; five of them were on
``u_port0/net9703``, a two-pin net from x = 545 to 3,104 um (2.56 mm) driven by a ``sg13g2_buf_4``.
The single-thread passes are the kind that run42 (40 and 20 minutes) and run43's ECO (33 minutes) had.
1,693 signal nets of T1's global route span over 500 um, 1,006 over 1 mm and 198 over 2 mm.

T1's sign-off
~~~~~~~~~~~~~

``signoff run signoff/sdi_gateway.toml -j 6 --record`` on T1's final layout, from 07:20 to 08:15: **SIGNOFF
OPEN**, 27 checks passed, open only on ``levels`` (the partition's report, run42's, is OPEN under its
``rtl`` 'tool:' row) and ``goals`` (the die, 14,293,811 um2 against 14,000,000, in ``signoff/pending``);
``lock`` was not applicable in the scratch clone, whose folder has no locked limits beside it.

- All four checks that failed on T4 passed: ``crossings`` 8 of 8, ``antenna`` 1 of 1, ``electrical`` 19 of
  19 (``port_buffers`` among them) and ``slack`` 39 of 39.
- Worst hold in shift at fast +0.044 ns (T4: -0.0004 ns), on the ring node's paths again; in func at fast
  +0.248 ns. Setup +0.131 ns at slow, where the flow estimated +0.802 ns after global routing.
- ``drc`` (2,972 s), ``lvs``, ``routing``, ``grid``, ``ir``, ``power`` (320.39 mW), ``gatesim``, ``bench``,
  ``coverage`` and ``mutants`` passed; the figures were recorded in the scratch clone only: 7.1552e+05 um2 of
  cells, 4.10 m of wire.
- The own utilization check (``make own-utilization``) on T1's final top and run42's partition: strip
  40.0% (715,516 um2 over 5039.04 x 355.32 um, at most 50%), partition 52.4% (at most 53%), channels
  39.60 um. The other own checks were not run on T1.

The verdict lines are in ``runs/reports/run44_t1_signoff.txt``, and the final top is in
``runs/pictures/run44_t1_top_final.png`` (``flow/lib/picture.tcl`` on the final database, scaled to 1,600
pixels).

So with run43's scan fix and these three commits, a routed top on main's flow has passed every check that
it did not have open under ``signoff/pending``, for the first time since run27.

T2: signal nets bounded to 500 um
---------------------------------

T2 is T1 with every signal net buffered to at most 500 um after the resizer's repair
(``flow/sdi_gateway/place_wires.tcl``, ``MAX_WIRE_LENGTH``; ff74552), from T1's global placement:

- 3,756 buffers on 1,574 nets; setup +0.697 ns after the placement repair (T1: +0.535 ns);
- 226 hold buffers (0.47% of 781,656 um2 of cells; T1: 699,342 um2), so the bound costs about 82,000 um2
  of cells, 12% of the top's;
- global route without overflow, 5.11 m (T1: 4.82 m), Metal2 37.5%, Metal3 40.7%, Metal4 16.9% and Metal5
  24.4% of the resources; setup +0.708 ns at slow and hold +0.082 ns at fast (flow estimates).

T2 was stopped in its detailed route's first pass, to leave the machine to the release run, whose top
builds the same files: up to global routing its figures are T2's to the last digit (run45).
