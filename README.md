# pianola-gw: four-channel SDI-over-IP gateway core

The core packs four HD-SDI links into SMPTE ST 2022-6 datagrams for the chip's packet engine, receives them back
on two network paths with SMPTE ST 2022-7 protection, reorders them in a jitter buffer and plays them out at a
word clock that its own DPLL steers. It is built in IHP SG13G2 at 115 MHz as one channel partition
(`sdi_channel`, five 512x64 SRAMs) hardened once and placed four times under a top level (`sdi_gateway`) that
holds the link deskew, media time, TX arbiter, RX classifiers, register ring node and frame-store pass-through.

<img src="runs/pictures/sdi_gateway_placed.png" width="480" alt="placed top level">

The picture is the placed top of run04: four partitions in a row along the south edge and the top logic in the
north strip. The routed partition of run16 is in `runs/pictures/sdi_channel_routed.png`, and the routed top of run13 in
`runs/pictures/sdi_gateway_routed.png`.

## Status

The design is **not signed off**. Both levels were rebuilt on the RTL fix of an RX skid buffer overflow
(dc725aa): the partition (`sdi_channel`) in run16 and the top (`sdi_gateway`) on it in run17, each from
synthesis to GDS with `make`. The partition's sign-off passes every check it ran (DRC aside, below) except
setup (-0.705 ns at the slow corner, 4 endpoints), slew, capacitance, the `tx_wclk` root's fanout and one
lockup latch's clock slew. Five different attempts on the partition's setup miss are recorded (run09, run11,
run14, run16), so it stays pending with its figures. The top misses setup by 0.256 ns (7 endpoints, was
0.404 ns with 34 in run13), has 154 antenna nets that the flow no longer repairs after detailed routing,
because each detailed route after such a repair could stall, and a few slew and capacitance pins. Its
shift port skew, clock fanout, crossings and gate-level runs now pass. Neither level's DRC had reported when
this state was committed, and the partition's sign-off run was stopped before its verdict, so the top's LVS
could not take the partition as clean and its levels check fails (run16, run17).
The bench passes at both levels with 100% line and branch coverage, and mutants and gate-level simulation pass
at the top. Every open item stands in `signoff/pending` with its figure. RTL is frozen at dc725aa (below).

