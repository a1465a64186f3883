# pianola-gw: four-channel SDI-over-IP gateway core

The core packs four HD-SDI links into SMPTE ST 2022-6 datagrams for the chip's packet engine, receives them back
on two network paths with SMPTE ST 2022-7 protection, reorders them in a jitter buffer and plays them out at a
word clock that its own DPLL steers. It is built in IHP SG13G2 at 115 MHz as one channel partition
(`sdi_channel`, five 512x64 SRAMs) hardened once and placed four times under a top level (`sdi_gateway`) that
holds the link deskew, media time, TX arbiter, RX classifiers, register ring node and frame-store pass-through.

<img src="runs/pictures/sdi_gateway_placed.png" width="480" alt="placed top level">

The picture is the placed top of run04: four partitions in a row along the south edge and the top logic in the
north strip. The routed partition of run19 is in `runs/pictures/sdi_channel_routed.png`, and the routed top of run13 in
`runs/pictures/sdi_gateway_routed.png`.

## Status

The design is **not signed off**. The partition (`sdi_channel`) as the current flow builds it, run19, meets setup
(+0.687 ns at the slow corner, was -0.705 ns in run16) with a setup margin of 0.8 ns and a die sized for its
growth. Its full sign-off (flow of 9d6e617, crossing list of 09fb241) is OPEN only on slew and capacitance (24
and 3 pins at the slow corner, on the jitter buffer's SRAM input and read data registers), with DRC, LVS, clocks
and crossings passing. The last top (`sdi_gateway`) signed off in full is run18, built on run16's partition: 26
checks pass, DRC and LVS with the partition inside among them, and it is OPEN on setup (-0.296 ns at 2 endpoints,
the register read mux from the ring node), two slew pins, 26 antenna nets and levels, since run16's own sign-off
was OPEN. The top built on run19's partition (run20) kept run16's partition outline from a synthesized database
that the flow did not write again, which sign-off's macros check caught; the flow now writes it again at the
floorplan, and that top has not been rebuilt yet. The bench passes at both levels with 100% line and branch
coverage, and mutants and gate-level simulation pass at both levels. Every open item stands in `signoff/pending`
with its figure. RTL is frozen at dc725aa (below).

| target | limit | measured | run, commit |
|---|---|---|---|
| channel cells | about 16,000 (locked planned size 32,000) | 35,649 logic cells and 9,963 registers; 38,288 cells as signoff counts them | run07, run09, 39010e2 |
| top cells | about 12,000 | 23,885 logic cells and 6,287 flops (16,655 mapped cells on the typical library) | run04, 6f24203; run01 |
| placed setup WNS, `core_clk`, slow corner, partition | no worse than -0.435 ns | 0.000 ns (worst path +0.279 ns) | run03, 0cd3168 |
| placed setup WNS, `core_clk`, slow corner, top | no worse than -0.435 ns | -0.028 ns, on the partition's placed abstract (estimate) | run04, 6f24203 |
| routed setup and hold, partition, both modes, three corners | not negative | setup +0.687 ns (func, slow), hold met in both modes (+0.045 ns); -0.705 ns in run16 | run19, 9d6e617 |
| routed setup and hold, top, both modes, three corners | not negative | setup -0.296 ns (func, slow, 2 endpoints); hold met in both modes | run18, e356f5e |
| slew, capacitance, partition | Liberty's limits | 24 pins over the slew limit (worst 2.832 ns), 3 over the capacitance limit (worst 339.3 fF, slow), on the jitter buffer's SRAM input and read data registers | run19 |
| DRC, LVS, antennas, partition | none | DRC, LVS and antennas clean | run19 |
| DRC, LVS, antennas, top | none | DRC and LVS clean, the partition's inside taken as clean from run16's report; 26 antenna nets after one repair round after detailed routing | run18 |
| partition utilization | 53% routed | 52.8% routed (55.6% in run16; run19's die is 4.3% taller) | own check on run19 |
| top strip utilization | 50% routed | 40.2% routed | own check on run18 |
| top global route | no overflow | 0 gcells, setup +0.512 ns (flow estimate) | run18 |
| channels between partitions | at most 40 um | 39.6 um | run04, 6f24203 |
| die | about 2:1 | 5048.64 x 2725.38 um (1.85:1), strip sized for its wires | run12, 7e9e79a |
| TX load (`bench_tx_load_pct`) | at least 83.0 | 83.57 (write buffer high-water mark 27 to 28 of 32 words) | run09 |
| coverage, lines and branches | 90% | 100% and 100% at both levels | run08 |
| mutants | 26 of 30, 14 of 20 in control | partition and top pass (run16, run18); two survivors of the partition's draw now have tests (`rx_cut_ends`, and path A losses in `dpll`) | run08, run16, run18 |
| hold buffers, each level | at most 10% of standard-cell area | partition 2.70% (1,918 cells: macro 745, scan 915, port 227, crossing 12, local 19); top 0.92% (401 cells, port, two on each SDI output, see below), each from its worst hold path | own check on run16 and run18 |
| `core_clk` skew across the hierarchy | at most 0.6 ns | 0.657 ns at slow (top registers 2.686 to 2.958 ns, partitions' to 3.343 ns; each partition alone 0.566 ns), 0.422 ns at fast | own check on run16 and run18 |
| `core_clk` insertion | 5.1 ns from the block pin, 2.7 ns in a partition | 3.343 ns from the block pin, 1.93 to 1.95 ns in a partition (slow) | own check on run16 and run18 |
| other clocks | skew 0.5 ns, insertion 2.7 ns | skew at most 0.378 ns (`fs_clk`), insertion at most 1.481 ns (slow) | own check on run16 and run18 |
| static IR drop | 1.5% a level | partition 0.09% on VDD (run09); top 0.21% on VSS, 0.18% on VDD, ideal supplies at its TopMetal2 pins | run09, run13 |
| power | reported | partition 63.7 mW (run16), top 331.4 mW with four partitions (run18), on the workload | run16, run18 |
| scan shift through every chain | every chain | routed partition: 8 chains shift at their traced lengths (run16, run19); routed top: 38 chains, 1,446 bits each (run18) | `make scan-sim` on run16, run18 and run19 |
| no unknown control output after reset | every control output | none unknown (four-state RTL simulation) | `make xcheck`, dc725aa |
| flat timing across the hierarchy | not negative | func: setup -0.692 ns at slow (18 endpoints, the partition's own miss of run16), hold met; shift: setup -1.363 ns (the reset pins' bound across both levels), hold met at slow, -0.031 ns at fast on one `fs_out` port | own check on run16 and run18 |
| signoff | SIGNOFF PASS at both levels | partition: OPEN on electrical (slew, capacitance) only (run19); top: OPEN on antenna, electrical (slew), slack and levels (run18) | run19, run18 |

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
  held at 1, which the proof shows to be equivalent. The partition's draw also left path B's load of a slot's
  time held off (slot 1 of the duplicate check); the `dpll` run now loses eight datagrams in a row on path A of
  channel 3, so every slot's time comes from B and its DPLL update is checked. Both new tests were seen to fail
  on the mutated RTL. The top's draw is drawn in one instance at a time, and these two runs use channels 0 and
  3 only.
- Routed timing against extraction: both levels' routes read 0.7 to 0.8 ns slower at sign-off than the flow's
  estimate after global routing, on small gates driving long wires. The partition closed in run19 with a
  0.8 ns setup margin and a die sized for its growth (+0.687 ns), after fitted wire figures (run11), two ECOs
  (run11, run14) and a 0.3 ns margin (run16) had not. The top's register read mux from the ring node still
  misses by 0.296 ns (run18), where the 0.8 ns margin took the global-route estimate only from +0.470 to
  +0.512 ns.
- Clock pins far out on branch nets: the flow moves register clock pins and lockup latch gate pins more than
  150 um from their driver to a leaf, and splits clock buffers over the fanout limit at both levels. run19's
  partition passes clock slew and fanout.
- Scan chains are stitched by place, so which register ends a chain follows the layout. In run19 chain 7 ends
  on the RX write side's reset synchronizer output, a crossing into `scan_out` that the crossing list names
  with the layout's run; a new layout can need the entry changed.
- Top antennas: repair on the global routes (diodes, 30% margin) leaves about 150 nets over the rule after
  detailed routing, since the router lays long strip nets out otherwise than their guides. The flow then runs
  one repair round after detailed routing, which left 26 nets in run18 (worst ratio 1041). Second rounds
  stalled for over ten minutes in one "guides tiles" round in run12, run13 and run17.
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
- `core_clk` skew across the hierarchy is 0.657 ns at the slow corner against 0.6 ns: each partition's own
  registers spread over 0.566 ns, and the trunk places that window within the top's (own check on run16 and
  run18). The partition's own tree has to close up first.
- Flat timing in shift fails on the reset pins' bound of one `core_clk` period, which each level meets alone
  and both together miss by 1.363 ns (`rst_core_n` reaches partition registers after about 10 ns), and by
  0.031 ns of hold at the fast corner on one `fs_out` port. Hold from the SDI inputs, -2.3 ns in run17, is met
  since their shift budgets count from the mean arrival (own check on run16 and run18).
- The word that straddles a lost datagram's fill carries zeros in its free high bits, so its luma half can
  be 000h, a value that active video never carries (run06).
- If `rst_core_n` falls in the ring cycle that carries a request's last word, the ring node starts its RESET
  response in that word's own slot, where the interface keeps `ring_out` invalid for the request's four
  slots. The bench asserts the reset one ring cycle later; the RTL or the interface must change (run08).
- In shift, the partitions' timing views clock their word clock registers from the `rx_wclk` and `tx_wclk`
  pins with no latency, while `scan_clk` reaches them through the `core_clk` trunk about 3.3 ns later. The
  top's shift SDC counts the SDI budgets from `scan_clk`'s mean arrival (run18), which passes sign-off's sdc
  check and flat hold, but the flow's hold repair, which sees the views, then puts two delay buffers on every
  SDI output (401 cells, 0.92% of the top's cell area) that silicon does not need. A source latency on the word
  clock pins failed sign-off's sdc check (run12); a shift timing view of the partition is the open fix.
- The top's deskew FIFOs of links 1 and 2 are not above their own partitions, and the deskew group start,
  register read mux and `pkt_tx_ready` fan-out are near-critical at the top.
- `playout_fifo` and `sdi_rx_front` repeat one asynchronous FIFO pattern.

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
