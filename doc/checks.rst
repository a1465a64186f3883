Scan and reset checks
=====================

Sign-off does not trace scan chains and judges no output before reset has acted, so two checks of our own
cover them: a shift simulation through every chain of a level, and a four-state simulation of the top's RTL
after reset. Their scripts are in ``scripts/``, the testbench of the second in ``tests/xcheck/``, and both
write to ``build/checks/``. Each prints ``PASS name`` or ``FAIL name`` as its last line and exits non-zero on
a failure, a missing tool or a missing file.

Scan shift simulation
---------------------

``make scan-sim DESIGN=sdi_channel`` takes the partition's placed database
(``build/sdi_channel/results/ihp-sg13g2/sdi_channel/base/3_place.odb``). Another database, placed or routed,
is given as ``SCAN_DB=path``. ``make scan-sim DESIGN=sdi_gateway SCAN_DB=path`` runs the partition first and
then the top, with the partition's netlist inside each of the four instances, so all 38 chains are shifted
end to end. The partition's database for that run is ``SCAN_PARTITION_DB``.

The run has three steps:

* ``scan_chains.tcl`` writes the netlist of the database (OpenROAD ``write_verilog``) and traces each chain
  from ``scan_in[i]``. It follows buffers, inverters and delay cells and accepts exactly one scan load on each
  net: a flop's ``SCD``, a lockup latch's ``D``, a partition's ``scan_in`` pin or ``scan_out[i]``. A net with
  no scan load or with two, a chain that ends on another port, and a lockup latch whose ``GATE_N`` is not the
  clock of the flop ahead of it are faults.
* The netlist is built with Verilator. Cells are modelled from the functions in the kit's typical Liberty
  (Yosys ``read_liberty``), the clock gate ``sg13g2_slgcp_1``, which that leaves out, from
  ``scripts/scan_models.v``, and the SRAM as a macro that reads 0.
* ``scan_tb.v`` holds ``test_mode`` and ``scan_en`` high, every reset inactive and every other input at 0,
  and runs the scan clock at 40 ns on ``scan_clk`` where the level has one and on ``core_clk`` in the
  partition. Every chain gets its own 32-bit LFSR sequence, 200 bits longer than the longest chain, at once.
  The measured length is the smallest lag at which the whole sequence comes out unchanged, and it must equal
  the traced flop count.

A lockup latch opens while the clock of the flop ahead of it is low. It passes that flop's bit half a cycle
after the edge and holds it across the next edge, so it adds no whole cycle and a chain's length in shift
cycles is its flop count. The trace checks the latch's gate for that reason, and the simulation confirms the
count.

Results on the placed databases:

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops per chain
     - lockup latches
     - verdict
     - build and run
   * - ``sdi_channel``
     - 0 to 7
     - 1,245 (0, 2, 4, 6) and 1,246 (1, 3, 5, 7)
     - 1 in chain 0, 1 in chain 7
     - PASS, every length as traced
     - 46 s
   * - ``sdi_gateway``
     - 0 to 5
     - 1,047 (0) and 1,048 (1 to 5)
     - 1 in chain 0, 1 in chain 5
     - PASS, every length as traced
     - 301 s with the partitions
   * - ``sdi_gateway``
     - 6 to 37
     - 1,245 and 1,246, as the partition's chain 0 to 7
     - none at the top
     - PASS
     -

The partition's chains hold 9,964 flops and the top's own 6,287. The simulation itself takes under a second
(2,708 cycles), and the Verilator build is the rest. The top figures come from the top's placed database as
it stood during its placement, so they must be repeated on the final one.

The check was seen to fail on a netlist with one chain shortened. A copy of the partition's netlist was made
in which one flop of chain 3 (``u_tx_packer/g_queue[0].end_pointer[0]``) takes the scan input of the flop
ahead of it, which leaves that flop out, and the copy was run with
``make scan-sim DESIGN=sdi_channel NETLIST=build/checks/bad/sdi_channel_chain3.v``::

   chain 3 length 1246 seen 1245 FAIL
   scan-sim: a chain did not shift its pattern
   FAIL scan-sim

