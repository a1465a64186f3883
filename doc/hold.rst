Hold closure
============

Hold is the main closure job of this block. It has ten clock domains in ``func``, one clock on every tree in
``shift``, 20 SRAMs whose hold requirement is about 1 ns at the slow corner, and 38 scan chains that pass
between trees of very different depth. Every check is made with 50 ps of hold uncertainty and the 5% early
derate on cells and nets, at the slow and fast corners, with parasitics extracted from the routed layout.

We close hold in a scripted repair stage of its own at each level, with both corners loaded and the flow SDC
that leaves ``test_mode`` and ``scan_en`` free, so that one repair covers the functional paths and the shift
paths between trees. Sign-off then times each mode by case analysis. The figures below are sign-off's
endpoint slacks of the routed partition (run22) and the routed top (run27), grouped by
``scripts/hold_table.tcl``, and the hold buffer classes of the own check on the same layouts. The release run
replaces them with ``make doc-tables DOC_RUN=runNN``.

Reading the tables
------------------

- A path counts under its domain, which is its capture clock, or its launch clock where the endpoint is a
  port or a partition pin without a clock of its own. In ``func`` no hold check crosses between clocks,
  because every crossing is bounded by ``set_max_delay`` without a hold check, so both ends of every path are
  in the same domain.
- In ``shift`` every register takes ``scan_clk``. Its rows are split by the tree that the capturing register
  sits on in ``func``, so that the hops between trees can be seen.
- The path groups (SRAM inputs, scan, ports, partition pins, the ``fs_pass`` stages) cut across the domains,
  and a path can be counted in more than one of them.
- Scan paths are those into a scan data pin (``SCD``), into a lockup latch or out of one, into ``scan_out``,
  or into a partition's ``scan_in`` at the top. A scan path between two trees that passes no lockup latch
  would have a row of its own, and there is none.
- At the top a partition is its timing model, so the hold of a path into or out of a partition pin counts
  the partition's side from the model. Flat timing across both levels (below) is the check of those paths.
- "endpoints" is the number of timed hold endpoints in the group at the corner with more of them.

Partition
---------

.. include:: tables/hold_sdi_channel.inc

The worst hold path of the partition is the SDI input (``sdi_rx_data[12]`` into the capture register) at
+0.047 ns, which counts from the chip's input delay of 0 ns against the word clock at our pin. The SRAM
inputs, with two delay cells on every ``A_DIN`` and ``A_ADDR`` pin and one on each enable, hold with
+0.174 ns at the fast corner and +0.451 ns at the slow one. The slow corner binds the data pins, as the
specification's section on SRAM timing derives.

Top
---

.. include:: tables/hold_sdi_gateway.inc

The worst hold path of the block is in ``shift`` at the fast corner, ``fs_in[13]`` into the west
``fs_pass`` stage at +0.010 ns. In ``shift`` the frame-store budget counts from ``scan_clk``'s mean arrival
at the top's registers (1.262 ns at this corner), and the ``fs_clk`` tree takes ``scan_clk`` from the
``core_clk`` tree, which clocks the west stage at 1.441 ns. In ``func`` the same input holds with +0.121 ns.
The margin is below the 0.05 ns that the top's hold repair keeps in hand, because the repair reads the flow
SDC, in which this budget counts from ``fs_clk``.

Across both levels
------------------

Flat timing (the own check, on run22's partition inside run27's top) times both levels' netlists together
with their extracted parasitics. It gives the worst hold slack of the block and of the paths through a
partition pin:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst hold (ns)
     - through a partition pin (ns)
     - worst path through a partition pin
   * - ``func``
     - slow
     - +0.242
     - +0.324
     - 
   * - ``func``
     - fast
     - +0.031
     - +0.031
     - ``u_port3/rxa_data[19]`` to ``u_channel3/u_rx_input_a/port_data[19]``
   * - ``shift``
     - slow
     - +0.242
     - +0.372
     - 
   * - ``shift``
     - fast
     - +0.031
     - +0.031
     - as in ``func``

No hold or removal path fails at either corner in either mode. The ``shift`` setup miss of the flat check is
the reset pins' recovery bound, which the constraints notes treat.

