# pianola-gw: four-channel SDI-over-IP gateway core

The core packs four HD-SDI links into SMPTE ST 2022-6 datagrams for the chip's packet engine, receives them back
on two network paths with SMPTE ST 2022-7 protection, reorders them in a jitter buffer and plays them out at a
word clock that its own DPLL steers. It is built in IHP SG13G2 at 115 MHz as one channel partition
(`sdi_channel`, five 512x64 SRAMs) hardened once and placed four times under a top level (`sdi_gateway`) that
holds the link deskew, media time, TX arbiter, RX classifiers, register ring node and frame-store pass-through.

<img src="runs/pictures/sdi_channel_placed.png" width="160" alt="placed channel partition">

The picture is the placed partition of run03: the SRAM column on the west side, with its two 110 um channels.

## Status

The design is **not signed off**. Both levels are at full size. The partition is placed at 115 MHz with
slow-corner setup met; the clock trees, routing, GDS and the full `signoff run` at both levels have not been
run yet. Each open item stands in `signoff/pending` or `tb/pending` with its figure.

| target | limit | measured | run, commit |
|---|---|---|---|
| channel cells | about 16,000 (locked planned size 32,000) | 36,128 logic cells and 9,964 registers | run03, 0cd3168 |
| top cells | about 12,000 | 16,655 mapped cells at `DESKEW_DEPTH` 16 (typical library) | run01, 24f40b4 |
| placed setup WNS, `core_clk`, slow corner, partition | no worse than -0.435 ns | 0.000 ns (worst path +0.279 ns) | run03, 0cd3168 |
| placed setup WNS, `core_clk`, slow corner, top | no worse than -0.435 ns | not yet on the final partition abstract | |
| partition utilization | 53% routed | 47.2% at global placement (planned 45%) | run03, 0cd3168 |
| channels between partitions | at most 40 um | 40 um in the top floorplan | top flow |
| TX load (`bench_tx_load_pct`) | at least 83.0 | not yet measured | |
| hold buffers, each level | at most 10% of standard-cell area | not run | |
| `core_clk` skew across the hierarchy | at most 0.6 ns | not run | |
| `core_clk` insertion | 5.1 ns from the block pin, 2.7 ns in a partition | not run | |
| other clocks | skew 0.5 ns, insertion 2.7 ns | not run | |
| static IR drop | 1.5% a level | not run | |
| signoff | SIGNOFF PASS at both levels | not run in full | |

## Building

Tools: the `signoff` command (the project's sign-off, required), OpenROAD with OpenROAD-flow-scripts at
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit at `$PDK_ROOT`. `make model` also
needs rumur (Debian package `rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command: bench and mutants at both levels, the partition through global placement with its checks, `signoff run --early` at both levels |
| `make DESIGN=sdi_channel place` | the partition from RTL to detailed placement, in `build/sdi_channel` |
| `make DESIGN=sdi_gateway place` | the top from RTL to detailed placement, in `build/sdi_gateway` |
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