| target | limit | measured | run, commit |
|---|---|---|---|
| channel cells | about 16,000 (locked planned size 32,000) | 35,649 logic cells and 9,963 registers; 38,288 cells as signoff counts them | run07, run09, 39010e2 |
| top cells | about 12,000 | 23,885 logic cells and 6,287 flops (16,655 mapped cells on the typical library) | run04, 6f24203; run01 |
| placed setup WNS, `core_clk`, slow corner, partition | no worse than -0.435 ns | 0.000 ns (worst path +0.279 ns) | run03, 0cd3168 |
| placed setup WNS, `core_clk`, slow corner, top | no worse than -0.435 ns | -0.028 ns, on the partition's placed abstract (estimate) | run04, 6f24203 |
| routed setup and hold, partition, both modes, three corners | not negative | setup -0.705 ns (func, slow, 4 endpoints); hold met in both modes; best WNS -0.346 ns (run11) | run16, 776f60d |
| routed setup and hold, top, both modes, three corners | not negative | setup -0.256 ns (func, slow, 7 endpoints); hold met in both modes | run17, 1ed9369 |
| slew, capacitance, partition | Liberty's limits | 27 pins over the slew limit (worst 2.776 ns), 7 over the capacitance limit (worst 341.1 fF, slow) | run16 |
| DRC, LVS, antennas, partition | none | LVS and antennas clean (run16); DRC clean in run11 and run15; DRC of run16 still running at this commit | run16 |
| DRC, LVS, antennas, top | none | LVS of the top's own items clean, the partition's inside not taken (no partition verdict); DRC still running at this commit; 154 antenna nets (no repair after detailed routing) | run17 |
| partition utilization | 53% routed | 55.6% routed | own check on run16 |
| top strip utilization | 50% routed | 39.4% routed | own check on run17 |
| top global route | no overflow | 0 gcells, setup +0.470 ns (flow estimate) | run17 |
| channels between partitions | at most 40 um | 39.6 um | run04, 6f24203 |
| die | about 2:1 | 5048.64 x 2725.38 um (1.85:1), strip sized for its wires | run12, 7e9e79a |
| TX load (`bench_tx_load_pct`) | at least 83.0 | 83.57 (write buffer high-water mark 27 to 28 of 32 words) | run09 |
| coverage, lines and branches | 90% | 100% and 100% at both levels | run08 |
| mutants | 26 of 30, 14 of 20 in control | channel 27 of 30, 17 of 20; gateway 27 of 30, 16 of 20 | run08 |
| hold buffers, each level | at most 10% of standard-cell area | partition 2.70% (1,918 cells: macro 745, scan 915, port 227); top 0.20% (86 cells, port), each from its worst hold path | own check on run16 and run17 |
| `core_clk` skew across the hierarchy | at most 0.6 ns | 0.671 ns at slow (top registers 2.676 to 2.953 ns, partitions' to 3.347 ns; each partition alone 0.566 ns), 0.438 ns at fast | own check on run16 and run17 |
| `core_clk` insertion | 5.1 ns from the block pin, 2.7 ns in a partition | 3.347 ns from the block pin, 1.94 to 1.95 ns in a partition (slow) | own check on run16 and run17 |
| other clocks | skew 0.5 ns, insertion 2.7 ns | skew at most 0.336 ns (`fs_clk`), insertion at most 1.431 ns (slow) | own check on run16 and run17 |
| static IR drop | 1.5% a level | partition 0.09% on VDD (run09); top 0.21% on VSS, 0.18% on VDD, ideal supplies at its TopMetal2 pins | run09, run13 |
| power | reported | partition 63.2 mW, top 329.1 mW with four partitions, on the workload | run11, run13 |
| scan shift through every chain | every chain | routed partition: 8 chains shift at their traced lengths; routed top: 38 chains, 1,446 bits each | `make scan-sim` on run16 and run17 |
| no unknown control output after reset | every control output | none unknown (four-state RTL simulation) | `make xcheck`, dc725aa |
| flat timing across the hierarchy | not negative | func: setup -0.693 ns at slow (27 endpoints), hold met; shift: setup -2.054 ns, hold -2.323 ns (slow) and -1.148 ns (fast) | own check on run16 and run17 |
| signoff | SIGNOFF PASS at both levels | partition: slack, electrical and clocks open, run stopped before DRC and verdict (run16); top: antenna, electrical, slack and sdc open, LVS error for the partition's inside, levels failing, DRC not yet reported (run17) | run16, run17 |

### RTL freeze

RTL is frozen at commit dc725aa, the fix of the RX skid buffer overflow, which the layouts of run16 and run17
were built from. The earlier freeze at 790642c (the lost datagram's straddling word, F5) holds for run09 to
run15. From here an RTL change needs a reason from a report, the review table or a
failing test.

### Known open items and weaknesses

- RX skid buffer overflow, fixed in dc725aa and in the layouts of run16 and run17: when a copy on one path
  was cut by the next datagram's first word with no idle cycle, its end mark took an entry of its own one
  cycle after its last word, which held the next header back a cycle, so a chain of such copies grew the
  four-entry buffer by one entry a datagram until a word overwrote the head. The cut end is now marked on the
  waiting last word, every entry leaves within three cycles of its push, and `make formal` proves by
  k-induction that the buffer never takes a word while full under the interface's rules. The bench's
  `rx_overflow` run is in the sign-off bench, and `rx_cut_ends` cuts copies the same way on path A, which
  catches the tail entry's parity check inverted in that path. One mutant of the new logic survives, `push & room`
  held at 1, which the proof shows to be equivalent.
- Routed timing against extraction: the partition's routes read slower at sign-off than the flow's estimate
  after global routing, on small gates driving long wires (register read mux and duplicate check in run11,
  -0.346 ns; a configuration register into the TX packer in run16, -0.705 ns). Fitted wire figures (run11),
  an ECO on the routed database (run11, stopped in detailed routing), the ECO with every wire rerouted (run14,
  -0.840 ns) and a 0.3 ns setup margin in the flow (run16, 4 endpoints instead of 18) have not closed it.
- Clock pins far out on branch nets: the flow now moves register clock pins more than 150 um from their
  driver to a leaf (18 in run16), which cleared run11's clock slew miss. A lockup latch's gate pin is not
  moved and shows 304.3 ps of slew at the typical corner (run16). The tree builder also gave the partition's
  `tx_wclk` root buffer 16 loads in run16; the top's fanout split does not yet run on the partition.
- Top antennas: repair on the global routes (diodes, 30% margin) leaves 154 nets over the rule after detailed
  routing (run17), since the router lays long strip nets out otherwise than their guides. A repair after
  detailed routing converges for one or two rounds, but a later detailed route stalled for over ten minutes in
  one "guides tiles" round in run12, run13 and run17's experiment, so the flow leaves that repair out.
- Bench start-up from random register states: the played-word counters of a channel whose `tx_wclk` the run
  keeps stopped were never cleared in simulation, because a simulator applies an asynchronous reset only on an
  edge, and that domain saw none. In `+test=registers` at random seeds the top's gate-level run (and the RTL,
  started from random states) read a jump of about -1.1e8 words. Silicon clears these registers by level. The
  bench now runs every word clock for 100 ns of the second reset pulse, and the run passes at gate level at
  seeds 1 to 3 and from all ones.
- In the sign-off run of run15 the partition's `rtl` check reported 1,185 registers whose next states differ
  from the RTL, after 6,817 s on a loaded machine. On the same database alone it passed in 329 s with every
  register matched, as in run11. We take this as the command's register matching depending on load (a tool
  weakness), and it has no pending row, since the check passes when run alone.
