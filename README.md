# pianola-gw: four-channel SDI-over-IP gateway core

The core packs four HD-SDI links into SMPTE ST 2022-6 datagrams for the chip's packet engine, receives them back
on two network paths with SMPTE ST 2022-7 protection, reorders them in a jitter buffer and plays them out at a
word clock that its own DPLL steers. It is built in IHP SG13G2 at 115 MHz as one channel partition
(`sdi_channel`, five 512x64 SRAMs) hardened once and placed four times under a top level (`sdi_gateway`) that
holds the link deskew, media time, TX arbiter, RX classifiers, register ring node and frame-store pass-through.

<img src="runs/pictures/run50_top_final.png" width="480" alt="final top level">

The picture is the final top of run50, the last top that finished, whose sign-off ended SIGNOFF OPEN on
the die area alone: four partitions in a row along the south edge and the top logic in the north strip.
The final partition of run59 is in `runs/pictures/run59_channel_final.png`, the detailed-routed top of run42
in `runs/pictures/run42_top_routed.png` and the placed top of run04 in `runs/pictures/sdi_gateway_placed.png`.

## Status

The design is **not signed off at both levels**. Main's partition is signed off. No top built on it has
finished, and the last top that did (run50, 72c1723) holds the RTL before the playout mend of 366c2fb
and has faults that its sign-off does not show.

- **Partition**, run59 (`runs/run59_release_c1a061e.rst`), one `make signoff` of c1a061e in a clean clone,
  with the playout mend of 366c2fb: **SIGNOFF PASS** (29 checks) inside its outline (1230 x 2460.78 um,
  3,026,759 um2), DRC (the kit's main and extra rules), LVS and antennas clean. Setup +0.839 ns (func,
  slow), hold +0.052 ns (fast), 62.03 mW, IR drop 0.13%. Scan shift, `xcheck`, `tx-reset-view` and
  `rtl-channel-alone` pass. Its `--release` run, in the same `make signoff`, failed only `record`, since it
  compares with run53's figures (setup +0.625 ns, 4,480 excepted endpoints), which the mend moves. run59's
  figures are now recorded, and no release run has compared with them yet.
- **Top**, run59 on that partition: **not finished**. Its global route had no overflow (setup +0.721 ns,
  hold +0.078 ns, flow estimates), but its detailed route converged slowly, to 160 violations after nine
  passes, 79 after ten and 20 after eleven and twelve, all in the register bank above the port rows (x 2,711
  to 2,949 um, y 2,575 to 2,702 um). The run was stopped in the thirteenth pass for the landing, with no top
  GDS. run53's top stopped in
  the same place (82 after seven passes) and run57's was at 261 after six, while run54's, with the same top
  flow on run53's partition, routed clean, so that bank's routing is marginal. No top with the mend of
  366c2fb has reached GDS, and the top's sign-off, `extra_drc`, the strict antenna deck and the checks across
  both levels have not run on main's design.
- **Last finished top**, run50 (`runs/run50_release_72c1723.rst`, 72c1723): **SIGNOFF OPEN** on `goals`
  alone (the die area row of `signoff/pending`). Setup +0.116 ns (func, slow), hold +0.065 ns (fast),
  328.8 mW; `levels`, DRC with the kit's main rules and LVS pass. Its partitions hold the RTL before
  366c2fb, which loses a slot that waits for its time at a tx reset. Its GDS breaks the kit's extra rule
  M4.d (Metal4 area 0.144 um2) at south pins of 0.2 x 0.4 um and the strict antenna count on four nets,
  neither of which its sign-off checks. Main's top flow draws the south pins 0.2 x 0.73 um, and
  `make signoff` runs the kit's extra rules (`extra_drc`) and the strict antenna deck on the top.
