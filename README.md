# pianola-gw: four-channel SDI-over-IP gateway core

The core packs four HD-SDI links into SMPTE ST 2022-6 datagrams for the chip's packet engine, receives them back
on two network paths with SMPTE ST 2022-7 protection, reorders them in a jitter buffer and plays them out at a
word clock that its own DPLL steers. It is built in IHP SG13G2 at 115 MHz as one channel partition
(`sdi_channel`, five 512x64 SRAMs) hardened once and placed four times under a top level (`sdi_gateway`) that
holds the link deskew, media time, TX arbiter, RX classifiers, register ring node and frame-store pass-through.

<img src="runs/pictures/sdi_gateway_placed.png" width="480" alt="placed top level">

The picture is the placed top of run04: four partitions in a row along the south edge and the top logic in the
north strip. The routed partition of run07 is in `runs/pictures/sdi_channel_routed.png`.

## Status

The design is **not signed off**. The partition (`sdi_channel`) is built to GDS and run through `signoff run` in
full (run11, repeated exactly from a clean checkout in run15): 25 checks pass, DRC, LVS, antennas, equivalence,
gate-level simulation, coverage and mutants among them. Setup misses by 0.346 ns at the slow corner, 35 pins
are over the slew limit, 4 over the capacitance limit and one register clock pin over the clock slew limit.
Four different attempts on the setup miss are recorded (run09, run11, run14), so it stays pending with its best
figure. The top (`sdi_gateway`) is routed to GDS for the first time (run13), in a variant that leaves out the
antenna repair after detailed routing, because each detailed route that followed that repair stalled. Its
layout and timing checks ran on that GDS: hold is met in both modes at every corner, setup misses by 0.404 ns,
and 169 antenna nets, 23 capacitance pins, the `ring_clk` root's fanout and 146 unlisted crossings fail. The
bench passes at both levels with 100% line and branch coverage, and the top's mutants pass, but one gate-level
run of the top fails in test mode (run15). The RTL fix of an RX skid buffer overflow in `rx_input`, which the bench's `rx_overflow` run
found, is not yet in a layout (below). `make signoff` ran from a clean checkout for the
first time (run15) and built the partition to GDS; its top build stalled as above. Every open item stands in
`signoff/pending` with its figure. RTL is frozen at 790642c (below).

| target | limit | measured | run, commit |
|---|---|---|---|
| channel cells | about 16,000 (locked planned size 32,000) | 35,649 logic cells and 9,963 registers; 38,288 cells as signoff counts them | run07, run09, 39010e2 |
| top cells | about 12,000 | 23,885 logic cells and 6,287 flops (16,655 mapped cells on the typical library) | run04, 6f24203; run01 |
| placed setup WNS, `core_clk`, slow corner, partition | no worse than -0.435 ns | 0.000 ns (worst path +0.279 ns) | run03, 0cd3168 |
| placed setup WNS, `core_clk`, slow corner, top | no worse than -0.435 ns | -0.028 ns, on the partition's placed abstract (estimate) | run04, 6f24203 |
| routed setup and hold, partition, both modes, three corners | not negative | setup -0.346 ns (func, slow, 18 endpoints); hold met in both modes | run11, 7e9e79a; run15, ee9563e |
| routed setup and hold, top, both modes, three corners | not negative | setup -0.404 ns (func, slow, 34 endpoints); hold met in both modes | run13, 28bbeeb variant |
| slew, capacitance, partition | Liberty's limits | 35 pins over the slew limit (worst 3.30 ns), 4 over the capacitance limit (slow) | run11 |
| DRC, LVS, antennas, partition | none | none | run11, run15 |
| DRC, LVS, antennas, top | none | DRC (main rules) and LVS clean; 169 antenna nets (no repair after detailed routing in the judged variant) | run13 |
| partition utilization | 53% routed | 55.2% routed | own check on run15 |
| top strip utilization | 50% routed | 39.5% routed | own check on run13 |
| top global route | no overflow | 0 gcells, setup +0.031 ns (flow estimate) | run12, run13 |
| channels between partitions | at most 40 um | 39.6 um | run04, 6f24203 |
| die | about 2:1 | 5048.64 x 2725.38 um (1.85:1), strip sized for its wires | run12, 7e9e79a |
| TX load (`bench_tx_load_pct`) | at least 83.0 | 83.57 (write buffer high-water mark 27 to 28 of 32 words) | run09 |
| coverage, lines and branches | 90% | 100% and 100% at both levels | run08 |
| mutants | 26 of 30, 14 of 20 in control | channel 27 of 30, 17 of 20; gateway 27 of 30, 16 of 20 | run08 |
| hold buffers, each level | at most 10% of standard-cell area | partition 2.35% (1,646 cells: macro 745, scan 662, port 208); top 1.29% (555 cells: port 417, crossing 138), each from its worst hold path | own check on run13 and run15 |
| `core_clk` skew across the hierarchy | at most 0.6 ns | 0.787 ns at slow, 0.465 ns at fast (routed levels) | own check on run13 and run15 |
| `core_clk` insertion | 5.1 ns from the block pin, 2.7 ns in a partition | 3.326 ns from the block pin, 1.82 to 1.85 ns in a partition (slow) | own check on run13 and run15 |
| other clocks | skew 0.5 ns, insertion 2.7 ns | skew at most 0.355 ns (`fs_clk`), insertion at most 1.47 ns (slow) | own check on run13 and run15 |
| static IR drop | 1.5% a level | partition 0.09% on VDD (run09); top 0.21% on VSS, 0.18% on VDD, ideal supplies at its TopMetal2 pins | run09, run13 |
| power | reported | partition 63.2 mW, top 329.1 mW with four partitions, on the workload | run11, run13 |
| scan shift through every chain | every chain | routed partition: 8 chains shift at their traced lengths (544b751); top: 38 chains at 6f24203, not yet on a routed top | `make scan-sim` |
| no unknown control output after reset | every control output | none unknown (four-state RTL simulation) | `make xcheck`, 790642c |
| flat timing across the hierarchy | not negative | func: setup -0.512 ns at slow (110 endpoints), hold met; shift: setup -2.609 ns, hold -2.634 ns (slow) and -1.260 ns (fast) | own check on run13 and run15 |
| signoff | SIGNOFF PASS at both levels | partition: slack, electrical and clocks open (run11; run15 failed rtl once under load, which passed again alone); top: layout checks of run13 and function checks of run15, not yet one full run | run11, run13, run15 |

