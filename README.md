# pianola-gw: four-channel SDI-over-IP gateway core

The core packs four HD-SDI links into SMPTE ST 2022-6 datagrams for the chip's packet engine, receives them back
on two network paths with SMPTE ST 2022-7 protection, reorders them in a jitter buffer and plays them out at a
word clock that its own DPLL steers. It is built in IHP SG13G2 at 115 MHz as one channel partition
(`sdi_channel`, five 512x64 SRAMs) hardened once and placed four times under a top level (`sdi_gateway`) that
holds the link deskew, media time, TX arbiter, RX classifiers, register ring node and frame-store pass-through.

<img src="runs/pictures/run50_top_final.png" width="480" alt="final top level">

The picture is the final top of run50, whose sign-off ended SIGNOFF OPEN on the die area alone: four
partitions in a row along the south edge and the top logic in the north strip.
The final partition is in `runs/pictures/run50_channel_final.png`, the detailed-routed top of run42 in
`runs/pictures/run42_top_routed.png` and the placed top of run04 in `runs/pictures/sdi_gateway_placed.png`.

## Status

The design is **not signed off at both levels**. Main's partition is signed off; main's top has not been
built since its last changes, and the last top that was (run50's) has faults that sign-off does not show.

- **Partition**, run53 (runs/run53_release_2bbf5b5), one `make signoff` of 2bbf5b5 in a clean clone, whose
  partition flow is main's: **SIGNOFF PASS** (29 checks) inside its outline (1230 x 2460.78 um,
  3,026,759 um2), DRC (the kit's main and extra rules) and LVS clean. Setup +0.625 ns (func, slow), hold
  +0.054 ns (fast), 61.54 mW. It now has a diode beside each SRAM input that a cell drives (385). Its
  `--release` run failed only `record` against run50's figures, which those diodes move.
- **Top**, run50 (runs/run50_release_72c1723, 72c1723): **SIGNOFF OPEN** on `goals` alone (the die area
  row of `signoff/pending`). Setup +0.116 ns (func, slow), hold +0.065 ns (fast), 328.8 mW; `levels`, DRC
  with the kit's main rules and LVS pass. Its GDS breaks two things that sign-off does not check there: the
  kit's extra rule M4.d (Metal4 area 0.144 um2) at south pins of 0.2 x 0.4 um, and the strict antenna count
  on four nets (pending). Main's top flow makes each south pin 0.2 x 0.73 um, and the new own check
  `extra_drc` runs the kit's extra rules on the top's own shapes; neither has run on a built top yet.
- run54 (runs/run54_top_08bd0cc) built main's top flow on run53's partition: detailed route clean, scan
  shift PASS; its sign-off had not ended at the landing, but its `slack` check had failed at -0.058 ns
  (func, slow, one endpoint, the ring node's read of the register bank that run50 met by +0.116 ns), and
  `extra_drc` and the strict antenna deck had not ended.
- run53's top, with a fixed diode beside each port register that captures a partition output, did not
  detail-route (82 violations in the register bank after seven passes, as run47's T1 with the same diodes);
  they are out of main again (08bd0cc), kept as `runs/patches/run53_antenna_spots.patch`.
- Own checks on run50's layouts: `core_clk` skew across the hierarchy 0.557 ns at slow and 0.319 ns at fast
  (limit 0.6 ns), flat timing, hold buffers (2.93% and 0.57%), utilization (partition 51.3%, top strip
  44.3%), scan shift at both levels, the reset simulation, `tx-reset-view`, the four-state check and the
  hand-off pass; the strict antenna deck fails on four top nets. run53's partition passed scan shift,
  `xcheck`, `tx-reset-view` and `rtl-channel-alone`; the checks across both levels did not run on it.

The partition's figures in `runs/signoff.csv` are run53's, the top's run50's; the next `make signoff`
records the top's (`SIGNOFF_RECORD`). The figures below are run50's unless a row names another run.
`make readback`, which `make signoff` does not run, fails on the hand-off folder (see Known open items).

The closure's history, run by run, is in runs/index.rst. The open misses stand in `signoff/pending`: the
top's die area and the strict antenna deck.

| target | limit | measured | run, commit |
|---|---|---|---|
| channel cells | about 16,000 (locked planned size 32,000) | 36,466 logic cells and 9,974 registers after synthesis of the RTL of 2106f93 (run46); 35,649 and 9,963 before the mends | run46; run07, run09 |
| top cells | about 12,000 | 23,885 logic cells and 6,287 flops (16,655 mapped cells on the typical library) | run04, 6f24203; run01 |
| placed setup WNS, `core_clk`, slow corner, partition | no worse than -0.435 ns | 0.000 ns (worst path +0.279 ns) | run03, 0cd3168 |
| placed setup WNS, `core_clk`, slow corner, top | no worse than -0.435 ns | -0.028 ns, on the partition's placed abstract (estimate) | run04, 6f24203 |
| routed setup and hold, partition, both modes, three corners | not negative | setup +0.625 ns (func, slow), hold +0.054 ns (func and shift, fast), with the SRAM input diodes; +0.843 ns and +0.035 ns in run50 without them | run53's whole partition sign-off (slack passed), 2bbf5b5; run50 |
| routed setup and hold, top, both modes, three corners | not negative | setup +0.116 ns (func, slow; the ring node's read of the register bank), hold +0.065 ns (shift, fast) and +0.069 ns (func, fast); +0.422 ns and +0.055 ns in run47; -1.107 ns in run49 behind a rebuffer chain | run50's whole sign-off (slack passed), 72c1723; run47, run49 |
| slew, capacitance, partition | Liberty's limits | none over after the partition's electrical ECO | run53's whole partition sign-off (electrical passed), 2bbf5b5 |
| slew, capacitance, top | Liberty's limits | none over; the electrical ECO split no net (one net in run27) | run50's whole sign-off (electrical passed), 72c1723; run27 |
| DRC, LVS, antennas, partition | none | DRC (the kit's main and extra rules), LVS and antennas clean; a diode beside each of the 385 SRAM inputs that a cell drives | run53's whole partition sign-off, 2bbf5b5 |
| DRC, LVS, antennas, top | none | run50: DRC with the kit's main rules and LVS clean, the partition's inside taken as clean from its own report; signoff's antenna check clean. Not met: the kit's extra rule M4.d (Metal4 area 0.144 um2) broken at south pins of 0.2 x 0.4 um, which signoff's top run leaves out (main's flow now draws them 0.2 x 0.73 um, not yet built; the own check `extra_drc` covers the top's own shapes), and the stricter antenna deck's four nets over the 220 that may stand (up to 1270.5 on Metal4, pending, see Known open items) | run50's whole sign-off and own check, 72c1723; M4.d: the kit's extra deck on a top built from 0af84f2 (run50's flow), not a run of this project |
| partition utilization | 53% routed | 51.3% routed (1,131,068 um2 of cells over 2,203,585 um2 free), the height held at the outline; 53.3% in run49 with a tie cell for each tied pin | own check in run50's `make signoff` (runs/reports/run50_utilization.txt); run49 |
| top strip utilization | 50% routed | 44.3% routed (792,521 um2 of cells over the 94-row strip of 5039.04 x 355.32 um) | own check in run50's `make signoff` (runs/reports/run50_utilization.txt) |
| top global route | no overflow | 0 gcells after the repair and the antenna diodes, setup +0.736 ns (flow estimate) in run38's 77-row strip, whose detailed route did not converge; 0 gcells, setup +0.588 ns in run39's 94 rows | run38, run39 |
| channels between partitions | at most 40 um | 39.6 um | own check in run50's `make signoff`; run04 |
| die | about 2:1; outline at most 3,030,000 um2 (partition) and 14,000,000 um2 (top) | partition 1230 x 2460.78 um (3,026,759 um2), 649 rows, the last inside the outline; top 5048.64 x 2838.78 um (14,331,978 um2, 1.78:1, pending) with the 94 rows that its crossing nets need; 13,969,252 um2 with 77 rows did not detail-route | run50 (72c1723); run38 |
| TX load (`bench_tx_load_pct`) | at least 83.0 | 83.57 (write buffer high-water mark 27 to 28 of 32 words) | run09 |
| coverage, lines and branches | 90% | top 99.77% and 99.49%, partition 99.65% and 99.2% on the RTL of 989b7cf and the bench of fb07219. The points missed: `rx_input.v:151`, and in `dpll.v` the error below the 20-bit range (line 107) and the terms' negative saturation (lines 142 and 146), which the rule that an early slot waits leaves out of reach of the bench's errors | run50's sign-offs, 72c1723; CI on 72c1723 |
| mutants | 26 of 30, 14 of 20 in control | partition 90% of its draw, 95% in control; top 90% and 85%, on the RTL of 989b7cf and the bench of fb07219. Survivors: the partition's `done_end[3]` and `played_words[21]` (see below), `push & room` (equivalent: `make formal` proves that no push meets a full buffer) and `u_playout_fifo.u_write_reset_sync.sync_stage1` never reset, a new synchronizer; the top's draw `tx_framer.v:263` `level[2]` stuck at 1, `rx_input.v:169` `header_pending` stuck at 0 (equivalent under the port's rules: `make formal` proves that `header_pending` is never set), a status counter's saturation (`event_counter.v:16`), `tx_packer.v:298` `dropped_event` never reset, `playout.v:109` the early check's bound moved by one tick, and `rx_input.v:64` `word_index` never reset. The others have no test | run50's sign-offs, 72c1723; CI on 72c1723 |
| hold buffers, each level | at most 10% of standard-cell area | partition 2.93% (2,027 cells, 33,100 um2); top 0.57% (277 cells, 4,523 um2), each from its worst hold path; SRAM input padding at least +6.005 ns of setup slack at slow (380 pins, 745 cells) against the flow's 0.8 ns margin | own check in run50's `make signoff` (runs/reports/run50_hold_classes.txt); run22, run27 |
| `core_clk` skew across the hierarchy | at most 0.6 ns | 0.557 ns at slow, 0.319 ns at fast: each partition 0.520 ns at slow, top registers 3.048 to 3.332 ns; 1.429 ns in run47, 0.532 ns in run48, 0.543 ns in run49 | own check in run50's `make signoff` (runs/reports/run50_clock_skew.txt); run47, run48, run49 |
| `core_clk` insertion | 5.1 ns from the block pin, 2.7 ns in a partition | 3.389 ns from the block pin, 1.808 to 1.810 ns in a partition (slow) | own check in run50's `make signoff` |
| other clocks | skew 0.5 ns, insertion 2.7 ns | skew at most 0.339 ns (`fs_clk`), insertion at most 1.700 ns (slow) | own check in run50's `make signoff` |
| static IR drop | 1.5% a level | partition 0.17% (2.09 mV) on VSS, 0.09% on VDD; top 0.25% on VSS, 0.21% on VDD, ideal supplies at its TopMetal2 pins | run50's sign-offs, 72c1723 |
| power | reported | partition 61.54 mW (run53), top 328.8 mW with four of run50's partitions, on the workload | run53's partition sign-off, 2bbf5b5; run50's top sign-off, 72c1723 |
| scan shift through every chain | every chain | routed partition: 8 chains; routed top: 38 chains, 1,455 bits each, 2,726 cycles at 40 ns; both PASS | `make scan-sim` in run50's `make signoff`; run22, run27 |
| no unknown control output after reset | every control output | none unknown (four-state RTL simulation, 15 ports) | `make xcheck` in run50's `make signoff`; dc725aa |
| flat timing across the hierarchy | not negative | func: setup +0.116 ns at slow (+0.118 ns on the worst path across a partition pin), hold +0.039 ns at fast; shift: setup +12.493 ns at slow, hold +0.039 ns at fast | own check in run50's `make signoff` (runs/reports/run50_flat_timing.txt) |
| signoff | SIGNOFF PASS at both levels, in one release run | not met. run53 (2bbf5b5): partition **SIGNOFF PASS** (its `--release` run failed only `record` against run50's figures); the top with antenna spots did not detail-route and was not signed off. run50 (72c1723): partition PASS, top **SIGNOFF OPEN** on the die area alone, with the M4.d and strict antenna faults that its sign-off does not check | run53 (2bbf5b5); run50 (72c1723) |

### RTL freeze

RTL is frozen at commit dc725aa, the fix of the RX skid buffer overflow, which the layouts of run16 and run17
were built from. The earlier freeze at 790642c (the lost datagram's straddling word, F5) holds for run09 to
run15. From here an RTL change needs a reason from a report, the review table or a failing test.

Changes after the freeze, each where the RTL broke a rule of the interface or the specification:

- Ring node (fcd5de6): a core reset in the ring cycle of a request's last word no longer starts the RESET
  response in that word's own slot. One register added to the top. Layouts from run29 on have it.
- Playout unpacker (b9464ae): the word that begins in a lost or silently released slot and ends in the next
  datagram carries the blanking word's bits above that datagram's bits, not zeros. Layouts from run29 on.
- Seven faults mended in one change of the partition (2106f93), which no layout before run46 has. Each has a
  case in the testbench that fails on the RTL before it (af760e6) and passes after it, the seventh a check of
  its own (`make tx-reset-view`), since no port shows it:

  | fault | mend | case |
  |---|---|---|
  | a frame's last six words waited for six words of the next frame, and `desk_align` dropped held words | a word leaves the packer's frame-start window once the words after it stop matching the EAV of line 1; the last word before an align closes the frame | `resets`: marker datagram of a frame whose link stops, and a frame cut at word 1,000 |
  | a frame ending early exactly at a datagram boundary had no marker | a 64-bit word that ends with an SDI word waits for the frame's next word or close | `framing`: 2,752-word frames under `FRAME_WORDS` 2,757 |
  | `rst_core_n` left the last word on `sdi_tx` until the next `tx_wclk` edge | the back end's reset synchronizer takes both pins | `resets`: blanking 0.5 ns after each fall |
  | a missing slot where playout starts or rejoins was played as fill from the next slot's due time, a period late | paced playout begins only at a full slot, and a missing head is released silently | `rx_loss` (`run_playout_timing`): lost slot at a tx reset and after an acquisition |
  | a time gap in the sender's stream made later slots play early | a paced slot more than 8 ticks early waits, with blanking | `rx_loss`: a frame left out with no sequence gap |
  | a rejoin at a frame's short last datagram ran the FIFO empty | blanking is written until the rejoin slot's first word is loaded | `rx_loss`: tx reset ending before a 4-word marker slot |
  | `rst_tx_n` changed `core_clk` state between `core_clk` edges | the `core_clk` side of the playout FIFO and played-word counter takes it through a two-flop synchronizer | `make tx-reset-view` |

  The mends add 11 flops and one clock gate to the partition. The interface and the specification state the
  new rules where they stated the old ones: a start or rejoin at the first full slot, the 8-tick lead, the
  blanking up to the first loaded word, and playout seeing the tx reset at the second or third `core_clk`
  edge. `rx_loss` and `dpll` had expected slots to play early after a rise of `PLAYOUT_DELAY` or a DPLL
  overshoot, and now check the wait instead.
- Playout (989b7cf), two faults of the lead rule and the rejoin above, in one change of the partition that
  run48's layout is the first to have. Each has a case that fails on the RTL before it and passes after it
  (7f3d687):

  | fault | mend | case |
  |---|---|---|
  | a paced slot waited, with blanking inside a frame, whenever playout ran more than 8 ticks ahead, as it does while the DPLL pulls in against a slow source | a slot waits only when it is also more than 8 ticks earlier than the last played datagram's phase error (0 when late, 0 from each start or rejoin) | `dpll`: channel 3 alone, source 95 ppm slow, gains 12 and 4, `PLAYOUT_DELAY` raised in steps of 6 ticks to an error of -8, then drift past -9 |
  | words of a slot cut by a tx reset near its end left `sdi_tx` after the reset, when the next slot was already due | while the tx side is in reset no queued or requested word is audible | `reset_sweep`: 21 resets of 41 ns in a slot's last 20 to 40 words, playout 12 ticks late |

  The mend adds 64 flops (the reference error and the due time it gives). The interface and the
  specification state the new waiting rule where they stated the old one.
- Playout (366c2fb): a tx reset threw away a slot none of whose words had been played, one that waited for
  its time after a sender's time gap, or one whose read had started behind a fill slot or behind the last
  words of the slot before, although it fell due after the tx side was back. The read of such a slot is
  now dropped with its queued and requested words, and the slot stays full, so playout rejoins at it or
  releases it silently when it falls due. The slot being played is cut as before. Both inputs have a case
  in `rx_loss` (177ce6b) that fails on the RTL before the mend and passes after it: a tx reset held while
  frame 303's first datagram waits after a time gap, and one during the fill of frame 304's lost first
  datagram while the read of its second has started. The interface and the specification already stated
  the rule. The mend adds 8 flops to the partition.

### Known open items and weaknesses

- Top setup: run54's top (main's flow on run53's partition) misses setup by 0.058 ns at slow on one endpoint of this path, and run50's top met it by only 0.116 ns at slow, on the ring node's read of the register
  bank (`u_ring_node.access_index[0]` to `u_top_regs/access_rdata[13]`), where the flow's estimate after
  global routing read +0.584 ns. run49 had failed at -1.107 ns behind a chain of 60 rebuffer cells that the
  tree stage's setup repair had strung along the media time fraction counter; the chain removal now follows
  that repair too and finds cells inside the hierarchy by the last part of their names (70ff53c), and it
  removed 68 chained cells in run50.
- Partition utilization: with the height held at the outline, run49's routed partition filled 53.3%
  against 53%, 8,993 of its cells being tie cells, one a tied pin. Up to eight near tied pins now share one
  (`flow/lib/tie_merge.tcl`, 72c1723), which took 5,998 tie cells out of run50's partition and brought it to
  51.3%. The floorplan still sizes the height from the synthesized cells with one tie a pin, and the
  outline's 649 rows bind.
- The strict antenna deck (pending) fails run50's top on four nets (ratios 284.2 to 1270.5 on Metal4,
  runs/reports/run50_strict_antenna; six in run49, two in run47), each from a partition output into the D
  pin of a port register, while the kit's deck and signoff's `antenna` check pass them. The diode that the
  route stage puts beside every gate that a partition output drives is legalized tens of um away in the port
  registers' crowded rows (up to 100 um in run47), and the router may join it only through Metal5, so the
  Metal4 between the partition pin and the register has no diffusion below it while Metal4 is etched. A
  fixed diode beside each such port register, placed by the floorplan, made the register bank above the port
  rows fail to detail-route twice: run47's T1 (100 violations after six passes) and run53 (82 after seven,
  runs/reports/run53_top_route). Those spots are kept as `runs/patches/run53_antenna_spots.patch` (applies
  at 08bd0cc) and no build or CI step applies them. run53's partition alone, with its SRAM input diodes,
  passes the strict deck: four nets at 200.4 to 200.9, which may stand (runs/reports/run53_channel_strict_antenna).
- The kit's extra DRC rules at the top: signoff's top run leaves them out (`signoff/sdi_gateway.toml`,
  DECKS), and run50's flow drew the south pins 0.2 x 0.4 um on Metal4, which breaks M4.d (0.144 um2) where
  a route leaves the pin by a via at once; the kit's extra deck found three such pins at y = 0.282 um on a
  top built from 0af84f2, not in a run of this project. Main's flow draws them 0.2 x 0.73 um (0.146 um2),
  and `extra_drc` (make signoff, `make own-extra-drc`) runs the extra deck on the top with each partition
  cut down to its pins. Neither has run on a built top. What `extra_drc` leaves out: the partition's inside
  beside the top's metal over it, which only the main rules judge at the top.
- `core_clk` skew across the hierarchy had risen from run27's 0.668 ns to 1.429 ns at slow in run46's and
  run47's layout, where the partition's clock repair hung `u_jitter_buffer/u_bank1`'s A_CLK on the tree's
  root net. affdf04 searches further out for the SRAM pins' nets, and the layouts since then read 0.532 ns
  (run48), 0.543 ns (run49) and 0.557 ns (run50) at slow against 0.6 ns, each partition spreading 0.520 ns
  in run50. The margin is 43 ps.
- The mend of 366c2fb (see RTL freeze) now has cases for each stage of the dropped read. In `rx_loss` a
  source pauses 60 ticks ahead of each frame's second datagram, and 19 tx resets of 41 ns fall while the
  last 8 to 40 words of the first datagram leave `sdi_tx`. Playout must rejoin at the second datagram and
  play it whole from its time. A reset held past the time of a slot that waits after a time gap must
  release that slot silently and rejoin at the next. A probe bound into `playout` in a build outside the
  repository saw 13 of the 19 resets (15 to 27 words before the end) drop a word still in flight
  (`drop_push`, with `drop_window` at each value from 0 to 4). Of the others, two found the next read
  waiting in a full queue, two found it started with nothing requested, one fell between the two reads
  and one found the first datagram still being read. The same probe found `reset_sweep` dropping a word
  in flight at three of its resets at a slot's end, where the next slot is already due and is released
  silently. A `playout.v` whose `drop_push` leaves out `drop_window`, or leaves out the cycle of the drop
  itself, fails `rx_loss`. On the RTL before the mend the new resets fail at 8 to 29 words and pass at 30
  and 40 words. What is still open:
  - The positions are timed from `sdi_tx`, so the state that each reset meets depends on the FIFO's level
    and the crossing's phase in this bench. The bench cannot see a word in flight, and a change of the
    read pipeline's latency could move every position off the drop without a failure.
  - The reset past a waiting slot's time also passes on the RTL before the mend. There the slot's read runs
    on with its words discarded and the slot is released at the end of that read, not at its time. The
    bench does not see when the slot is released (the probe saw it 38 ns after its timestamp plus
    `PLAYOUT_DELAY`, with the tx side still in reset).
  - The resets at a slot's last words are all at the minimum length. A read dropped behind a fill slot
    with a word in flight has no case.
- The mends of 2106f93 and 989b7cf (see RTL freeze) leave these points open:
  - A frame whose last words could begin the EAV of line 1 still waits for the words that decide whether
    they start a frame, or for the next `desk_align`, since a frame start cannot be known sooner. A
    datagram that ends mid-frame exactly on a word boundary is staged one SDI word later than before.
  - The packer path of a frame whose last word follows a held exact 64-bit word (a frame length of 1 mod 16
    words) is reached by no bench format (2,752, 1,760, 1,104 and 738 words are not), only by a directed
    simulation outside the repository.
  - A time gap in the sender's stream longer than `PLAYOUT_DELAY` less a datagram period and the network
    delay still reaches the slot after the gap before it has arrived, which is then played as fill.
  - The early-slot wait assumes that the unpacker writes whenever it holds a word and the FIFO has room.
    A sender's time gap of 8 ticks or less is played early and left to the DPLL, and after lost datagrams a
    slot is judged against the phase error of the last datagram played before them.
  - The `dpll` case of 989b7cf reaches an error of -8 by steps of `PLAYOUT_DELAY` and then drifts about one
    tick, where the fault was seen after about 640 datagrams (4.2 ms) of pull-in; the bench cannot run that
    long. The `reset_sweep` case catches the rejoin fault at its seed (2) and at seeds 3 and 4, but not at
    seed 1: the fault needs the cut slot's read to end within a few `core_clk` cycles of playout seeing the
    reset, which timing from the output side reaches only by chance.
  - Starts and rejoins leave `sdi_tx` 9 to 11.5 ticks after their due time in the bench (the FIFO and the
    unpacker ahead of the pin). The interface gives no late bound, and the bench's +19.3 ticks is its own.
  - The `core_clk` view of the played-word counter clears two or three edges after `rst_tx_n` falls, while
    the counts it synchronizes clear at once. It shows no mixed value as long as the pin reaches its
    synchronizer less than a `core_clk` period after the cleared counts reach theirs, which the reset's
    8.695 ns bound gives for the paths that OpenSTA times; the clear-to-output arcs of the flops are not
    timed (OpenSTA's default).
  - The resets run's check that `freq{N}_valid` stays low in a tx reset starts four `core_clk` cycles after
    the pin falls, and the synchronizer now takes two or three of them, so an update already in the filter
    leaves one or two cycles of margin.
  - The stall figures of the specification's section on staging overflow come from scratch simulations at
    one seed, whose links start within 400 ns of each other; the bench checks only the 10 us one-link stall.
- RX skid buffer overflow, fixed in dc725aa and in the layouts of run16 and run17: when a copy on one path
  was cut by the next datagram's first word with no idle cycle, its end mark took an entry of its own one
  cycle after its last word, which held the next header back a cycle, so a chain of such copies grew the
  four-entry buffer by one entry a datagram until a word overwrote the head. The cut end is now marked on the
  waiting last word, every entry leaves within three cycles of its push, and `make formal` proves by
  k-induction that the buffer never takes a word while full under the interface's rules. The bench's
  `rx_overflow` run is in the sign-off bench, and `rx_cut_ends` cuts copies the same way on path A, which
  catches the tail entry's parity check inverted in that path. One mutant of the new logic survives, `push & room`
  held at 1, which the proof shows to be equivalent. The partition's draw also left path B's load of a slot's
  time held off (slot 1 of the duplicate check); the `dpll` run now loses eight datagrams in a row on path A of
  channel 3, so every slot's time comes from B and its DPLL update is checked. Both new tests were seen to fail
  on the mutated RTL. The top's draw is drawn in one instance at a time, and these two runs use channels 0 and
  3 only.
- Routed timing against extraction: both levels' routes had read 0.7 to 0.8 ns slower at sign-off than the
  flow's estimate after global routing, on small gates driving long wires. The partition closed with a 0.8 ns
  setup margin and a die sized for its growth (run19, +0.687 ns; run22, +0.741 ns). The top closed with a 1.0 ns
  margin (run23 and run24, +0.930 ns), and its sign-off figure now equals the flow's after global routing, since
  the register read path from the ring node no longer binds. The partition's bank register nets still read
  heavier extracted than estimated, which the 35% and 30% slew and capacitance margins after global routing
  cover (run22).
- Clock pins far out on branch nets: the flow moves register clock pins and lockup latch gate pins more than
  150 um from their driver to a leaf, and splits clock buffers over the fanout limit at both levels. Since
  418bbed it also moves them off a clock buffer's leaf net: in run48 a branch buffer whose leaf buffers had
  gone to a twin kept a lockup latch 390 um away, whose gate pin failed the clock slew limit (189.81 ps).
  run49's and run50's partitions pass clock slew (88.8 and 89.2 ps at most) and fanout.
- Scan chains are stitched by place, so which register ends a chain follows the layout. From run19 to run45
  chain 7 ended on the RX write side's reset synchronizer output, in run46 to run48 on the `rx_wclk` capture
  register `capture_data[1]` of the RX front, and in run49 on `capture_data[14]`, a crossing into `scan_out`
  that the crossing list names. run49's first release sign-off failed `crossings` on the entry for
  `capture_data[1]`; the entry now names `capture_data[*]`, and `crossings` passes on run49's and run50's layouts. A layout that ends
  chain 7 on a register of another kind would need the entry changed again.
- Top antennas: repair on the global routes (diodes, 30% or 70% margin, about 1,000 diodes) leaves 150 to 180
  nets over the rule after detailed routing, since the router lays long strip nets out otherwise than their
  guides. A repair round inside the route stage's session stalled its detailed route on one thread (run12,
  run13, run17, run21, and run25 at the same point as run21), so the rounds now start the final stage, each in
  a session of its own that reads the saved database, under a one-hour limit that fails the build rather than
  holding it. On run23's route the three rounds left 16 nets, then one, then none (run27).
- Slew on long strip nets: the repairs before detailed routing judge estimated wires, and one 2.5 mm net read
  0.99 ns of slew on its global route and 2.515 ns extracted (limit 2.507 ns), with over twice the estimated
  resistance (run24). The final stage now extracts the routed top and splits each net with a pin over the slew
  or capacitance limit less 15% with a buffer (`flow/lib/electrical.tcl`, which the partition runs as well); on run27 that was this one
  net. Other nets may read heavier than their estimates too; this stage, not the estimates, keeps them within
  the limits.
- Bench start-up from random register states: the played-word counters of a channel whose `tx_wclk` the run
  keeps stopped were never cleared in simulation, because a simulator applies an asynchronous reset only on an
  edge, and that domain saw none. In `+test=registers` at random seeds the top's gate-level run (and the RTL,
  started from random states) read a jump of about -1.1e8 words. Silicon clears these registers by level. The
  bench now runs every word clock for 100 ns of the second reset pulse, and the run passes at gate level at
  seeds 1 to 3 and from all ones.
- The partition's `rtl` check reported 1,185 of 9,961 registers whose next states differ from the RTL in all
  three release runs from clean checkouts (run15, run25 and run26), each inside `make signoff` beside the top's
  build on a loaded machine, and passed on the same netlist run alone (run15: 329 s; run25: 262 s; run22's
  layout, 236 s) and in the full sign-offs of run19 and run22. Its folder in run26 shows the check's first
  readings of the RTL ("written") at 17:29 to 17:31, then nothing until second readings ("optimised") at 18:58
  and 19:04, 89 minutes after the check started, and it compared against those. Run22's sign-off and the run
  alone on its layout made no second reading, their first comparison took 26 minutes and 98 s, and they
  compared 10,002 registers (9,961 in the failing runs). The second reading merges registers and renames the
  split memories (`u_dup_check.slot_state` among the 19 netlist registers without a partner). We read this as
  the first comparison given up at the check's time limit under load, which the check reports as registers
  that differ, with no note of a time limit. The partition's sign-off now runs with `patience = 8`, twice
  run26's limits, and no other work may share the machine during a release run. run35's sign-off on a
  machine shared with three other jobs passed the check in 807 s, and its full sign-off beside the top's
  build passed it too; a third sign-off of the same layout, beside the top's build, a CI run and its own
  jobs, failed it the same way (first readings at 06:01, second at 07:23; 1,185 registers), and the check
  alone on that layout, beside the top's detailed route, passed in 250 s. The partition's
  sign-off now runs with `patience = 16`, and up to run42 `make signoff` ran the partition's release run in
  its last wave, so that no second partition sign-off shared the top's build with it. In run40, the release run of
  f02b7c5, it failed the same way once more (first readings by 11:51, second at 13:16, 1,185 registers) with
  only the top's four-thread build beside it, and passed on the same files run by itself in 232 s beside the
  top's eight-thread detailed route. Load is therefore not the difference, and patience 16 left the first
  comparison as late as patience 4 did. `make signoff` therefore now starts the partition's release run beside its sign-off, where the last wave had waited about 1 h 45 min for it. The item now stands in `signoff/pending` under a 'tool:' row, and
  `make signoff` runs the check by itself on the same files after the partition's sign-off (step
  `rtl-channel-alone`), which stands in for it and passes only on the check's own PASS line for `rtl`. In run42, with signoff 1.6d, the check failed inside the whole sign-off in the same way (1,185 registers, 100 minutes after it started) and passed run by itself in 250 s. No
  equivalence check of the project's own is written, since it would copy the command's, so the stand-in is
  the command's check run another way, not an independent one. The check then passed inside run45's
  `--release` run (7 of 7 items) and inside run46's whole sign-off (6 of 6, 4,570 s into the run, beside the
  partition's release run and the top's build), so the 'tool:' row was taken out of `signoff/pending`; the
  step `rtl-channel-alone` still runs.
- `core_clk` skew across the hierarchy was 0.668 ns at slow against 0.6 ns on run22 and run27: the trunk
  reached the four partition pins 0.12 ns apart and each partition spread 0.545 ns. The trunk now ends each
  chain in a pin driver and pads it between its last repeater and that driver, judged after legalization,
  to a target that centres the partitions' sinks on the top's registers. That target now takes the
  partition's insertion from run35's clock spread report (`PARTITION_CORE_INSERTION`, 1.296 to 1.817 ns at
  slow), since the views' figures came about 70 ps late of centre. On run38's placement the pins came within
  30 ps at slow and 39 ps at fast (flow estimate), outside the script's own bar of 15 ps from the target at
  slow: a pad more or less moves a pin by about 0.13 ns, more than its sizing trials take back. run35's
  partition spreads 0.521 ns at slow, where run29 had predicted 0.470 ns: its earliest sinks are now the
  window gate's registers (1.471 ns, 0.1 ns ahead of the rest). No routed top has measured the block yet.
- The top strip needs 94 rows for its wires, not the 76 or 77 that its cells need at 50%. On run38's global
  route 1,002 nets crossed the strip at x = 3,000 um, 72% of the Metal3 and Metal5 tracks of its 77 rows, and
  detailed routing left 43,255 violations after its first pass, 28,572 of them shorts on Metal2, Metal3 and
  Metal5, and 26,876 at 90% of its second, where it was stopped; run27's 94 rows went from 20,619 to none in
  six passes. The global route had shown no overflow, since its layer adjustments leave nearly every track on
  Metal3 and Metal5 to it. The strip therefore takes at least 94 rows (`STRIP_MIN_ROWS`), and the die,
  14,293,811 um2, is over the outline goal of 14,000,000 um2 (pending). At that cut 240 of the crossing nets are the
  register bank's own, which straddles it, 132 the east `fs_pass` stage's and 84 classifier B's
  (`runs/reports/run38_top_strip_crossings.txt`); fewer crossing nets, by the order and the extent of the units
  along the strip, is what would let it shrink.
- Top placement: the fenced global placement diverged once the FIFO regions had ended and the rest still had
  far to go (run36, which stalled in detailed placement with 60,000 buffers from the resizer), and without
  timing weights the register bank's counters and read multiplexer spread over 2.5 mm (run37, -1.19 ns after
  the tree). The placement now ends at an overflow of 0.2, timing-driven and without the routability step,
  and a wire length guard stops the flow on a diverged placement. The flow's incremental global routes after
  its repairs ended with congestion in run37 and run38, so the global route stage routes the design again
  from scratch before and after its antenna repair.
- The partition's `shift` view carries its measured reset timing, not its share of `scan_clk`'s period:
  `write_timing_model` writes the same arcs for either bound. The top's `shift` SDC bounds the route to the
  partition pin plus the partition's measured tree by the block's share, and flat timing checks the sum, but
  no check holds the top's route to its own share alone.
- Sign-off reads a macro's Liberty by corner, not by mode, so the top's configuration gives `shift` three
  corners of its own (the kit's slow, typical and fast points under other names), whose macro Liberty is the
  partition's `shift` view.
- The hand-off read-back found, in each mode, clock inputs that the mode does not use and that had no input
  delay (`scan_clk` in `func`; `core_clk`, `fs_clk` and `ring_clk` in `shift`). The hand-off SDC generator now
  gives each such port the other mode's clock, after checking that it times no path there; the sign-off
  constraints keep them out, since the locked limits give each of these clocks in one mode only.
- On run27's top the stricter antenna deck had found two nets over 200 and none over the 220 that may stand;
  on run47's it finds two over 220 (above).
- `make readback` fails on run47's hand-off folder. In `func` the SDC declares `scan_clk` as an idle clock
  port, by the hand-off generator's design, and the read-back counts a clock that sign-off's `func` does not
  create as a fault; in `shift` `check_setup` finds `rx_wclk0` to `rx_wclk3` and `tx_wclk0` to `tx_wclk3`
  without an input delay, a fault of the hand-off SDC; and the script looks for sign-off's `shift` timing
  under the `func` corners' names, though the top's `shift` has its own corners. It has not read a folder
  back clean (the folder of run22 and run27 failed on the idle clock ports, which the generator then
  declared).
- The bench's active-video check does not judge the zero words that a `FRAME_WORDS` above the source's frame
  length plays after the source's frame (the framing run), since the interface allows them. Of the outcomes
  that the interface states where requests meet, a header for p whose slot is released as fill in the same or
  the next cycle has no directed run (the same-cycle case is never reached in the bench). The sweeps around
  the ring node's boundaries check consistency on both sides, not the exact cycle. Coverage, mutants and
  gate-level simulation were not run on the bench with these cases outside CI.
- Two survivors of the partition's mutant draw in run35 have no bench test. `tx_packer.v:318`,
  `done_end[3]` stuck at 0, lets a datagram count as complete up to 8 words before its last word reaches the
  SRAM; the framer uses that completion only in its request condition, where the prefetch and the write-first
  SRAM priority already hold the header back longer, so the end-pointer check looks redundant in every
  reachable state (a probe over all 12 bench runs, 228,405 cycles, never saw it low while the rest of the
  condition held; this is simulation evidence, not a proof). `played_counter.v:91`, `played_words[21]` stuck at
  0, shows only after 2^21 played words, 28.24 ms of word clock, which the bench would take 240 to 500 s to
  simulate against about 60 s for all its runs; the register is read-only and cleared only by reset. Both
  survive on the RTL of 2106f93 too (now `tx_packer.v:366` and `played_counter.v:102`).
- The partition's draw on 2106f93 leaves `u_playout_fifo.u_write_reset_sync.sync_stage1` without its reset
  from `rst_core_n`, with no bench test. In a core reset that flop then keeps sampling `rst_tx_n`, so the
  FIFO's write side leaves reset one `core_clk` edge sooner after `rst_core_n` rises, while the rest of the
  core, which alone writes into it, is still in reset. By this reasoning no port sees it; it is not proved.
- The top's draw on 2106f93 leaves `tx_packer.v:298`, `dropped_event` never reset, without a test: the
  event flop is loaded from logic that the reset clears, so it is 0 after the first `core_clk` edge of the
  reset, before the counter that it feeds leaves reset.
- `playout_fifo` and `sdi_rx_front` repeat one asynchronous FIFO pattern, except that the playout FIFO's
  `core_clk` side now takes `rst_tx_n` through a synchronizer.

The channel is 2.3 times and the top 2 times the planned cell count. The plan's own buffers (40 to 44 words of
64 bits in the staging path, skid buffers, registered SRAM ports and registered ports at both levels) hold
about 6,000 flops a channel; nothing was padded or cut. `DESKEW_DEPTH` is 16, the accepted value nearest the
top's estimate. The partition is therefore 1230 x 2460.78 um (run19) instead of the plan's 1.03 x 1.95 mm (run02,
run03).

Sign-off is the installed `signoff` command, which the project needs and does not wrap. The locked limits
give the partition a planned size of 32,000 cells and the top 24,000, twice the requirements' estimates; we
keep the locked figures and state the measured counts above.

## Building

Tools: the `signoff` command (the project's sign-off, required), OpenROAD with OpenROAD-flow-scripts at
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit at `$PDK_ROOT`. `make model` also
needs rumur (Debian package `rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command (24 min 32 s for c4a3aea alone and 31 min 46 s for a995616 beside a trial top build, each in a clean clone with an empty HOME at nice 19, 8 of 8 steps passed; 24 min 54 s for 11eca42 and 21 min 19 s for 309993a in a clean clone with an empty HOME at nice 19, beside run46's sign-offs and top build, 8 of 8 steps passed each time; 26 min 46 s for 3e4996e alone; 20 min 54 s for 72c1723 in a clean clone with an empty HOME at nice 19, beside run50's partition build, 8 of 8 steps passed): lock, design, bench, coverage and mutants at both levels, the partition through global placement with its checks, `signoff run --early` at both levels, the own checks' bad-input tests, the formal proof and `tx-reset-view` |
| `make DESIGN=sdi_channel final views` | the partition from RTL to GDS, then its LEF abstract with input antenna gate areas and a Liberty view for each mode and corner, in `build/sdi_channel` |
| `make DESIGN=sdi_gateway final` | the top from RTL to GDS on the partition's views, in `build/sdi_gateway` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` and `signoff run --release` at each level, the scan and reset simulations, `tx-reset-view`, the partition's `rtl` check run by itself (`rtl-channel-alone`), the own checks, the strict antenna deck, the kit's extra DRC rules on the top's own shapes (`extra_drc`) and `make handoff`, with the partition's sign-off and release run beside the top's build, and the top's sign-off and release run once both have ended. run50 of 72c1723 took 3 h 9 min with the machine to itself: the partition 52 minutes, its sign-off 1 h 15 min beside the top's build of 1 h 10 min and the partition's release run (47 minutes), the top's sign-off 48 minutes beside its release run and the strict antenna deck (37 minutes), then the checks across the hierarchy (14 minutes) |
| `make own-checks` | flat timing, hold buffer classes, `core_clk` skew and utilization across both levels (doc/checks.rst) |
| `make scan-sim DESIGN=...`, `make xcheck`, `make tx-reset-view` | scan shift through every chain, the four-state reset simulation, and the partition's `core_clk` view of its `rst_tx_n` held to `core_clk` edges (doc/checks.rst) |
| `make formal` | the SymbiYosys proof that the RX skid buffer never takes a word while full (seconds) |
| `make handoff`, `make readback` | the hand-off views of both levels with a manifest in `build/handoff`, and their read-back as an integrator would read them |
| `make own-antenna`, `make own-extra-drc`, `make doc-tables` | the kit's stricter antenna deck on the top's GDS, the kit's extra DRC rules on the top's GDS with each partition cut down to its pins, and the generated tables of the documents |
| `make model` | the two Murphi models (outside CI, about three minutes) |

Every stage keeps its database and a stamp holding a hash of its inputs, so a stage runs again only when the
content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file: `common/` (SRAM, clock gate, clock mux and synchronizer wrappers), `channel/`, `top/` |
| `tb/`, `model/` | the top-level testbench and the reference model; `model/murphi/` holds the two protocol models |
| `tests/` | the own checks' bad-input cases (`tests/cases`), the four-state reset bench (`tests/xcheck`) and the word clock reset view bench (`tests/tx_reset_view`) |
| `formal/` | the skid buffer proof of `rx_input`, its properties bound into the module |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC, for both levels |
| `flow/` | the Tcl flow library and each level's setup, floorplan, supply grid, pins, scan and clock scripts |
| `signoff/` | the signoff configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, models, constraints, flow and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, pictures and report excerpts |
