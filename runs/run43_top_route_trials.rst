run43: trials on the top's detailed route, on run42's partition and placement
=============================================================================

run42, the release run of 4bc89a4, routed the top without violations in 1 h 46 min, and then its final stage
failed: the first antenna round reached its one-hour limit with its detailed route on one worker. At that pace
``make signoff`` takes about seven hours. run43 looks for the cause of the single-worker passes and tries
fixes for it, each judged by the detailed route itself.

How it was run
--------------

Each trial is a clone of main with a build folder that holds run42's partition (``build/sdi_channel``, a link
to run42's) and a copy of run42's top databases. The stage stamps were written again for the clone's paths,
so that ``make DESIGN=sdi_gateway final`` started at the first stage that the trial changed: global routing
for T1, T2 and T4, the placement stage (``3_4`` onwards) for T3, T3b and T5, and global routing on T3's
databases for T6. The partition and the top's
synthesis, floorplan and global placement are run42's. Detailed routing ran on eight threads (T2 and T4 on
six and seven, to share the machine), the other stages on four. Two trials, or three, shared the machine
at a time, so elapsed times are a guide only; violation counts do not depend on the sharing.

.. list-table:: The trials
   :header-rows: 1

   * - trial
     - change against run42
     - clone
   * - T1
     - Metal3 and Metal5 keep 75% of their capacity over the strip's bottom 32 rows (``route.tcl``,
       ``STRIP_ROUTE_BAND_ROWS``, ``STRIP_ROUTE_BAND_ADJUSTMENT``)
     - main at f69afa8
   * - T2
     - as T1, over 40 rows at 65%
     - f69afa8, config changed
   * - T3
     - T1, and one site of padding on each side of every cell in detailed placement
       (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``, also set in ``hold.tcl``'s session)
     - f69afa8, config and ``hold.tcl`` changed
   * - T3b
     - as T3 with two sites of padding
     - stopped at global routing
   * - T4
     - T1, and global routing keeps 30% of Metal2 (adjustment 0.7, 0.5 before) and all of Metal4 (0.0, 0.1
       before)
     - f69afa8, ``route.tcl`` changed
   * - T5
     - T3, and two sites of padding on the register bank's cells (``place_repair.tcl``)
     - stopped in its first pass
   * - T6
     - T3 and T4 together, from T3's databases up to hold repair
     - f69afa8, config, ``hold.tcl`` and ``route.tcl`` changed

Why the strip's bottom rows
---------------------------

run42's global route (``route.guide``, ``scripts/guide_profile.py`` over x = 2,200 to 2,500 um) put 15 to 17
nets a gcell on Metal3 and Metal5 from the partitions' edge up to about 110 um above it, against 16 and 17
tracks, while Metal5 carried 0 to 5 nets a gcell 120 to 300 um up, in the strip's middle
(``runs/reports/run43_strip_guides_x2200_2500.txt``). Both spots where run42's route sat on one worker lie in
that band. Global routing ended without overflow, since a gcell filled to its capacity does not overflow.

Detailed routing
----------------

Violations after each pass of the route stage's detailed route:

.. list-table::
   :header-rows: 1

   * - pass
     - run42
     - T1
     - T2
     - T3
     - T4
     - T6
   * - 1
     - 31,715
     - 22,857
     - 23,157
     - 23,060
     - 20,103
     - 20,906
   * - 2
     - 10,902
     - 7,919
     - 7,881
     - 6,676
     - 5,250
     - 4,698
   * - 3
     - 10,130
     - 7,369
     - 7,731
     - 6,111
     - 4,887
     - 4,284
   * - 4
     - 697
     - 678
     - 838
     - 680
     - 699
     - 325
   * - 5
     - 116
     - 218
     - 396, stopped
     - 190
     - 224
     - 74
   * - 6
     - 63
     - 100
     - 
     - 44
     - 149
     - 74 after the fifth; its first guides tiles pass, the sixth, ran on one worker for over 30 minutes
       and was stopped
   * - 7
     - 3 (guides tiles, 40 min)
     - 76 (guides tiles, 1 h 47 min), stopped
     - 
     - 5 (guides tiles, 30 min)
     - 20 (1 min)
     - 
   * - end
     - 0 after 10 passes, 1 h 46 min
     - 
     - 
     - 0 after 9 passes, 1 h 34 min
     - 0 after 13 passes, 1 h 10 min (seven threads)
     - 

In T4 the seventh pass took one minute (149 violations to 20), the first guides tiles pass 5 minutes (20 to 6), the next two 1.4 and 1.2 minutes, and
the last, stubborn tiles, 1.2 minutes. Its longest pass was the fourth, 13.8 minutes with 35 minutes of
processor time, against 11 to 12 minutes for the first three with about 60.

In run42, T1 and T3 the seventh pass is the router's first "guides tiles" iteration (in T4 the eighth, in T6
the sixth). A stack sample of T1's router during it
(``gdb``, all threads) showed one thread at work, in ``FlexDR::guideTilesFlow``, in a worker's maze search
(``FlexDRWorker::routeNet``, ``FlexGridGraph::search``); the other seven were idle. That is the
single-worker pass of run42 again.

