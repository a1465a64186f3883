run42: ``make signoff`` from a clean checkout of 4bc89a4
=========================================================

A clone of 4bc89a4 under /work with an empty build folder ran ``make signoff`` from 15:28, with nothing
else on the machine but the reads named below. 4bc89a4 builds the partition from the same inputs as
f02b7c5 (run40) and the top with the deskew FIFOs' fences lifted 18 rows (``FIFO_FENCE_LIFT_ROWS``, run41).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - build-channel (synthesis to GDS and views)
     - done in 2 h 14 min (15:28 to 17:42); the same layout as run35 and run40 (every figure of its
       sign-off equals run40's). Its detailed route, with the two antenna rounds inside the route step,
       took 62 minutes (16:01 to 17:03) on eight threads with the machine to itself, and its electrical
       ECO 21 minutes.
   * - scan-sim-channel
     - PASS, 8 chains of 1,446 bits, 2,708 cycles at 40 ns
   * - signoff-channel
     - SIGNOFF OPEN at 19:26: 29 checks passed, ``rtl`` open under its 'tool:' row (1,185 of 9,961
       registers, as in every release run before), 4 not applicable. ``record`` passed 24 of 24 figures.
   * - rtl-channel-alone (the stand-in)
     - PASS: ``rtl`` by itself on the same files passed 7 of 7 items in 250 s (19:26 to 19:31)
   * - build-gateway
     - FAILED at 21:11 (exit 2): routed without violations, then the final stage's first antenna round
       reached its one-hour time limit with its detailed route on one worker; see the top below
   * - the later steps
     - see the top below

Partition figures at sign-off (``report.json`` of signoff-channel, equal to run40's): setup +0.831 ns (func,
slow), hold +0.045 ns (fast), shift setup +8.677 ns (slow); power 60.86 mW; IR drop 1.455 mV (0.12%); wire
4.08 m; cell area 1,150,899 um2; die 1230 x 2453.22 um (3,017,460 um2); DRC and LVS clean; lines 99.82% and
branches 99.79%; mutants 93.3% of the draw and 95% in control.

The partition's detailed route took 62 minutes here with the machine to itself, against 60 in run40, where
it shared the machine with a four-thread route for 76 minutes of the build; run40's record put the
difference down to that sharing, and this run shows that it was not the cause. run35's 36 minutes are not
reproduced on this machine.

The ``rtl`` check
-----------------

signoff 1.6d ran the check inside the whole sign-off as before. Its first readings of the RTL were written
by 17:43 (read_slang) and 17:45 (read_verilog), and a solver call at 18:25 took a problem of 242 KB, where
run40's first call had 857 bytes. Then nothing until a second reading ("optimised") at 19:12 and 19:18, and
the check failed at 19:23 with the same 1,185 registers as run15, run25, run26 and run40. Run by itself on
the same files right after, it passed 7 of 7 items in 250 s, and it noted that nothing fails under the
pending row. The row stays: the fault is in the check inside a whole run, which still reports it.

The top
-------

Through global routing the top took 41 minutes (17:42 to 18:23): placement in six minutes, the tree and its
repair in 26 minutes, hold repair and global routing in nine.

- **Tree:** the trunk reached the four partition pins within 22 ps at slow (1.633 to 1.655 ns) and 17 ps at
  fast (0.674 to 0.690 ns), as on main's scratch build of c01f420 (run41). Setup after the tree +0.591 ns.
- **Global route:** no overflow on any layer (Metal2 29%, Metal3 36%, Metal5 23% of the resources), 4.71 m of
  wire; setup +0.814 ns at slow and hold +0.081 ns at fast after the flow's repair at global route.
- **The strip's bottom rows** (``runs/reports/run42_strip_row_density.txt``): rows 1 to 14 are 53 to 66%
  covered at global route, against 67 to 70% in run40, and 2 to 18 of the 51 windows of 100 um in a row are
  over 90% covered, against 10 to 26.
- **Detailed route** on eight threads from 18:23: 31,715, 10,902, 10,130, 697, 116 and 63 violations after its
  first six passes (run40: 33,511, 13,075, 12,820, 3,455, 1,978 and 1,809), about eight minutes a pass. The
  63 left after the sixth pass (``5_route_drc.rpt-5``) lay in two spots: x = 2,318 to 2,354 um in strip
  rows 1 to 8 (y = 2,476 to 2,505 um), on nets of link 1's input and media time (``channel1_rxa_data``,
  ``channel1_media_time``, ``channel1_link_data``) and the register bank's read data, and x = 3,385 to
  3,396 um in row 20 (y = 2,545 to 2,555 um), on the TX arbiter's nets, with a few more at x = 3,543 and
  3,573 um on a ``core_clk`` leaf and the register bank. The seventh
  pass took 40 minutes, nearly all of it one worker on one thread, and left 3; the eighth and ninth left 1;
  the tenth (stubborn tiles) took 20 minutes, again mostly on one worker, and left none. The route took
  1 h 46 min in all (18:23 to 20:11).

