# pianola-gw: four-channel SDI-over-IP gateway core

The core packs four HD-SDI links into SMPTE ST 2022-6 datagrams for the chip's packet engine, receives them back
on two network paths with SMPTE ST 2022-7 protection, reorders them in a jitter buffer and plays them out at a
word clock that its own DPLL steers. It is built in IHP SG13G2 at 115 MHz as one channel partition
(`sdi_channel`, five 512x64 SRAMs) hardened once and placed four times under a top level (`sdi_gateway`) that
holds the link deskew, media time, TX arbiter, RX classifiers, register ring node and frame-store pass-through.

<img src="runs/pictures/sdi_gateway_placed.png" width="480" alt="placed top level">

The picture is the placed top of run04: four partitions in a row along the south edge and the top logic in the
north strip. The placed partition is in `runs/pictures/sdi_channel_placed.png`.

## Status

The design is **not signed off**. Both levels are at full size and placed at 115 MHz with slow-corner setup
within the target. The partition's clock tree and hold repair have run; routing, GDS and the full `signoff
run` at both levels have not. The top-level bench builds and runs under `signoff`, and all ten runs pass at both levels
(run06, after the RTL fix F5). Each open item stands in `signoff/pending` with its reason. RTL is not frozen.

| target | limit | measured | run, commit |
|---|---|---|---|
| channel cells | about 16,000 (locked planned size 32,000) | 36,128 logic cells and 9,964 registers | run03, 0cd3168 |
| top cells | about 12,000 | 23,885 logic cells and 6,287 flops (16,655 mapped cells on the typical library) | run04, 6f24203; run01 |
| placed setup WNS, `core_clk`, slow corner, partition | no worse than -0.435 ns | 0.000 ns (worst path +0.279 ns) | run03, 0cd3168 |
| placed setup WNS, `core_clk`, slow corner, top | no worse than -0.435 ns | -0.028 ns, on the partition's placed abstract (estimate) | run04, 6f24203 |
| partition utilization | 53% routed | 47.2% at global placement (planned 45%) | run03, 0cd3168 |
| top strip utilization | 50% routed | 47.6% placed | run04, 6f24203 |
| channels between partitions | at most 40 um | 39.6 um | run04, 6f24203 |
| die | about 2:1 | 5048.64 x 2649.78 um (1.9:1) | run04, 6f24203 |
| TX load (`bench_tx_load_pct`) | at least 83.0 | 83.58 (write buffer high-water mark 27 to 28 of 32 words) | run06, CI of 535874f |
| hold buffers, each level | at most 10% of standard-cell area | partition after its tree: 1.28% (871 cells, of which 745 planned at the SRAMs); top not run | run05 |
| `core_clk` skew across the hierarchy | at most 0.6 ns | partition alone after its tree: 0.49 ns; across the hierarchy not run | run05 |
| `core_clk` insertion | 5.1 ns from the block pin, 2.7 ns in a partition | partition: 1.95 ns at most; from the block pin not run | run05 |
| other clocks | skew 0.5 ns, insertion 2.7 ns | partition: `rx_wclk` 1.34 ns, skew 0.09 ns; `tx_wclk` 1.07 ns, skew 0.04 ns | run05 |
| static IR drop | 1.5% a level | not run | |
| scan shift through every chain | every chain | 8 partition chains and 38 top chains shift at their traced lengths | `make scan-sim`, 6f24203 |
| no unknown control output after reset | every control output | none unknown (four-state RTL simulation) | `make xcheck`, 6f24203 |
| signoff | SIGNOFF PASS at both levels | not run in full | |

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
| `make ci` | the test command: bench and mutants at both levels, the partition through global placement with its checks, `signoff run --early` at both levels |
| `make DESIGN=sdi_channel place` | the partition from RTL to detailed placement, in `build/sdi_channel` |
| `make DESIGN=sdi_gateway place` | the top from RTL to detailed placement, in `build/sdi_gateway` |
| `make DESIGN=sdi_channel cts hold route` | the partition's clock tree, hold repair and routing |
| `make scan-sim DESIGN=...`, `make xcheck` | the project's own checks: scan shift through every chain, and the four-state reset simulation |
| `make model` | the two Murphi models (outside CI, about three minutes) |

Every stage keeps its database and a stamp holding a hash of its inputs, so a stage runs again only when the
content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file: `common/` (SRAM, clock gate, clock mux and synchronizer wrappers), `channel/`, `top/` |
| `tb/`, `model/` | the top-level testbench and the reference model; `model/murphi/` holds the two protocol models |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC, for both levels |
| `flow/` | the Tcl flow library and each level's setup, floorplan, supply grid, pins, scan and clock scripts |
| `signoff/` | the signoff configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, models, constraints, flow and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, pictures and report excerpts |