Where the violations stood after the sixth pass (``5_route_drc.rpt-5``, ``scripts/window_cells.tcl`` on the
global route):

- run42: link 1's port registers over ``u_channel1``'s densest pins (x = 2,300 to 2,370 um, 66% covered)
  and a patch of the TX arbiter's logic (x = 3,370 to 3,410 um, 84%); see run42.
- T1: 59 of 100 in x = 2,750 to 2,800 um, y = 2,660 to 2,680 um, in the register bank (``u_top_regs``,
  71% covered in x = 2,740 to 2,800, y = 2,650 to 2,690 um), the rest beside it; 62 on Metal2 (shorts and
  spacing) and 22 Metal5 shorts. The band's wires had moved to the rows above it, over the bank: Metal5
  there went from 2 to 10 nets a gcell in run42 to 12 to 15. The nets with most violations were the bank's
  own (two of 17 each) and three wires of 2.5 to 2.6 mm along the strip at y = 2,503 to 2,530 um.
- T3: all 44 in the register bank, x = 2,800 to 2,900 um, y = 2,600 to 2,680 um; 25 on Metal2.

Padding of one site took the run42 spots from 66% to 66% covered (A) and from 84% to 79% (B), and the bank's
window from 71% to 68%, with 5.07 m of global route against 4.81 m for T1. Two sites (T3b) took the legalized
wire length from 3.69 m to 4.90 m and setup after hold repair from +0.591 ns to +0.301 ns, and it was
stopped.

Global routing
--------------

.. list-table:: Flow figures after the repair at global routing (slow setup, fast hold)
   :header-rows: 1

   * - trial
     - setup
     - hold
     - global route
   * - run42
     - +0.814 ns
     - +0.081 ns
     - 4.71 m
   * - T1
     - +0.803 ns
     - +0.075 ns
     - 4.81 m
   * - T2
     - +0.796 ns
     - +0.064 ns
     - 4.91 m
   * - T3
     - +0.773 ns
     - +0.067 ns
     - 5.07 m
   * - T4
     - +0.808 ns
     - +0.078 ns
     - 4.82 m
   * - T6
     - +0.795 ns
     - +0.054 ns
     - 5.10 m

None overflowed. T4 moved vertical wires from Metal2 to Metal4: 56,167 of Metal2's demand against 83,052 in
T1, and 82,841 of Metal4's against 56,410.

The final stage
---------------

The final stage ran in T3 and T4 as ``make`` runs it: up to three antenna rounds, each a session of its own
under the one-hour limit, then the electrical ECO's two sessions, then filler, report and GDS.

- **T3:** the rounds found 108, 5 and 2 nets and put in 194, 6 and 9 diodes; each round's detailed route
  ended clean (4,414 to 0 violations in four passes in the first), and the three took 6, 10 and 7 minutes.
  The ECO's first session found one pin over a limit on extracted wires and ten nets within 15% of one; its
  second put in ten buffers and routed 20 nets again, and its detailed route went from 1,321 violations to
  112 and 80, then sat on one worker at 80% of its fourth pass from about 01:02. It was stopped at 01:45,
  short of the one-hour limit that would have failed the build.
- **T4:** the rounds found 112, 9 and 1 nets and put in 241, 19 and 3 diodes (and one jumper), each ending
  clean, in 11, 10 and 11 minutes. The ECO found four pins over a limit and 13 nets to split, routed 26 nets
  again, and its detailed route went from 129 violations to 108 and to none; five nets then broke the antenna
  rule and went to the ECO's own repair rounds. That repair's detailed route went to 51 and 35 violations in two passes
  and then, in its first guides tiles pass from about 01:53, sat on one worker: a stack sample at 02:05 found
  that worker setting up its design-rule checker over the pins of its nets (``FlexGCWorker::Impl::init``
  under ``FlexDR::guideTilesFlow``), with the process at 4.7 GB against 3.2 GB before the pass, as for a
  worker that spans a large area. The nets that the ECO touches are the port registers' nets, which run up
  to 2.6 mm along the strip. The pass ended after 32.7 minutes with no violation, and the ECO's
  second session ended at 02:33, 59 minutes after it started, one minute short of its one-hour limit. The
  second repair round's route ended clean in three passes, and one net still broke the antenna rule
  (``electrical: 1 antenna nets``); no pin was over a slew or capacitance limit on the extracted result. So
  T4's final layout would fail sign-off's antenna check on one net, and its final stage nearly failed the
  build on time, as run42's did. The final stage from the end of the detailed route to the ECO's end took
  1 h 32 min (01:01 to 02:33).

