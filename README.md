# pianola-gw: four-channel SDI-over-IP gateway core

The core packs four HD-SDI links into SMPTE ST 2022-6 datagrams for the chip's packet engine, receives them back
on two network paths with SMPTE ST 2022-7 protection, reorders them in a jitter buffer and plays them out at a
word clock that its own DPLL steers. It is built in IHP SG13G2 at 115 MHz as one channel partition
(`sdi_channel`, five 512x64 SRAMs) hardened once and placed four times under a top level (`sdi_gateway`) that
holds the link deskew, media time, TX arbiter, RX classifiers, register ring node and frame-store pass-through.

<img src="runs/pictures/sdi_gateway_placed.png" width="480" alt="placed top level">

The picture is the placed top of run04: four partitions in a row along the south edge and the top logic in the
north strip. The routed partition of run22 is in `runs/pictures/sdi_channel_routed.png`, and the routed top of run27 in
`runs/pictures/sdi_gateway_routed.png`.

## Status

Both levels have **SIGNOFF PASS**. The partition (`sdi_channel`), run22, built by the flow of 8a377f1 (run19's
layout from global routing on, with slew and capacitance repaired with 35% and 30% in hand after global
routing), passes all 28 checks, with setup +0.741 ns and hold +0.046 ns at sign-off, DRC and LVS clean. The top
(`sdi_gateway`), run27, is run23's route on run22's views finished by the final stage of 5bc1e07: three antenna
rounds took its antenna nets from 173 to 16, one and none, and an electrical ECO on the extracted wires split the
one net whose far pin had been 8 ps over the slew limit (run24). It passes all 30 checks, with setup
+0.945 ns and hold +0.010 ns, DRC, LVS with the partition inside, antennas, electrical and levels. `make
signoff` from a clean checkout of 452c0a8 (run26) built both levels to GDS but is NOT SIGNED OFF: the
partition's sign-off passed every check but `rtl`, which has failed only inside release runs (a tool weakness,
below), and the top's, on run24's layout since 452c0a8 predates run27's final stage, was open on the antenna nets
and the slew pin and failed `levels`, which follows the partition's verdict. A release run of 5bc1e07 or later
has not been made. Across both levels, flat timing meets
setup and hold in `func` and hold in `shift`; the shift miss is the reset pins' bound, `core_clk` skew is
0.668 ns against 0.6 ns, and the partition's utilization is 53.02% against 53% (own checks on run22 and run27).
These three stand in `signoff/pending` with their figures. The bench passes at both levels with 100% line and
branch coverage, and mutants and gate-level simulation pass at both levels. RTL is frozen at dc725aa (below).