What the two spots hold (``scripts/window_cells.tcl`` on the routed database, 5_2_route.odb;
``runs/reports/run42_dr_hot_spots.txt``):

- x = 2,300 to 2,370 um, y = 2,470 to 2,510 um: 116 cells cover 66% of the window: 43 of link 1's port
  register group (21 scan flip-flops and their 21 tie cells), 33 antenna diodes (31 of them the diodes put
  beside the partition's inputs), 21 cells of the register bank, and buffers. 27 connected pins of
  ``u_channel1`` lie under it.
- x = 3,370 to 3,410 um, y = 2,535 to 2,565 um: 96 cells cover 84% of the window, 66 of them small gates of
  the top's own logic (NAND, NOR, AOI, with no module name: the TX arbiter's nets pass here), and 16 of the
  register bank.

So the route's long single-worker passes are local: pin access over the partition's pins where the port
registers and the inputs' diodes stand together, and one patch of logic placed at 84%.

The final stage's first antenna round started at 20:11: 193 nets broke the rule after the route, the
repair put in 352 diodes, and its detailed route of the touched nets went from 8,786 violations to 638 and
520 and 62 in its first four passes (to 20:26). Its fifth pass then ran on one worker, and at 21:11 the
round reached its time limit of one hour (``ANTENNA_TIME_LIMIT``), so the top's build failed (build-gateway
ended with 2).

The own utilization check on the detailed-routed top (before the final stage) reads the strip at 39.7%
(711,375 um2 of cells over 5039.04 x 355.32 um) and the channels at 39.6 um
(``runs/reports/run42_top_utilization_routed.txt``). The routed top is in
``runs/pictures/run42_top_routed.png`` (``flow/lib/picture.tcl`` on 5_2_route.odb, scaled to 1,600 pixels).

Stage times and what they mean for ``make signoff``
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time (run42)
   * - partition: synthesis to hold repair
     - 13 min (15:28 to 15:41)
   * - partition: global route with its repair
     - 20 min (to 16:01)
   * - partition: detailed route, with two antenna rounds inside the step, eight threads
     - 62 min (to 17:03)
   * - partition: electrical ECO (find and split), final report, GDS, views
     - 39 min (to 17:42)
   * - partition: sign-off and the ``rtl`` stand-in, beside the top's build
     - 1 h 49 min (17:42 to 19:31)
   * - top: synthesis to detailed placement
     - 6 min (17:42 to 17:48)
   * - top: tree and its repair, hold repair, global route
     - 35 min (to 18:23)
   * - top: detailed route, eight threads
     - 1 h 46 min (to 20:11): six passes in 47 minutes, then 40 and 20 minutes on single workers
   * - top: final stage (antenna rounds, electrical ECO, GDS)
     - first antenna round from 20:11, stopped by its one-hour limit at 21:11; the build failed there
   * - top: sign-off, own checks, hand-off, both ``--release`` runs
     - not run; run27's top sign-off took about an hour (its DRC 47 minutes)

At these times ``make signoff`` takes about seven hours, more than the part of a session that a run can
have before the work lands. The steps on its critical path are the partition's build, the top's detailed
route and final stage, and the top's sign-off. The top's two single-worker passes (an hour) are the largest
part that the design itself decides; the spots above are where to act.

Where the run stood at the session's stop
-----------------------------------------

After build-gateway failed, ``make signoff`` went on to its last wave at 21:11: xcheck passed and the
strict antenna deck failed for want of the top's GDS (exit 2); the top's sign-off, its scan flush and both
``--release`` runs had started when the session stopped the run a few minutes later, so none of them has a
result. The partition's ``--release`` run needs about as long as its sign-off (1 h 45 min) and did not
finish either.

So run42 is NOT SIGNED OFF and would not have been without the stop: the top's build failed. The cause is
the same as the length of its detailed route, the two spots above, where each detailed route of the top
(the route itself and each antenna round's) ends on a single worker for 20 to 45 minutes.