If the router's guides tiles pass builds its workers over the guides of the nets with violations, as its
name suggests, a net that runs 2.5 mm along the strip gives it a worker of about that length. Both stack samples, T1's route and T4's ECO, show one
worker at work in that pass. Long strip nets are therefore the next suspect: buffering every top net to a
bounded length in the placement repair would bound those workers too. That has not been tried.

T4's pass log and the ECO's are excerpted in ``runs/reports/run43_t4_route_and_eco.txt``, and its routed top
after the ECO is ``runs/pictures/run43_t4_top_routed.png`` (``flow/lib/picture.tcl`` on ``5_route.odb``,
scaled to 1,600 pixels).

Conclusions
-----------

- The single-worker passes are the router's, on one worker in a dense, full region, and they come back in
  every detailed route of the final stage. The bottom band alone (T1) only moved them to the register bank
  and made the first one longer. Moving the vertical wires from Metal2 to Metal4 (T4) removed them from the
  route stage: no pass on one worker over five minutes, and the route ended in 1 h 10 min.
- Cell padding in detailed placement (T3, T6) cut the violations left after the first passes but did not
  remove the single-worker passes: T3's first guides tiles pass took 30 minutes, T6's over 30, and T3's
  ECO route stalled too. It also cost 5% of wire. It is not taken.
- main takes T4: the band and the Metal2 and Metal4 adjustments (``route.tcl``, ``config.mk``), and seven
  threads for the top's detailed routes (``ROUTE_THREADS``), T4's count.

Sign-off of T4's top
--------------------

``signoff run signoff/sdi_gateway.toml -j 8 --record`` started on T4's final top at 02:38, with run42's
partition sign-off report in place. It did not finish before the session landed. By 02:51 design, size,
structure, equiv, placement, grid, parasitics, corners and coverage had passed, and four checks had failed:

- ``antenna``: the one net that the ECO left (``net5237`` on Metal4 at ``output5238/A``, ratio 291.42
  against 200);
- ``electrical``, item ``port_buffers``: ``scan_in[0]``, ``scan_in[3]``, ``scan_out[0]`` and
  ``scan_out[3]`` meet logic with no buffer between (not yet looked into; the scan stitch connects the
  chains to the ports after the flow's port buffers are in place);
- ``slack``, item ``hold/shift/shift_fast``: -0.00036 ns on one of 13,612 endpoints,
  ``u_ring_node.request_data[24]`` to ``u_ring_node.access_wdata[24]``;
- ``crossings``, three items:

- the ring reset synchroniser's first stage stood last before a change of clock tree in scan chain 0
  (``u_ring_reset_sync.reset_stage2``, ``reset_stage1``, ``scan_lockup_0_0``), so it fed a lockup latch
  as well as its second stage, which the reset scheme does not allow;
- scan chain 5 now ends on ``u_fs_pass.u_fs_stage_east.q[135]``, where run27's ended on ``q[99]``, which
  the crossing entry named, so the crossing to ``scan_out[5]`` was unlisted and the entry's name stale.

Both come from the scan order, which the placement decides. ``flow/lib/scan.tcl`` now keeps a first stage
off the end of every run of one tree in a chain, not only off the chain's end, and the crossing entry in
``signoff/sdi_gateway.toml`` names every register of the two frame-store stages. Run again on the same layout
with the new entry (``--only crossings``), the check passed 7 of 8 items, the scan order's item being the one
left. On run42's global placement the new stitch changed only that pair's order in chain 0 (the reset
synchroniser's two stages now stand in order before the lockup latch); the partition's chains and its global
placement came out byte for byte as run42's. This change comes before the top's placement, so the top that
``make`` now builds is no longer T4's; its route has not been tried.
- The final stage is now the longest part of the top's build: 1 h 32 min in T4, three antenna rounds of
  about ten minutes each and an ECO of an hour, whose antenna repair sat on one worker for 33 minutes and
  left one antenna net. Removing that is the next step; the ECO's buffers and diodes go into the strip's
  dense bottom rows, on port nets up to 2.6 mm long.