- **Last finished partition before run59**: run53 (2bbf5b5), SIGNOFF PASS, on the RTL before 366c2fb.
- run54 (`runs/run54_top_08bd0cc.rst`) built main's earlier top flow on run53's partition: detailed route
  clean, the strict antenna deck PASS (seven nets at 200.0 to 201.9, none over 220), sign-off's `slack`
  at -0.058 ns. The setup ECO of f67f0aa, now in the top's final stage, gave +0.156 ns on that layout
  (run55, sign-off's `slack` check alone).
- Own checks across both levels last ran on run50's layouts: `core_clk` skew across the hierarchy 0.557 ns
  at slow and 0.319 ns at fast (limit 0.6 ns), flat timing, hold buffers (2.93% and 0.57%), utilization
  (partition 51.3%, top strip 44.3%), scan shift at both levels, the reset simulation, `tx-reset-view`, the
  four-state check and the hand-off pass. They have not run on run59's partition.

The partition's figures in `runs/signoff.csv` are run59's, the top's run50's. The figures below are run50's
unless a row names another run. `make readback`, which `make signoff` does not run, fails on the hand-off
folder (see Known open items).

The closure's history, run by run, is in runs/index.rst. The open misses stand in `signoff/pending`: the
top's die area and the strict antenna deck.

| target | limit | measured | run, commit |
|---|---|---|---|
| channel cells | about 16,000 (locked planned size 32,000) | 37,369 logic cells and 10,046 registers in sign-off's size check on the RTL of 366c2fb (run59); 36,466 logic cells and 9,974 registers after synthesis of the RTL of 2106f93 (run46); 35,649 and 9,963 before the mends | run59, c1a061e; run46; run07, run09 |
| top cells | about 12,000 | 23,885 logic cells and 6,287 flops (16,655 mapped cells on the typical library) | run04, 6f24203; run01 |
| placed setup WNS, `core_clk`, slow corner, partition | no worse than -0.435 ns | 0.000 ns (worst path +0.279 ns) | run03, 0cd3168 |
| placed setup WNS, `core_clk`, slow corner, top | no worse than -0.435 ns | -0.028 ns, on the partition's placed abstract (estimate) | run04, 6f24203 |
| routed setup and hold, partition, both modes, three corners | not negative | setup +0.839 ns (func, slow), hold +0.052 ns (func and shift, fast) | run59's whole partition sign-off (slack passed), c1a061e |
| routed setup and hold, top, both modes, three corners | not negative | setup +0.116 ns (func, slow; the ring node's read of the register bank), hold +0.065 ns (shift, fast) and +0.069 ns (func, fast); +0.422 ns and +0.055 ns in run47; -1.107 ns in run49 behind a rebuffer chain | run50's whole sign-off (slack passed), 72c1723; run47, run49 |
| slew, capacitance, partition | Liberty's limits | none over; the electrical stage split six nets over the limit less 15%, among them the bank register output that read 300.1 fF against 300 fF in run57 | run59's whole partition sign-off (electrical passed), c1a061e; run57 |
| slew, capacitance, top | Liberty's limits | none over; the electrical ECO split no net (one net in run27) | run50's whole sign-off (electrical passed), 72c1723; run27 |
| DRC, LVS, antennas, partition | none | DRC (the kit's main and extra rules), LVS and antennas clean; a diode beside each of the 385 SRAM inputs that a cell drives | run59's whole partition sign-off, c1a061e |
| DRC, LVS, antennas, top | none | run50: DRC with the kit's main rules and LVS clean, the partition's inside taken as clean from its own report; signoff's antenna check clean. Not met: the kit's extra rule M4.d (Metal4 area 0.144 um2) broken at south pins of 0.2 x 0.4 um, which signoff's top run leaves out (main's flow now draws them 0.2 x 0.73 um, not yet built; the own check `extra_drc` covers the top's own shapes), and the stricter antenna deck's four nets over the 220 that may stand (up to 1270.5 on Metal4, pending, see Known open items) | run50's whole sign-off and own check, 72c1723; M4.d: the kit's extra deck on a top built from 0af84f2 (run50's flow), not a run of this project |
| partition utilization | 53% routed | 51.3% routed (1,131,068 um2 of cells over 2,203,585 um2 free), the height held at the outline; 53.3% in run49 with a tie cell for each tied pin | own check in run50's `make signoff` (runs/reports/run50_utilization.txt); run49 |
| top strip utilization | 50% routed | 44.3% routed (792,521 um2 of cells over the 94-row strip of 5039.04 x 355.32 um) | own check in run50's `make signoff` (runs/reports/run50_utilization.txt) |
| top global route | no overflow | 0 gcells after the repair and the antenna diodes, setup +0.736 ns (flow estimate) in run38's 77-row strip, whose detailed route did not converge; 0 gcells, setup +0.588 ns in run39's 94 rows | run38, run39 |
| channels between partitions | at most 40 um | 39.6 um | own check in run50's `make signoff`; run04 |
| die | about 2:1; outline at most 3,030,000 um2 (partition) and 14,000,000 um2 (top) | partition 1230 x 2460.78 um (3,026,759 um2), 649 rows, the last inside the outline; top 5048.64 x 2838.78 um (14,331,978 um2, 1.78:1, pending) with the 94 rows that its crossing nets need; 13,969,252 um2 with 77 rows did not detail-route | run50 (72c1723); run38 |
| TX load (`bench_tx_load_pct`) | at least 83.0 | 83.57 (write buffer high-water mark 27 to 28 of 32 words) | run09 |
| coverage, lines and branches | 90% | partition 99.66% and 99.21% on the RTL of 366c2fb and the bench of 0569677 (run59); top 99.77% and 99.49% on the RTL of 989b7cf and the bench of fb07219 (run50). The points missed: `rx_input.v:151`, and in `dpll.v` the error below the 20-bit range (line 107) and the terms' negative saturation (lines 142 and 146), which the rule that an early slot waits leaves out of reach of the bench's errors | run59's partition sign-off, c1a061e; run50's top sign-off, 72c1723 |
| mutants | 26 of 30, 14 of 20 in control | partition 90% of its draw, 95% in control, on the RTL of 366c2fb and the bench of 0569677 (run59); top 90% and 85%, on the RTL of 989b7cf and the bench of fb07219 (run50). Survivors: the partition's `done_end[3]` and `played_words[21]` (see below), `push & room` (equivalent: `make formal` proves that no push meets a full buffer) and `u_playout_fifo.u_write_reset_sync.sync_stage1` never reset, a new synchronizer; the top's draw `tx_framer.v:263` `level[2]` stuck at 1, `rx_input.v:169` `header_pending` stuck at 0 (equivalent under the port's rules: `make formal` proves that `header_pending` is never set), a status counter's saturation (`event_counter.v:16`), `tx_packer.v:298` `dropped_event` never reset, `playout.v:109` the early check's bound moved by one tick, and `rx_input.v:64` `word_index` never reset. The others have no test | run59's partition sign-off, c1a061e; run50's top sign-off, 72c1723 |
| hold buffers, each level | at most 10% of standard-cell area | partition 2.93% (2,027 cells, 33,100 um2); top 0.57% (277 cells, 4,523 um2), each from its worst hold path; SRAM input padding at least +6.005 ns of setup slack at slow (380 pins, 745 cells) against the flow's 0.8 ns margin | own check in run50's `make signoff` (runs/reports/run50_hold_classes.txt); run22, run27 |
| `core_clk` skew across the hierarchy | at most 0.6 ns | 0.557 ns at slow, 0.319 ns at fast: each partition 0.520 ns at slow, top registers 3.048 to 3.332 ns; 1.429 ns in run47, 0.532 ns in run48, 0.543 ns in run49 | own check in run50's `make signoff` (runs/reports/run50_clock_skew.txt); run47, run48, run49 |
| `core_clk` insertion | 5.1 ns from the block pin, 2.7 ns in a partition | 3.389 ns from the block pin, 1.808 to 1.810 ns in a partition (slow) | own check in run50's `make signoff` |
| other clocks | skew 0.5 ns, insertion 2.7 ns | skew at most 0.339 ns (`fs_clk`), insertion at most 1.700 ns (slow) | own check in run50's `make signoff` |
| static IR drop | 1.5% a level | partition 0.13% (1.62 mV) on its worst supply (run59); top 0.25% on VSS, 0.21% on VDD, ideal supplies at its TopMetal2 pins (run50) | run59's partition sign-off, c1a061e; run50's top sign-off, 72c1723 |
| power | reported | partition 62.03 mW (run59), top 328.8 mW with four of run50's partitions, on the workload | run59's partition sign-off, c1a061e; run50's top sign-off, 72c1723 |
| scan shift through every chain | every chain | routed partition: 8 chains, PASS (run59); routed top: 38 chains, 1,455 bits each, 2,726 cycles at 40 ns, PASS (run50) | `make scan-sim` in run59's and run50's `make signoff`; run22, run27 |
| no unknown control output after reset | every control output | none unknown (four-state RTL simulation, 15 ports) | `make xcheck` in run50's `make signoff`; dc725aa |
| flat timing across the hierarchy | not negative | func: setup +0.116 ns at slow (+0.118 ns on the worst path across a partition pin), hold +0.039 ns at fast; shift: setup +12.493 ns at slow, hold +0.039 ns at fast | own check in run50's `make signoff` (runs/reports/run50_flat_timing.txt) |
| signoff | SIGNOFF PASS at both levels, in one release run | not met. run59 (c1a061e): partition **SIGNOFF PASS** (its `--release` run failed only `record` against run53's figures); its top was stopped in detailed route, at 20 violations in the register bank after twelve passes, and was not signed off. run50 (72c1723): partition PASS, top **SIGNOFF OPEN** on the die area alone, with the M4.d and strict antenna faults that its sign-off does not check | run59 (c1a061e); run50 (72c1723) |

### RTL freeze

RTL is frozen at dc725aa, in which the RX skid buffer marks a cut end on the cut datagram's waiting last
word. An RTL change after the freeze needs a reason from a report, the review table or a failing test. Each
change below mends a break of a rule of the interface or the specification, and each of its cases fails on
the RTL before the change and passes after it.

- Ring node (fcd5de6, in layouts from run29 on): a core reset in the ring cycle of a request's last word does
  not start the RESET response in that word's own slot (case `registers`, b9da721). One register is added to
  the top.
- Playout unpacker (b9464ae, in layouts from run29 on): the word that begins in a lost or silently released
  slot and ends in the next datagram carries the blanking word's bits above that datagram's bits, not zeros
  (case `rx_loss`, e504655).
- Partition (2106f93, in layouts from run46 on): seven faults, with their cases from af760e6. The seventh is
  checked by `make tx-reset-view`, since no port shows it. The change adds 11 flops and one clock gate.

  | fault | mend | case |
  |---|---|---|
  | a frame's last six words waited for six words of the next frame, and `desk_align` dropped held words | a word leaves the packer's frame-start window once the words after it stop matching the EAV of line 1; the last word before an align closes the frame | `resets`: marker datagram of a frame whose link stops, and a frame cut at word 1,000 |
  | a frame ending early exactly at a datagram boundary had no marker | a 64-bit word that ends with an SDI word waits for the frame's next word or close | `framing`: 2,752-word frames under `FRAME_WORDS` 2,757 |
  | `rst_core_n` left the last word on `sdi_tx` until the next `tx_wclk` edge | the back end's reset synchronizer takes both pins | `resets`: blanking 0.5 ns after each fall |
  | a missing slot where playout starts or rejoins was played as fill from the next slot's due time, a period late | paced playout begins only at a full slot, and a missing head is released silently | `rx_loss` (`run_playout_timing`): lost slot at a tx reset and after an acquisition |
  | a time gap in the sender's stream made later slots play early | a paced slot more than 8 ticks early waits, with blanking | `rx_loss`: a frame left out with no sequence gap |
  | a rejoin at a frame's short last datagram ran the FIFO empty | blanking is written until the rejoin slot's first word is loaded | `rx_loss`: tx reset ending before a 4-word marker slot |
  | `rst_tx_n` changed `core_clk` state between `core_clk` edges | the `core_clk` side of the playout FIFO and played-word counter takes it through a two-flop synchronizer | `make tx-reset-view` |

  The interface and the specification state these rules: a start or rejoin at the first full slot, the
  8-tick lead, the blanking up to the first loaded word, and playout seeing the tx reset at the second or
  third `core_clk` edge. `rx_loss` and `dpll` check that an early slot waits.
- Playout (989b7cf, in layouts from run48 on): two faults of the lead rule and the rejoin, with their cases
  from 7f3d687. The change adds 64 flops (the reference error and the due time it gives).

  | fault | mend | case |
  |---|---|---|
  | a paced slot waited, with blanking inside a frame, whenever playout ran more than 8 ticks ahead, as it does while the DPLL pulls in against a slow source | a slot waits only when it is also more than 8 ticks earlier than the last played datagram's phase error (0 when late, 0 from each start or rejoin) | `dpll`: channel 3 alone, source 95 ppm slow, gains 12 and 4, `PLAYOUT_DELAY` raised in steps of 6 ticks to an error of -8, then drift past -9 |
  | words of a slot cut by a tx reset near its end left `sdi_tx` after the reset, when the next slot was already due | while the tx side is in reset no queued or requested word is audible | `reset_sweep`: 21 resets of 41 ns in a slot's last 20 to 40 words, playout 12 ticks late |

- Playout (366c2fb, in run59's partition): a tx reset drops the read of a slot that is not being played.
  The change adds 8 flops to the partition. run53's partition and run50's and run54's tops are built from
  the RTL before it.

  | fault | mend | case |
  |---|---|---|
  | a tx reset threw away a slot none of whose words had been played (one waiting for its time after a sender's time gap, or one whose read had started behind a fill slot or behind the last words of the slot before), although it fell due after the tx side was back | the read of such a slot is dropped with its queued and requested words, and the slot stays full, so playout rejoins at it or releases it silently when it falls due; the slot being played is cut | `rx_loss` (177ce6b): a tx reset held while frame 303's first datagram waits after a time gap, and one during the fill of frame 304's lost first datagram while the read of its second has started |

  `rx_loss` (0569677) also covers each stage of the dropped read. A source pauses 60 ticks ahead of each
  frame's second datagram, and 19 tx resets of 41 ns fall while the last 8 to 40 words of the first datagram
  leave `sdi_tx`. Playout must rejoin at the second datagram and play it whole from its time. A reset held
  past the time of a slot that waits after a time gap must release that slot silently and rejoin at the
  next. A `playout.v` whose `drop_push` leaves out `drop_window`, or the cycle of the drop itself, fails
  `rx_loss`.

### Known open items and weaknesses

- Top setup on the ring node's read of the register bank (`u_ring_node.access_index` to
  `u_top_regs/access_rdata[13]`). run54's top misses it by 0.058 ns at slow on one endpoint, where the flow's
  estimate after global routing read +0.791 ns, and run50's top met it by only +0.116 ns against an estimate
  of +0.584 ns. Small drivers of long strip wires read heavier extracted than estimated
  (`u_ring_node.access_index[2]`, a `sg13g2_sdfrbpq_1`, drives 134 fF at 0.85 ns of slew). The setup ECO on
  the extracted detailed route (f67f0aa) sizes that flop up and gives +0.156 ns at sign-off's `slack` check
  alone on run54's layout (run55). No other check and no release run has run on it.
- Die area (pending). The top strip keeps 94 rows (`STRIP_MIN_ROWS`) for the nets that cross it, not the 76
  or 77 that its cells need at 50%, so the die is 14,331,978 um2 against the outline goal of 14,000,000 um2
  (run50). At 77 rows the 1,002 nets that cross x = 3,000 um take 72% of the Metal3 and Metal5 tracks, and
  detailed routing did not converge although global routing showed no overflow (run38, 43,255 violations
  after the first pass). At that cut 240 of the crossing nets are the register bank's own, which straddles
  it, 132 the east `fs_pass` stage's and 84 classifier B's (`runs/reports/run38_top_strip_crossings.txt`).
  Fewer crossing nets, by the order and the extent of the units along the strip, would let the strip shrink.
- Strict antenna deck (pending). run50's top fails on four nets, at ratios of 284.2 to 1270.5 on Metal4
  (`runs/reports/run50_strict_antenna.txt`), each from a partition output into the D pin of a port register,
  while the kit's deck and signoff's `antenna` check pass them. The diode that the route stage puts beside
  every gate that a partition output drives is legalized tens of um away in the port registers' crowded rows,
  and the router may join it only through Metal5, so the Metal4 between the partition pin and the register
  has no diffusion below it while Metal4 is etched. run54's top, built by main's flow on run53's partition,
  passes with seven nets at 200.0 to 201.9, none over the 220 that may stand
  (`runs/reports/run54_top_strict_antenna.txt`). Fixed diodes beside those port registers make the register
  bank above the port rows fail detailed routing (run47's T1, 100 violations after six passes, and run53, 82
  after seven), so they are kept out of the flow as `runs/patches/run53_antenna_spots.patch` (applies at
  08bd0cc) and `runs/patches/run47_t1_antenna_spots.patch` (applies at a995616), which no build or CI step
  applies. run53's partition alone, with its SRAM input diodes, passes
  the strict deck with four nets at 200.4 to 200.9, which may stand
  (`runs/reports/run53_channel_strict_antenna.txt`).
- The kit's extra DRC rules at the top. Signoff's top run leaves them out (`signoff/sdi_gateway.toml`,
  DECKS). South pins of 0.2 x 0.4 um on Metal4, as in run50, break M4.d (0.144 um2) where a route leaves the
  pin by a via at once. The kit's extra deck found three such pins at y = 0.282 um on a top built from 0af84f2
  (run50's flow), not in a run of this project. Main's flow draws them 0.2 x 0.73 um (0.146 um2), and
  `extra_drc` (`make signoff`, `make own-extra-drc`) runs the extra deck on the top with each partition cut
  down to its pins. run54's top has these pins, but its `extra_drc` had not ended, so no built top has a
  result. `extra_drc` leaves out the partition's inside beside the top's metal over it, which only the main
  rules judge at the top.
- `core_clk` skew across the hierarchy is 0.557 ns at slow against 0.6 ns (run50), with each partition
  spreading 0.520 ns, a margin of 43 ps. The trunk's target takes the partition's insertion from run35's
  clock spread report (`PARTITION_CORE_INSERTION`, 1.296 to 1.817 ns at slow), not from the partition that
  the top is built on.
- The partition's `shift` view carries its measured reset timing, not its share of `scan_clk`'s period,
  because `write_timing_model` writes the same arcs for either bound. The top's `shift` SDC bounds the route
  to the partition pin plus the partition's measured tree by the block's share, and flat timing checks the
  sum, but no check holds the top's route to its own share alone.
- Sign-off reads a macro's Liberty by corner, not by mode, so the top's configuration gives `shift` three
  corners of its own (the kit's slow, typical and fast points under other names), whose macro Liberty is the
  partition's `shift` view.
- `make readback` fails on run47's hand-off folder, and no folder has read back clean. In `func` the SDC
  declares `scan_clk` as an idle clock port, by the hand-off generator's design, and the read-back counts a
  clock that sign-off's `func` does not create as a fault. In `shift` `check_setup` finds `rx_wclk0` to
  `rx_wclk3` and `tx_wclk0` to `tx_wclk3` without an input delay, a fault of the hand-off SDC. The script
  also looks for sign-off's `shift` timing under the `func` corners' names, though the top's `shift` has
  its own corners. The generator gives each clock input that a mode does not use the other mode's clock,
  after checking that it times no path there, while the sign-off constraints keep such clocks out, since
  the locked limits give each of these clocks in one mode only.
- The partition's `rtl` check is also run by itself after the sign-off (`rtl-channel-alone`), because inside
  the whole sign-off it has reported 1,185 registers as different under load while passing alone on the
  same netlist (run42). The step passes only on the check's own PASS line for `rtl`. It is the command's
  check run another way, not an independent one, since an equivalence check of the project's own would copy
  the command's. The check passed inside run45's release run and run46's whole sign-off, and no pending row
  stands for it.
- Bench cases. The active-video check does not judge the zero words that a `FRAME_WORDS` above the source's
  frame length plays after the source's frame (the framing run), since the interface allows them. Of the
  outcomes that the interface states where requests meet, a header for p whose slot is released as fill in
  the same or the next cycle has no directed run (the same-cycle case is never reached in the bench). The
  sweeps around the ring node's boundaries check consistency on both sides, not the exact cycle. Coverage,
  mutants and gate-level simulation were not run on the bench with these cases outside CI.
- Mutant survivors without a bench test:
  - `done_end[3]` stuck at 0 (`tx_packer.v:366` on the RTL of 2106f93) lets a datagram count as complete up
    to 8 words before its last word reaches the SRAM. The framer uses that completion only in its request
    condition, where the prefetch and the write-first SRAM priority already hold the header back longer, so
    the end-pointer check looks redundant in every reachable state. A probe over all 12 bench runs (228,405
    cycles) never saw it low while the rest of the condition held, which is simulation evidence, not a
    proof.
  - `played_words[21]` stuck at 0 (`played_counter.v:102` on the RTL of 2106f93) shows only after 2^21 played
    words, 28.24 ms of word clock, which the bench would take 240 to 500 s to simulate against about 60 s
    for all its runs. The register is read-only and cleared only by reset.
  - `u_playout_fifo.u_write_reset_sync.sync_stage1` without its reset from `rst_core_n`. In a core reset that
    flop keeps sampling `rst_tx_n`, so the FIFO's write side leaves reset one `core_clk` edge sooner after
    `rst_core_n` rises, while the rest of the core, which alone writes into it, is still in reset. By this
    reasoning no port sees it, but it is not proved.
  - In the top's draw, `tx_packer.v:298` `dropped_event` never reset. The event flop is loaded from logic
    that the reset clears, so it is 0 after the first `core_clk` edge of the reset, before the counter that
    it feeds leaves reset.
  - `push & room` held at 1 in the RX skid buffer, which `make formal` proves equivalent: by k-induction the
    buffer never takes a word while full under the interface's rules.
- RX tests and the top's mutant draw. The bench's `rx_overflow` run is in the sign-off bench, and
  `rx_cut_ends` cuts copies with no idle cycle on path A, which catches the tail entry's parity check
  inverted in that path. The `dpll` run loses eight datagrams in a row on path A of channel 3, so that every
  slot's time comes from B and its DPLL update is checked. The top's draw mutates one instance at a time,
  and these two runs use channels 0 and 3 only.
- The dropped read of 366c2fb, open points:
  - The reset positions are timed from `sdi_tx`, so the state that each reset meets depends on the FIFO's
    level and the crossing's phase in this bench. The bench cannot see a word in flight, and a change of the
    read pipeline's latency could move every position off the drop without a failure. On the RTL before the
    mend the new resets fail at 8 to 29 words and pass at 30 and 40 words.
  - The reset past a waiting slot's time also passes on the RTL before the mend. There the slot's read runs
    on with its words discarded and the slot is released at the end of that read, not at its time. The
    bench does not see when the slot is released.
  - The resets at a slot's last words are all at the minimum length. A read dropped behind a fill slot
    with a word in flight has no case.
- The mends of 2106f93 and 989b7cf, open points:
  - A frame whose last words could begin the EAV of line 1 waits for the words that decide whether they
    start a frame, or for the next `desk_align`, since a frame start cannot be known sooner. A datagram that
    ends mid-frame exactly on a word boundary is staged one SDI word later, when the frame's next word comes.
  - The packer path of a frame whose last word follows a held exact 64-bit word (a frame length of 1 mod 16
    words) is reached by no bench format (2,752, 1,760, 1,104 and 738 words are not), only by a directed
    simulation outside the repository.
  - A time gap in the sender's stream longer than `PLAYOUT_DELAY` less a datagram period and the network
    delay still reaches the slot after the gap before it has arrived, which is then played as fill.
  - The early-slot wait assumes that the unpacker writes whenever it holds a word and the FIFO has room.
    A sender's time gap of 8 ticks or less is played early and left to the DPLL, and after lost datagrams a
    slot is judged against the phase error of the last datagram played before them.
  - The `dpll` case of 989b7cf reaches an error of -8 by steps of `PLAYOUT_DELAY` and then drifts about one
    tick, where the fault shows after about 640 datagrams (4.2 ms) of pull-in, longer than the bench can
    run. The `reset_sweep` case catches the rejoin fault at seeds 2, 3 and 4, but not at seed 1, because the
    fault needs the cut slot's read to end within a few `core_clk` cycles of playout seeing the reset, which
    timing from the output side reaches only by chance.
  - Starts and rejoins leave `sdi_tx` 9 to 11.5 ticks after their due time in the bench (the FIFO and the
    unpacker ahead of the pin). The interface gives no late bound, and the bench's +19.3 ticks is its own.
  - The `core_clk` view of the played-word counter clears two or three edges after `rst_tx_n` falls, while
    the counts it synchronizes clear at once. It shows no mixed value as long as the pin reaches its
    synchronizer less than a `core_clk` period after the cleared counts reach theirs, which the reset's
    8.695 ns bound gives for the paths that OpenSTA times. The clear-to-output arcs of the flops are not
    timed (OpenSTA's default).
  - The resets run's check that `freq{N}_valid` stays low in a tx reset starts four `core_clk` cycles after
    the pin falls, and the synchronizer takes two or three of them, so an update already in the filter
    leaves one or two cycles of margin.
  - The stall figures of the specification's section on staging overflow come from scratch simulations at
    one seed, whose links start within 400 ns of each other. The bench checks only the 10 us one-link stall.
- Scan chains are stitched by place, so the register that ends a chain follows the layout. In run49 chain 7
  ends on the RX front's `rx_wclk` capture register `capture_data[14]`, a crossing into `scan_out` that the
  crossing list names as `capture_data[*]`, and `crossings` passes on run49's and run50's layouts. A layout
  that ends chain 7 on a register of another kind needs the entry changed.
- `playout_fifo` and `sdi_rx_front` repeat one asynchronous FIFO pattern, except that the playout FIFO's
  `core_clk` side takes `rst_tx_n` through a synchronizer.

The channel is 2.3 times and the top 2 times the planned cell count. The plan's own buffers (40 to 44 words of
64 bits in the staging path, skid buffers, registered SRAM ports and registered ports at both levels) hold
about 6,000 flops a channel, and nothing was padded or cut. `DESKEW_DEPTH` is 16, the accepted value nearest
the top's estimate. The partition is therefore 1230 x 2460.78 um instead of the plan's 1.03 x 1.95 mm (run02,
run03).

Sign-off is the installed `signoff` command, which the project needs and does not wrap. The locked limits
give the partition a planned size of 32,000 cells and the top 24,000, twice the requirements' estimates. We
keep the locked figures and state the measured counts above.

## Building

Tools: the `signoff` command (the project's sign-off, required), OpenROAD with OpenROAD-flow-scripts at
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit at `$PDK_ROOT`. `make model` also
needs rumur (Debian package `rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the partition through global placement with its checks, `signoff run --early` at both levels, the own checks' bad-input tests, the formal proof and `tx-reset-view`. It took 19 min 51 s for c1a061e in the landing's CI, and 37 min 17 s for b08420f in a clean clone with an empty HOME at nice 19, beside run59's partition build |
| `make DESIGN=sdi_channel final views` | the partition from RTL to GDS, then its LEF abstract with input antenna gate areas and a Liberty view for each mode and corner, in `build/sdi_channel` |
| `make DESIGN=sdi_gateway final` | the top from RTL to GDS on the partition's views, in `build/sdi_gateway` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` and `signoff run --release` at each level, the scan and reset simulations, `tx-reset-view`, the partition's `rtl` check run by itself (`rtl-channel-alone`), the own checks, the strict antenna deck, the kit's extra DRC rules on the top's own shapes (`extra_drc`) and `make handoff`. The partition's sign-off and release run go beside the top's build, and the top's sign-off and release run start once both have ended. run50 of 72c1723 took 3 h 9 min with the machine to itself: the partition 52 minutes, its sign-off 1 h 15 min beside the top's build of 1 h 10 min and the partition's release run (47 minutes), the top's sign-off 48 minutes beside its release run and the strict antenna deck (37 minutes), then the checks across the hierarchy (14 minutes) |
| `make own-checks` | flat timing, hold buffer classes, `core_clk` skew and utilization across both levels (Project checks) |
| `make scan-sim DESIGN=...`, `make xcheck`, `make tx-reset-view` | scan shift through every chain, the four-state reset simulation, and the partition's `core_clk` view of its `rst_tx_n` held to `core_clk` edges (Project checks) |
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