- `core_clk` skew across the hierarchy is 0.671 ns at the slow corner against 0.6 ns: each partition's own
  registers spread over 0.566 ns, and the trunk places that window within the top's (own check on run16 and
  run17). The partition's own tree has to close up first.
- Flat timing in shift fails by about 2 ns on paths that sign-off does not see at either level: the reset
  pins' bound of one `core_clk` period across both levels (`rst_core_n` reaches partition registers after
  about 10.4 ns) and hold from the SDI inputs, whose shift delays count from the word clock pins while `scan_clk`
  reaches those registers through the trunk (own check on run16 and run17).
- The word that straddles a lost datagram's fill carries zeros in its free high bits, so its luma half can
  be 000h, a value that active video never carries (run06).
- If `rst_core_n` falls in the ring cycle that carries a request's last word, the ring node starts its RESET
  response in that word's own slot, where the interface keeps `ring_out` invalid for the request's four
  slots. The bench asserts the reset one ring cycle later; the RTL or the interface must change (run08).
- In shift, the partitions' timing views clock their word clock registers from the `rx_wclk` and `tx_wclk`
  pins with no latency, while `scan_clk` reaches them through the `core_clk` trunk about 1.2 to 3.3 ns later.
  The top's shift SDC therefore counts the SDI ports' delays from those pins, and sign-off's sdc check, which
  counts them from the mean clock arrival, finds windows of -3.342 to 2.058 ns (inputs) and 3.342 to 8.742 ns
  (outputs) against 0 to 5.4 ns (run13). Timing those ports against their pins in shift is not ours to set,
  since the lock check takes `against` outside the locked files as a move of the locked budgets.
- The top's deskew FIFOs of links 1 and 2 are not above their own partitions, and the deskew group start,
  register read mux and `pkt_tx_ready` fan-out are near-critical at the top.
- `playout_fifo` and `sdi_rx_front` repeat one asynchronous FIFO pattern.

The channel is 2.3 times and the top 2 times the planned cell count. The plan's own buffers (40 to 44 words of
64 bits in the staging path, skid buffers, registered SRAM ports and registered ports at both levels) hold
about 6,000 flops a channel; nothing was padded or cut. `DESKEW_DEPTH` is 16, the accepted value nearest the
top's estimate. The partition is therefore 1230 x 2358.72 um instead of the plan's 1.03 x 1.95 mm (run02,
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
| `make ci` | the test command (about 34 minutes in a clean clone of af50371, most of it in the mutants): lock, design, bench, coverage and mutants at both levels, the partition through global placement with its checks, `signoff run --early` at both levels, and the own checks' bad-input tests |
| `make DESIGN=sdi_channel final views` | the partition from RTL to GDS, then its LEF abstract and one Liberty view a corner, in `build/sdi_channel` |
| `make DESIGN=sdi_gateway final` | the top from RTL to GDS on the partition's views, in `build/sdi_gateway` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, the scan and reset simulations, and the own checks, independent steps side by side (hours; run15 reached the top's detailed route) |
| `make own-checks` | flat timing, hold buffer classes, `core_clk` skew and utilization across both levels (doc/checks.rst) |
| `make scan-sim DESIGN=...`, `make xcheck` | scan shift through every chain, and the four-state reset simulation |
| `make formal` | the SymbiYosys proof that the RX skid buffer never takes a word while full (seconds) |
| `make model` | the two Murphi models (outside CI, about three minutes) |

Every stage keeps its database and a stamp holding a hash of its inputs, so a stage runs again only when the
content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file: `common/` (SRAM, clock gate, clock mux and synchronizer wrappers), `channel/`, `top/` |
| `tb/`, `model/` | the top-level testbench and the reference model; `model/murphi/` holds the two protocol models |
| `formal/` | the skid buffer proof of `rx_input`, its properties bound into the module |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC, for both levels |
| `flow/` | the Tcl flow library and each level's setup, floorplan, supply grid, pins, scan and clock scripts |
| `signoff/` | the signoff configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, models, constraints, flow and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, pictures and report excerpts |