Hold buffers by class
---------------------

The classes are those of the flow's hold report, and the own check reads each buffer's worst path over both
modes and both corners from the routed database. Shares are of the level's standard-cell area, without fill
and decap cells, SRAMs and partitions. The tables above give each level's figures, and the summary is:

.. list-table::
   :header-rows: 1

   * - level
     - crossing
     - port
     - macro
     - scan
     - local, unmatched
     - total
     - limit
   * - ``sdi_channel`` (run22)
     - 14 (0.02%)
     - 170 (0.24%)
     - 745 (1.04%)
     - 513 (0.72%)
     - 7 (0.01%), 0
     - 1,449 (2.02%)
     - 10%
   * - ``sdi_gateway`` (run27)
     - 0
     - 414 (0.95%)
     - 0
     - 0
     - 0, 1 (16 um2)
     - 415 (0.95%)
     - 10%

- The partition's macro class is exactly the padding planned for the SRAMs: 5 x (2 x 73 + 3) = 745 delay
  cells.
- Of the top's 414 port buffers, 312 are on the SDI outputs (78 a channel), 98 on the packet RX inputs and
  4 on scan inputs. The SDI output buffers come from the partition's timing model, which clocks the word
  clock registers from their pins in ``shift`` too, while ``scan_clk`` reaches them through the ``core_clk``
  trunk about 3.3 ns later. Silicon does not need them. A ``shift`` view of the partition for each corner,
  read by the top's flow and sign-off in that mode, is meant to remove them in the release run.
- The packet RX input buffers are real. The chip gives those inputs a minimum delay of 0 ns against our mean
  arrival, and the classifier's input registers sit early on the ``core_clk`` tree.
- The top's one unmatched buffer (``u_top_regs/hold20903``) has no constrained hold path through it in either
  mode. The check counts it apart and does not fail on it.

Known risks
-----------

.. list-table::
   :header-rows: 1

   * - risk in the specification
     - how it ended
     - figure
     - run
   * - Top-to-partition ports launch and capture on trees of very different depth
     - Every partition port is registered beside its pin, and the trunk reaches each partition pin early by
       the partition's own insertion. Flat hold across the boundary is met at both corners and in both
       modes. The port class costs 0.24% of the partition and 0.95% of the top, most of it the SDI outputs
       above.
     - flat hold +0.031 ns (fast), partition pins at the top +0.091 ns (``func``) and +0.085 ns (``shift``)
     - run22, run27
   * - The two pass-through stages stand a third of the block apart with no logic between
     - The east stage is never clocked later than the west one, so the long wire between them only adds
       hold slack. Hold is met from ``fs_in`` and between the stages without a single hold buffer.
     - west to east +0.489 ns (fast), ``fs_in`` to west +0.121 ns (``func``) and +0.010 ns (``shift``)
     - run27
   * - In ``shift`` one clock drives trees whose insertion differs by over 2 ns
     - The partitions take ``scan_clk`` through the balanced ``core_clk`` trunk, the top's ``fs_clk`` and
       ``ring_clk`` trees take it from the ``core_clk`` tree at the depth that levels them, and every chain
       changes tree only through a lockup latch (two a level). No scan path crosses trees without a latch.
     - into lockup latches +0.146 ns (top) and +0.185 ns (partition), scan within a tree +0.056 ns and
       +0.064 ns (fast)
     - run22, run27
   * - Hold padding at SRAM inputs at the fast corner lands on setup-critical paths
     - Every SRAM input is driven by its own register beside the macro, so the padding sits on paths with
       over 6 ns of setup slack at the slow corner.
     - SRAM input hold +0.174 ns (fast), +0.451 ns (slow); worst setup at an SRAM input +6.185 ns (slow)
     - run22

Not covered
-----------

- Hold inside a partition is judged on one extraction of the partition, used for all four copies. The four
  copies differ only in where the top's wires reach their pins, which flat timing covers.
- Coupling capacitance is grounded in both sign-off and flat timing, so no crosstalk delay is seen on hold.
- The top's figures before the release run use the ``func`` timing model of the partition in ``shift`` as
  well, since run22 has no ``shift`` view.
