run29: the partition's ``core_clk`` spread, and its area (from the tree to global routing)
==========================================================================================

Each partition spreads ``core_clk`` over 0.545 ns at slow by itself (own skew check on run22 and run27), and its
routed utilization is 53.02% against 53%. We broke run22's spread down with the new clock spread report
(``flow/lib/clock_spread.tcl``, ``make clock-spread``) on the routed database with sign-off's SPEF, then changed
the partition's tree at the cause and ran the flow again from the tree to global routing on run22's placement
(``make DESIGN=sdi_channel NUM_CORES=4 cts hold grt``, in three versions). Detailed routing was not run.

Where the spread comes from
---------------------------

run22, extracted, arrival from the partition's clock port with its driving cell (the pin's first cells are
reached at 0.155 ns at slow, so the sinks lie 1.399 to 1.944 ns from the pin):

.. list-table::
   :header-rows: 1

   * - sink class
     - sinks
     - slow (ns)
     - fast (ns)
   * - registers on the register tree
     - 4,817
     - 1.662 to 2.100
     - 0.736 to 0.985
   * - registers behind a clock gate
     - 4,661
     - 1.579 to 2.005
     - 0.682 to 0.934
   * - lockup latch
     - 1
     - 2.060
     - 0.984
   * - SRAM ``A_CLK``
     - 5
     - 1.555 to 1.784
     - 0.690 to 0.798
   * - all
     - 9,484
     - 1.555 to 2.100 (0.545)
     - 0.682 to 0.985 (0.303)

The bulk lies between 1.70 and 1.975 ns; only 101 sinks arrive later. The late end is two groups of leaves
that the tree builder hung far from their branch buffer:

- four leaves at the mouth of the channel between banks 1 and 0 (x 772 to 831 um, y 1,126 to 1,164 um) on
  ``clkbuf_7_13__f_core_clk_regs`` in the channel above bank 2, 492 to 547 um south of them. Their 23 bank
  registers are the latest sinks, at 2.094 to 2.100 ns (0.985 ns at fast).
- the leaves of the south band west of x = 660 um on ``clkbuf_7_0__f``, ``7_1__f`` and ``7_2__f``, which stand
  in the channel above bank 3. No vertical layer crosses an SRAM, so these wires run round bank 3's east end.
  Their registers arrive at 1.98 to 2.06 ns. The lockup latch ``scan_lockup_7_1``, which the flow moved to the
  nearest leaf (``clkbuf_leaf_804``, 211 um away), is among them at 2.060 ns.

Both come from the builder's branch points that fell on an SRAM and were moved to the nearest free row. The
placement estimate draws those wires straight across the macro, so the tree stage saw a spread of 0.460 ns,
while the global routes gave 0.548 ns, close to the extracted 0.545 ns. After them come the write buffer's gated
branches (``u_tx_packer/g_wbuf[*]``, gates clocked at 1.03 to 1.06 ns, four buffer levels, leaves up to 400 um
across) at 1.95 to 2.005 ns.

The early end is the staging SRAM's ``A_CLK`` at 1.555 ns and bank 2's at 1.574 ns, which the flow hangs on a net
that leads their input registers (these begin at 1.86 ns at the estimate), and the 364 registers behind
``u_tx_packer/u_window_gate`` at 1.579 ns: that gate is clocked at 0.810 ns, the others at 0.91 to 1.19 ns. At
fast the latest sinks are the same leaves and the DPLL's gated filter registers (0.934 ns), the earliest the
window gate's registers.

Changes
-------

- A branch buffer whose leaves lie across an SRAM, or more than 450 um away, gets a twin of the same cell amid
  those leaves, and the twin takes them over; its input joins the branch net of its own tree that is reached
  without crossing a macro and arrives nearest the old buffer's input arrival (``flow/lib/branch_pins.tcl``,
  ``clock_leaves.rpt``). Seven twins were made, four of them in the south band; buffers left without load are
  removed.
- The tree builder's dummy loads on the register tree are removed (459 cells, 7,361 um2). Removing those on the
  gated trees too (676 cells, 10,438 um2) let the window gate's registers come about 40 ps earlier at global
  route, so the gated trees keep theirs.

Results
-------

Spread at global route (``estimate_parasitics -global_routing``) and the extracted spread that it predicts:
each leaf's extracted arrival in run22 moved by the change in its arrival at global route. Setup and hold are
the flow's figures at global route.

.. list-table::
   :header-rows: 1

   * - version
     - spread at global route, slow / fast (ns)
     - predicted extracted, slow / fast (ns)
     - setup, hold at global route (ns)
     - cells at global route (um2)
   * - run22
     - 0.548 / 0.325
     - 0.545 / 0.303 (measured)
     - +0.731, +0.030
     - 1,167,347
   * - twins
     - 0.520 / 0.326
     - 0.448 / 0.254
     - +0.791, +0.030
     - 1,168,036
   * - twins, no dummy loads, recovery
     - 0.489 / 0.268
     - 0.488 / 0.250
     - +0.614, +0.031
     - 1,152,229
   * - twins, no dummy loads on the register tree (kept)
     - 0.460 / 0.251
     - 0.470 / 0.233
     - +0.725, +0.031
     - 1,157,850

With the twins the bank registers at the channel mouth come to about 1.935 ns and the south band's to about
1.967 ns (predicted extracted, slow), and the latest register at global route moved from 2.360 to 2.269 ns. The
late end is then the write buffer's gated branch ``g_wbuf[8]`` (2.005 ns) and the leaves below
``clkbuf_7_10__f``, which share their branch net with two of the twins and came 0.056 ns later (1.997 ns).
Every ``A_CLK`` still arrives before its input registers (``clock_hang.rpt``).

Area recovery was tried on the global routes: ``repair_timing -recover_power 100`` downsized 1,107 cells. It does
not keep the setup margin (on run22's routes alone it took the worst slack from 0.731 to 0.366 ns and 4,424 um2),
and with slew, capacitance, setup and hold repaired again afterwards the version above kept about 4,700 um2 but
ended at +0.614 ns. It was not kept, since the dummy loads give more area at no setup cost. The flow's own
recovery step (``RECOVER_POWER``) stops in ``report_power`` with two corners loaded (STA-0103).

The kept version (twins, dummy loads off the register tree only) routed globally without overflow. Its setup at
global route is +0.725 ns, against +0.731 ns in run22, and hold repair closed at both corners (+0.031 ns at
fast, 431 hold buffers after the tree against 446). Its predicted extracted spread is 1.536 to 2.006 ns at slow
(0.470 ns) and 0.668 to 0.901 ns at fast (0.233 ns): the late end is still ``g_wbuf[8]``, and the early end the
staging SRAM and the window gate's registers. Its cells come to 1,157,850 um2 at global route, 9,497 um2 below
run22, which with run22's 980 um2 added after global routing gives about 1,158,830 um2 routed, 52.59% of the
2,203,585 um2 of free core and about 9,070 um2 under the ceiling of 1,167,900 um2 at today's die.

Below 0.45 ns the late end needs the write buffer's gates clocked earlier (the gating checks on their enables
then lose the same time), or the early end moved, which this work did not do.

What was not run: detailed routing, extraction and sign-off of any version, so the extracted figures above are
predictions. The own skew check across both levels was not run. Global routing differs from run to run by about 20 ps on single
leaves, which the predictions carry.