An earlier copy, rewired to a different flop of chain 3, gave ``seen none FAIL``. A missing
database gives ``scan-sim: no database`` and ``FAIL scan-sim``.

Not covered:

* Capture. No functional clock edge with ``scan_en`` low is simulated, so the flops' ``D`` paths, the SRAMs
  and the clock gates' functional enables are untested in test mode.
* Delays. Cells have no delay, so shift hold across trees rests on shift-mode timing at sign-off, not on this
  run. Verilator is two-state, so unknowns are not seen.
* The scan enable and test mode are driven as constants, so their own trees are not checked for speed.

Four-state reset check
----------------------

``make xcheck`` builds the top's RTL (the files listed in ``designs/sdi_gateway.json``) with Icarus Verilog,
with the kit's SRAM model (``RM_IHPSG13_1P_512x64_c2_bm_bist.v`` with ``FUNCTIONAL`` and its behavioural core)
and the kit's cell models for the clock gates and clock muxes behind the wrappers. ``tests/xcheck/xcheck_tb.v``
runs every clock at its period (``core_clk`` 8.695 ns, ``rx_wclk`` 13.468 ns and ``tx_wclk`` 13.466 ns at
different phases, ``fs_clk`` 7.518 ns, ``ring_clk`` and ``scan_clk`` 40 ns) in functional mode. Every reset
is asserted at 1 ns and held for the specification's minimum length (``rst_core_n`` and ``rst_ring_n``
120 ns, ``rst_rx{N}_n`` and ``rst_tx{N}_n`` 41 ns, ``rst_fs_n`` 23 ns), with every valid low,
``pkt_tx_ready`` high and all data at 0. The run goes on for 5 us after the last release.

Each control output is sampled at every falling edge of its own clock from four cycles after the release of
the resets that hold its logic, and a sample with an X or Z bit fails. Four cycles cover the reset
synchronizer (release at the second or third edge) and the output register. The ``sdi_tx`` data count from
the later of ``rst_tx{N}_n`` and ``rst_core_n``, since the playout FIFO's word clock side waits for both.

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - reset counted from
     - samples
     - unknown
     - verdict
   * - ``pkt_tx_valid``, ``pkt_tx_first``, ``pkt_tx_last``
     - ``core_clk``
     - ``rst_core_n``
     - 585 each
     - 0
     - PASS
   * - ``pkt_rxa_ready``, ``pkt_rxb_ready``
     - ``core_clk``
     - ``rst_core_n``
     - 585 each
     - 0
     - PASS
   * - ``freq0_valid`` to ``freq3_valid``
     - ``core_clk``
     - ``rst_core_n``
     - 585 each
     - 0
     - PASS
   * - ``ring_out_valid``, ``ring_out_first``
     - ``ring_clk``
     - ``rst_ring_n``
     - 125 each
     - 0
     - PASS
   * - ``sdi_tx0_data`` to ``sdi_tx3_data``
     - ``tx_wclk{N}``
     - ``rst_tx{N}_n`` and ``rst_core_n``
     - 376 or 377 each
     - 0
     - PASS

The build and the run take about a second each.

The check was seen to fail on an RTL copy of ``tx_arbiter.v`` whose reset branch no longer clears
``pkt_tx_valid``. A file named in ``XCHECK_RTL`` replaces the RTL file of the same name, so the copy was run
with ``make xcheck XCHECK_RTL=build/checks/bad/tx_arbiter.v``::

   pkt_tx_valid     core_clk  from cycle 4     585 samples     585 unknown  FAIL
   xcheck: a control output was unknown after reset
   FAIL xcheck

Not covered:

* Traffic. Inputs stay idle, so an unknown that only a transfer can raise, such as a read of an unwritten
  SRAM word or FIFO entry steering a control, is left to the testbench.
* Data ports other than ``sdi_tx``. ``pkt_tx_data``, ``pkt_tx_channel``, ``freq{N}_word``, ``ring_out_data``,
  ``fs_out`` and ``scan_out`` are not checked, and idle data inputs are 0 rather than unknown.
* Resets one at a time, in mid-traffic, and netlists. The resets are applied once, together, on the RTL.