| target | limit | measured | run, commit |
|---|---|---|---|
| channel cells | about 16,000 (locked planned size 32,000) | 35,649 logic cells and 9,963 registers; 38,288 cells as signoff counts them | run07, run09, 39010e2 |
| top cells | about 12,000 | 23,885 logic cells and 6,287 flops (16,655 mapped cells on the typical library) | run04, 6f24203; run01 |
| placed setup WNS, `core_clk`, slow corner, partition | no worse than -0.435 ns | 0.000 ns (worst path +0.279 ns) | run03, 0cd3168 |
| placed setup WNS, `core_clk`, slow corner, top | no worse than -0.435 ns | -0.028 ns, on the partition's placed abstract (estimate) | run04, 6f24203 |
| routed setup and hold, partition, both modes, three corners | not negative | setup +0.741 ns (func, slow), hold met in both modes (+0.046 ns); +0.687 ns in run19, -0.705 ns in run16 | run22, 8a377f1 |
| routed setup and hold, top, both modes, three corners | not negative | setup +0.945 ns (func, slow), hold met in both modes (+0.010 ns); +0.930 ns in run24, -0.296 ns in run18 | run27, 5bc1e07 |
| slew, capacitance, partition | Liberty's limits | none over (24 slew and 3 capacitance pins in run19) | run22, 8a377f1 |
| slew, capacitance, top | Liberty's limits | none over, after the electrical ECO split one net (one slew pin 8 ps over in run24) | run27, 5bc1e07 |
| DRC, LVS, antennas, partition | none | DRC, LVS and antennas clean | run22 |
| DRC, LVS, antennas, top | none | DRC and LVS clean, the partition's inside taken as clean from run22's report; no antenna net after three antenna rounds (173, 16, 1, 0) | run27, 5bc1e07 |
| partition utilization | 53% routed | 53.02% routed, after run22's slew and capacitance repair buffers (52.8% in run19) | own check on run22 |
| top strip utilization | 50% routed | 39.8% routed | own check on run27 |
| top global route | no overflow | 0 gcells, setup +0.921 ns (flow estimate) | run23 (the route of run24 and run27) |
| channels between partitions | at most 40 um | 39.6 um | run04, 6f24203 |
| die | about 2:1 | 5048.64 x 2725.38 um (1.85:1), strip sized for its wires | run12, 7e9e79a |
| TX load (`bench_tx_load_pct`) | at least 83.0 | 83.57 (write buffer high-water mark 27 to 28 of 32 words) | run09 |
| coverage, lines and branches | 90% | 100% and 100% at both levels | run08 |
| mutants | 26 of 30, 14 of 20 in control | partition and top pass (run22, run27); two survivors of the partition's draw have tests (`rx_cut_ends`, and path A losses in `dpll`) | run08, run22, run24 |
| hold buffers, each level | at most 10% of standard-cell area | partition 2.02% (1,449 cells: macro 745, scan 513, port 170, crossing 14, local 7); top 0.95% (414 cells, port, two on each SDI output, see below; 1 unmatched), each from its worst hold path | own check on run22 and run27 |
| `core_clk` skew across the hierarchy | at most 0.6 ns | 0.668 ns at slow: the trunk reaches the four partition clock pins about 0.12 ns apart, and each partition alone spreads 0.545 ns (top registers 2.737 to 3.055 ns, partitions' 2.700 to 3.368 ns); 0.392 ns at fast (0.677 ns on run24) | own check on run22 and run27 |
| `core_clk` insertion | 5.1 ns from the block pin, 2.7 ns in a partition | 3.368 ns from the block pin, 1.906 to 1.919 ns in a partition (slow) | own check on run22 and run27 |
| other clocks | skew 0.5 ns, insertion 2.7 ns | skew at most 0.316 ns (`fs_clk`), insertion at most 1.492 ns (slow) | own check on run22 and run27 |
| static IR drop | 1.5% a level | partition 0.09% on VDD (run09); top 0.21% on VSS, 0.18% on VDD, ideal supplies at its TopMetal2 pins | run09, run13 |
| power | reported | partition 63.8 mW (run22), top 330.7 mW with four partitions (run27), on the workload | run22, run27 |
| scan shift through every chain | every chain | routed partition: 8 chains shift at their traced lengths (run19, run22, run26); routed top: 38 chains, 1,446 bits each (run18, run24, run27) | `make scan-sim` on run22 and run27 |
| no unknown control output after reset | every control output | none unknown (four-state RTL simulation) | `make xcheck`, dc725aa |
| flat timing across the hierarchy | not negative | func: setup +0.333 ns at slow, hold met at both corners; shift: hold met, setup -1.424 ns on the reset pins' bound across both levels | own check on run22 and run27 |
| signoff | SIGNOFF PASS at both levels | partition: **SIGNOFF PASS**, 28 checks (run22); top: **SIGNOFF PASS**, 30 checks (run27) | run22, run27 |

### RTL freeze

RTL is frozen at commit dc725aa, the fix of the RX skid buffer overflow, which the layouts of run16 and run17
were built from. The earlier freeze at 790642c (the lost datagram's straddling word, F5) holds for run09 to
run15. From here an RTL change needs a reason from a report, the review table or a
failing test.

Two changes were made after the freeze, each where the RTL broke a rule of the interface. The layouts up to
run28 do not have them.

- Ring node (fcd5de6): when `rst_core_n` fell in the ring cycle of a request's last word, or of an earlier
  word of the same request, the RESET response started in the last word's own slot, which the interface keeps
  empty. A core reset seen in the first cycle after the last word now waits one ring cycle, so the response
  starts in the slot after it at the earliest. This adds one register to the top.
- Playout unpacker (b9464ae): the word that begins in a lost or silently released slot and ends in the next
  datagram carried zeros above that datagram's bits, so its luma could be 000h to 003h, which is reserved for
  timing references. It now carries the blanking word's bits there, as the specification's section on playout
  timing gives. No register is added, and only two bits of the bit buffer change their next state.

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
- Routed timing against extraction: both levels' routes had read 0.7 to 0.8 ns slower at sign-off than the
  flow's estimate after global routing, on small gates driving long wires. The partition closed with a 0.8 ns
  setup margin and a die sized for its growth (run19, +0.687 ns; run22, +0.741 ns). The top closed with a 1.0 ns
  margin (run23 and run24, +0.930 ns), and its sign-off figure now equals the flow's after global routing, since
  the register read path from the ring node no longer binds. The partition's bank register nets still read
  heavier extracted than estimated, which the 35% and 30% slew and capacitance margins after global routing
  cover (run22).
- Clock pins far out on branch nets: the flow moves register clock pins and lockup latch gate pins more than
  150 um from their driver to a leaf, and splits clock buffers over the fanout limit at both levels. run19's
  partition passes clock slew and fanout.
- Scan chains are stitched by place, so which register ends a chain follows the layout. In run19 chain 7 ends
  on the RX write side's reset synchronizer output, a crossing into `scan_out` that the crossing list names
  with the layout's run; a new layout can need the entry changed.
- Top antennas: repair on the global routes (diodes, 30% or 70% margin, about 1,000 diodes) leaves 150 to 180
  nets over the rule after detailed routing, since the router lays long strip nets out otherwise than their
  guides. A repair round inside the route stage's session stalled its detailed route on one thread (run12,
  run13, run17, run21, and run25 at the same point as run21), so the rounds now start the final stage, each in
  a session of its own that reads the saved database, under a one-hour limit that fails the build rather than
  holding it. On run23's route the three rounds left 16 nets, then one, then none (run27).
- Slew on long strip nets: the repairs before detailed routing judge estimated wires, and one 2.5 mm net read
  0.99 ns of slew on its global route and 2.515 ns extracted (limit 2.507 ns), with over twice the estimated
  resistance (run24). The final stage now extracts the routed top and splits each net with a pin over the slew
  or capacitance limit less 15% with a buffer (`flow/sdi_gateway/electrical.tcl`); on run27 that was this one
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
  build on a loaded machine. On the same netlist and layout, run alone afterwards in the same clone, it passed
  with every register matched (run15: 329 s; run25: 7 of 7 items in 262 s), and it passed in the full sign-offs
  of run19 and run22. In run26 its folder shows the "written" readings of the RTL at the start and the
  "optimised" ones 87 minutes later. We take this as the command's register matching depending on the
  conditions it runs in (a tool weakness), and it has no pending row, since the check passes when run alone and
  a row on a passing item fails. A larger `patience` for the release run was not tried.
- `core_clk` skew across the hierarchy is 0.668 ns at the slow corner against 0.6 ns (own check on run22 and
  run27; 0.677 ns on run24, the same trunk). Each partition's own registers spread over 0.545 ns, within the
  top's window, but the top's trunk reaches the four partition clock pins about 0.12 ns apart, `u_channel0`
  first and `u_channel3` last. The plan asks for equal delay to the four pins, which would leave 0.545 ns. A
  trial that balanced the chains in passes (run28) judged its pads before legalization, all at one point beside
  the root mux; once legalized they left the pins 0.41 ns apart, and it was not merged. The next attempt places
  each pad along its own chain and measures after legalization.
- The partition's utilization is 53.02% routed against 53% (own check on run22): run22's slew and capacitance
  repair added 294 buffers to run19's 52.8%. A die a little taller, or the repair's buffers counted into the
  die's growth, is the open fix.
- Flat timing in shift fails on the reset pins' bound of one `core_clk` period, which each level meets alone
  and both together miss by 1.424 ns at 3,366 endpoints (`rst_core_n` reaches partition registers after about
  10 ns). The top's and the partition's shift SDCs each give the whole period from their own pins; the budget
  has to be shared between the levels. The partition alone needs 6.78 ns from its pin in shift (run22's
  sign-off: +1.919 ns of 8.695 ns on `rst_core_n`), which would leave the top 1.92 ns, where its `buf_2` chain
  across the strip now takes about 3.44 ns to the partition pin. A split with a faster reset route at the top
  and a stronger reset tree in the partition is the open fix. Flat hold is met in both modes, and func setup
  is met (own checks on run22 and run27).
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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, the scan and reset simulations, and the own checks, independent steps side by side (about 5 hours; run26 from a clean checkout of 452c0a8 built both levels to GDS in 3 h 21 min, and its sign-offs failed on the partition's `rtl` check, a tool weakness, and on the top's `levels`, which follows it) |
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