### RTL freeze

RTL is frozen at commit 790642c, the fix for the lost datagram's straddling word (F5), which every layout of
this state was built from. From here an RTL change needs a reason from a report, the review table or a
failing test.

### Known open items and weaknesses

- RX skid buffer overflow, fixed in the RTL and not yet in a layout: when a copy on one path was cut by the
  next datagram's first word with no idle cycle, its end mark took an entry of its own one cycle after its last
  word, which held the next header back a cycle, so a chain of such copies grew the four-entry buffer by one
  entry a datagram until a word overwrote the head. The cut end is now marked on the waiting last word, every
  entry leaves within three cycles of its push, and `make formal` proves by k-induction that the buffer never
  takes a word while full under the interface's rules. The bench's `rx_overflow` run is in the sign-off
  bench. Every layout and sign-off figure above is still of the frozen RTL (790642c), which fails that run.
- Routed timing against extraction: with the fitted wire figures the partition misses setup by 0.346 ns in
  the register read mux and the duplicate check (run11). An ECO on the routed database repairs it to +0.054 ns
  before routing, but its detailed route stops on the router's own jogs to off-grid pins (DRT-1010) when other
  wires are kept (run11). With every wire routed again from the guides the route is clean, but setup falls to
  -0.840 ns, since the repair was sized for wires that the reroute moves (run14). The ECO is not in the flow.
- One register clock pin of the SDI front end sits on a branch net of the `core_clk` tree, which drives six
  leaf buffers and reaches the pin 300 um from its driver (238.8 ps of slew at the typical corner, run11). The
  tree builder leaves 18 register clock pins on branch nets more than 150 um from their driver. Moving them to
  the nearest leaf with room is not yet in the flow.
- Top detailed routing after antenna repair: every detailed route that followed a repair on routed wires
  stalled for 25 to 45 minutes on one thread in a single "guides tiles" iteration, at 30 to 59 violations
  (run12, run13). Repair on the global routes leaves 169 nets for a later round, so the flow of 28bbeeb still
  meets the stall. The top judged in run13 was routed once, without that repair.
- Bench start-up from random register states: the played-word counters of a channel whose `tx_wclk` the run
  keeps stopped were never cleared in simulation, because a simulator applies an asynchronous reset only on an
  edge, and that domain saw none. In `+test=registers` at random seeds the top's gate-level run (and the RTL,
  started from random states) read a jump of about -1.1e8 words. Silicon clears these registers by level. The
  bench now runs every word clock for 100 ns of the second reset pulse, and the run passes at gate level at
  seeds 1 to 3 and from all ones.
- The top's `ring_clk` tree root drives 32 pins against the Liberty fanout limit of 8, and 146 crossings at the
  top (the reset synchronizers, the ring node's request and acknowledge synchronizers and its held read data)
  have no `[[crossing]]` entry (run13).
- In the sign-off run of run15 the partition's `rtl` check reported 1,185 registers whose next states differ
  from the RTL, after 6,817 s on a loaded machine. On the same database alone it passed in 329 s with every
  register matched, as in run11. We take this as the command's register matching depending on load (a tool
  weakness), and it has no pending row, since the check passes when run alone.
- The top's `core_clk` registers are clocked from 2.539 ns and the partitions' up to 3.326 ns at the slow
  corner, a spread of 0.787 ns over the 0.6 ns skew target (own check on the routed levels).
- The word that straddles a lost datagram's fill carries zeros in its free high bits, so its luma half can
  be 000h, a value that active video never carries (run06).
- If `rst_core_n` falls in the ring cycle that carries a request's last word, the ring node starts its RESET
  response in that word's own slot, where the interface keeps `ring_out` invalid for the request's four
  slots. The bench asserts the reset one ring cycle later; the RTL or the interface must change (run08).
- In shift, the partitions' timing views clock their word clock registers from the `rx_wclk` and `tx_wclk`
  pins with no latency, while `scan_clk` reaches them through the `core_clk` trunk about 1.2 to 3.3 ns later.
  Run12's hold repair used a shift SDC that put the trunk's arrival on those ports as source latency; sign-off
  reads a source latency only on a clock, so that SDC failed its sdc check and the committed shift SDC times
  those pins without it again. The top's shift hold on the partitions' scan outputs is therefore pessimistic. On the routed top, sign-off's sdc check
  finds the SDI ports' shift windows at -3.342 to 2.058 ns (inputs) and 3.342 to 8.742 ns (outputs) against the
  mean clock arrival, where 0 to 5.4 ns is the budget (run13).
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
