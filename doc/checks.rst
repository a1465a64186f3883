Project checks
==============

Sign-off judges each level on its own, so the targets that span the hierarchy or that it does not measure
are covered by checks of our own. They are a shift simulation through every chain of a level, a four-state
simulation of the top's RTL after reset, flat timing across both levels, hold buffers by path class, clock
skew and insertion, utilization with the channel widths, the kit's antenna deck in a stricter form on
the top's layout, and the kit's extra DRC rules on the top's own shapes. Their scripts are in ``scripts/``. Each prints ``PASS name`` or ``FAIL name`` as its last
line and exits non-zero on a failure, a missing tool or a missing file. The scan and reset checks write to
``build/checks/`` and the other five to ``build/own_checks/``.
``make signoff`` runs them all after the flow and ``signoff`` (see the last section).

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

Checks on the routed levels
---------------------------

Four checks read the final databases of both levels, and each level's netlist and parasitics as ``signoff``
extracted them (``build/signoff/LEVEL/layout/final.v`` and ``build/signoff/LEVEL/parasitics/CORNER.spef``,
with ``CORNER`` ``slow_1p08V_125C`` or ``fast_1p32V_m40C``).
They run after both ``signoff`` runs, or on their own once those exist:

.. list-table::
   :header-rows: 1

   * - target
     - script
     - limit (the specification's)
   * - ``make own-flat-timing``
     - ``flat_timing.sh``, ``flat_session.tcl``, ``spef_join.tcl``
     - setup and hold slack at least 0 in ``func`` and ``shift``, slow and fast corners
   * - ``make own-hold-classes``
     - ``hold_classes.sh``, ``hold_classes.tcl``
     - hold buffers at most 10% of the standard-cell area at each level
   * - ``make own-clock-skew``
     - ``clock_skew.sh``, ``clock_skew.tcl``
     - ``core_clk`` skew 0.6 ns over both levels, insertion 5.1 ns from the block pin and 2.7 ns inside a
       partition; other clocks skew 0.5 ns and insertion 2.7 ns, in ``func``
   * - ``make own-utilization``
     - ``utilization.sh``, ``utilization.tcl``
     - 53% in the partition, 50% in the top strip, channels at most 40 um

``make own-checks`` runs these four and the antenna and extra-rule checks below. Exit code 1 means a target was missed and 2 that the check could not run
(a missing or unreadable input, a crash, a time-out or a missing section of its own output). Before both
levels are routed, ``OWN_PARASITICS=estimated`` writes the netlists from ``OWN_TOP_DB`` and
``OWN_PARTITION_DB`` (any placed database) with parasitics estimated from the placement
(``scripts/flat_inputs.tcl``), and the figures are then estimates.

Flat timing
~~~~~~~~~~~

Flat timing is the check on the top-to-partition ports, which launch and capture on trees of very different
depth. Each mode and corner is timed in an OpenSTA session of its own, as ``signoff`` times each level. The
session reads the kit's Liberty for the corner (the SRAM's ``fast_1p32V_m55C`` view with the cells'
``fast_1p32V_m40C``), links the top's netlist with the partition's netlist in ``u_channel0`` to
``u_channel3``, and reads the partition's SPEF once for each instance with ``read_spef -path``. The top's
SDC of the mode is read with ``clock_tree_built`` set, clocks are propagated, and the 5% derates on cells and
nets are set again after it. The port budgets of the top SDC then count from the mean arrival over the
registers of both levels, not of the top alone.

OpenSTA keeps the parasitics of a net under its highest net. For a net that enters a partition the inner
segment, from the partition pin to the cells behind it, is read under the partition's own port net and then
never used, and the driver at the top sees neither that wire nor those pins. ``spef_join.tcl`` therefore
writes every such net again as one network under the top's net name, with the inner segment of each
partition that it enters hung on the partition pin, and the session reads that file last. Coupling
capacitance is grounded, as the reader does by default. In the two-level test case, 1 pF put on the inner
segment of the first partition's input left the top register's delay unchanged without the join, and raised
it from 0.27 to 4.78 ns with it.

The session stops as unable to run when any driver of a net lacks parasitics or is only partly annotated
(a name that failed to match), when a register clock pin takes two clocks (the mode's case analysis did not
reach into a partition), or when no path crosses a partition pin. The partitions' word clock root muxes need
no disabled arc here, since OpenSTA follows the ``test_mode`` case analysis through them.

The table gives, for each mode and corner, WNS, TNS and failing endpoints of setup (with recovery) and hold
(with removal), and the worst slack of the paths through a partition pin. ``build/own_checks/flat_timing/MODE.CORNER.rpt`` lists the 20
worst failing endpoints of each check with the level at each end (top, a partition or a port), and the worst
setup and hold path across the boundary in full.

Hold buffers by path class
~~~~~~~~~~~~~~~~~~~~~~~~~~

The classes are those of the flow's hold report (``flow/lib/hold_report.tcl``): macro, port, scan, crossing
and local, by the worst hold path through the buffer. A path to or from a partition pin at the top is a port
path, as in the top's hold stage. Each level is read in one OpenROAD session a sign-off mode with both
corners loaded, and a buffer takes the class of its worst path over both modes. The database is the final
one as ``signoff`` wrote it (``layout/final.odb``), whose names match its parasitics, and a net left without
parasitics stops the check. The share is the buffers' cell area over the standard-cell area of the level,
which leaves out fill and decap cells, SRAMs and partitions. In ``func`` alone the check gave every buffer of
the top after its hold repair the class that the flow's own report gave it. Over both modes, 43 local and 51
unmatched buffers became crossing (their worst path runs between trees under ``scan_clk``), and 19 scan and 6
unmatched buffers became port.

A buffer on a test control has no path in either mode, since both hold ``scan_en`` and ``test_mode``
constant. The hold repair placed it under the flow's constraints (``constraints/LEVEL.flow.sdc``), which leave
both pins free, so a third session classes such buffers under those constraints, and the report counts them.
On run27's top this was one buffer, ``u_top_regs/hold20903`` between the ``scan_en`` input buffer and the scan
enables of two ``u_top_regs`` registers, a port path with +0.361 ns of hold at fast. A buffer that has no
path there either is in no class, and the check then cannot judge the level (exit 2).

The same sessions list every SRAM input (``A_DIN``, ``A_ADDR``, ``A_MEN``, ``A_WEN``, ``A_REN``) with delay
cells or hold buffers ahead of it, with the worst setup slack at the slow corner over both modes and the worst
hold slack (``build/own_checks/hold_classes/LEVEL.sram.txt``). The specification places the padding on paths
with over 6 ns of setup slack, and a path with less slack than the level's ``SETUP_SLACK_MARGIN`` (0.8 ns in
the partition) is a miss, since the padding then sits on a path that the flow treats as critical. On run22's
routed partition with sign-off's parasitics all 380 padded pins (745 cells) start at their own input register,
and the worst is +6.185 ns (``u_tx_packer/u_staging/u_macro/A_DIN[60]``). The list is
``runs/reports/run22_channel_sram_padding.txt``.

Clock skew and insertion
~~~~~~~~~~~~~~~~~~~~~~~~

The flat session of ``func`` at each corner gives the latest rising arrival, with the 5% late derate, at
every flop and lockup latch that a clock reaches and, for ``core_clk``, at every SRAM ``A_CLK`` pin of the
four partitions. An SRAM clock pin that ``core_clk`` does not reach is a miss. Skew is the spread of the
arrivals over both levels, and insertion from the block pin is the latest arrival. Insertion inside a
partition counts from the earliest arrival at the cells that the partition's ``core_clk`` pin drives. Rows
marked ``info`` (the top's own sinks, one partition's sinks of a word clock) are not judged. ``scan_clk`` is
judged by hold in ``shift``, not here.

Utilization and channels
~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is standard-cell area (without fill and decap) over the free area. In the partition the free
area is the core less the five SRAMs and the 10 um keep-out along each SRAM's pin edge, as the floorplan
check counts it. At the top it is the core width times the rows above the partitions, and every cell of the
top counts, including the port buffers below the partitions and the repeaters in the channels. The
specification gives one figure for each level, which we hold as a ceiling, since it sets the routing room. The channels are the gaps between neighbouring partitions.

Antennas across the partition edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff``'s antenna check at the top reads the partition as its abstract, so a top net into a partition
pin is judged without the partition's gates, and the kit's deck passes a gate whose driver is joined only on
a higher metal. ``make own-antenna`` (``strict_antenna.sh``, ``strict_antenna_report.py``) runs the kit's
``antenna.drc`` in its stricter form on the top's GDS with the partitions merged
(``build/sdi_gateway/final/sdi_gateway.gds``). That copy looks for a protecting diffusion at each layer's own
step, with only the layers below it joined, and judges every unprotected step by the ratio without a diode.
Its report (``build/own_checks/antenna/antenna.lyrdb``) gives each failing gate with the ratios of its net,
and the check lists each net once with its worst step, the cell that the deck found it in (a net inside the
partition is given once for all four copies, in the partition's coordinates) and its first gate. A metal
ratio up to 220 against the deck's 200 stands. A higher metal ratio, a via ratio over the deck's 20 and any
item of another antenna rule are misses. The sed edits are checked to have taken, the deck must reach its
last rule and write its report, and a report category that is missing stops the check.

On run27's top (about an hour on two threads) two nets are over 200 and both stand:

.. list-table::
   :header-rows: 1

   * - cell
     - net
     - worst step
     - ratio
   * - ``sdi_gateway``
     - ``pkt_rxa_data[10]`` from its port to the hold buffer ``hold20616``
     - Metal4
     - 204.1
   * - ``sdi_channel``
     - ``u_jitter_buffer/net11833`` into ``u_jitter_buffer/_2251_`` and ``_2382_``
     - Metal4
     - 200.3

No net across the partition edge is over 200.

Extra DRC rules on the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff`` runs the kit's main DRC rules on the whole top and its extra rules (``sg13g2_maximal.drc``:
minimum metal areas, end-cap enclosures and others) only on the partition's own GDS, since on the top, which
holds the partition four times, they would take hours (``signoff/sdi_gateway.toml``, DECKS). ``make
own-extra-drc`` (``extra_drc.sh``, ``extra_drc_reduce.py``, ``extra_drc_split.py``, ``extra_drc_report.py``) runs that deck on the
top's GDS with each partition cell cut down to its pin shapes, put on the pin datatype and on the drawing one,
and every cell below it that the top does not use removed. It thus checks the top's own cells and wires and
where they meet the partition pins, in the deck's hierarchical mode as the kit's ``run_drc.py`` runs it, and
fails on any marker, listing each rule with its count and first marker. The whole deck had not ended after
almost two hours on a built top, so ``extra_drc_split.py`` splits a copy of it, at run time and outside the
repository, into eight parts by rule family (the latch-up and the slit rules in parts of their own), each
keeping the deck's set-up, its rules and only the derived layers that those rules read; every rule goes into
exactly one part, and the parts run side by side (``make signoff``: eight at once, one thread each). A
partition with no pin shape, a top with no instance of it, a deck that can't be split, a part that stops,
times out (``TIME_LIMIT``, 2 hours), does not reach its end or does not print the count of each of its rules,
and a report that can't be read stop the check. What it leaves out: the partition's inside beside the top's metal over it, where only the main rules
run at the top.

Results before the top is routed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks have run on the routed partition, with its netlist and parasitics from ``signoff run --only
parasitics``, and on the top after its tree and hold repair, with ``OWN_PARASITICS=estimated`` for the top's
wires. The top was placed on the partition's placed abstract. Every figure below that involves the top is
therefore an estimate. A flat session of 263,000 instances took 5 to 6 minutes, the clock check 4 to 5
minutes a corner, and the hold buffer classes 10 minutes a level.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - verdict
   * - flat timing, ``func``
     - setup -0.869 ns at slow inside each partition (``reg_valid_pin`` to ``u_chan_regs/reg_rdata[17]``,
       as in the partition's own routed timing), -0.535 ns across the boundary (``scan_in[6]`` into a
       ``tx_wclk0`` scan input); hold -0.064 ns at fast, 64 endpoints, from ``u_port3`` to the RX inputs of
       ``u_channel3``
     - miss
   * - flat timing, ``shift``
     - recovery -2.109 ns at slow (``rst_core_n`` to the partitions' reset pins); hold -1.971 ns at fast
       (``sdi_rx3_data`` into ``u_channel3``)
     - miss
   * - ``core_clk`` skew and insertion
     - skew 0.722 ns at slow and 0.510 ns at fast; insertion 3.32 ns from the block pin, 1.83 to 1.87 ns
       inside a partition; the top's registers at 2.59 to 2.69 ns and the partitions' at 2.67 to 3.32 ns,
       with ``u_channel3``'s pin reached 0.17 ns after ``u_channel1``'s
     - miss
   * - other clocks
     - skew at most 0.27 ns (``fs_clk``), insertion at most 1.37 ns (``rx_wclk{N}``)
     - met
   * - hold buffers, partition (routed)
     - 1,286 buffers, 1.85% (macro 745, port 138, scan 387, crossing 16)
     - met
   * - hold buffers, top (before routing)
     - 345 buffers, 0.80% (port 251, crossing 94)
     - met
   * - utilization
     - partition 54.7% routed; top strip 52.1% before routing (704,359 um2 over 5039.04 x 268.38 um);
       channels 39.60 um
     - strip missed

Check tests
~~~~~~~~~~~

``make own-check-tests`` (``tests/cases/run.sh``, about 20 s) runs each check on small inputs built from
``tests/cases/``: a stand-in top with four partitions of two registers and an SRAM whose clock is either one
buffer or four delay cells deep, hold-buffer levels made by ``make_db.tcl``, and a top of four stand-in
partition abstracts. Each case must end with the expected exit code and line:

.. list-table::
   :header-rows: 1

   * - case
     - input
     - exit
     - line seen
   * - ``flat_timing_deep``
     - partitions clocked 2.5 ns late
     - 1
     - ``func slow ... -2.246 -2.246 1 -2.246 FAIL``
   * - ``flat_timing_no_spef``
     - partition SPEF missing
     - 2
     - ``PARTITION_SPEF_SLOW: no file``
   * - ``flat_timing_wrong_spef``
     - deep partition read with the shallow one's SPEF
     - 2
     - ``12 drivers of nets without parasitics ... and 4 partly annotated``
   * - ``clock_skew_deep``
     - partitions clocked 2.5 ns late
     - 1
     - ``slow core_clk all levels 14 0.000 2.472 2.472 ... MISS``
   * - ``hold_classes_many``
     - four hold buffers ahead of four registers
     - 1
     - ``sdi_channel all 4 65 24.32% ... MISS``
   * - ``hold_classes_no_db``
     - database missing
     - 2
     - ``no database``
   * - ``hold_classes_cut_spef``
     - parasitics with one net cut out
     - 2
     - ``1 drivers of nets without parasitics (register_0/Q)``
   * - ``hold_classes_stray``
     - a hold buffer that drives nothing
     - 2
     - ``1 buffers with no hold path in any mode or in the flow's constraints (hold_91)``
   * - ``hold_classes_sram_twelve``
     - an SRAM enable behind twelve delay cells
     - 1
     - ``sdi_channel sram 1 padded inputs, 12 cells, worst setup -0.016 ns ... MISS``
   * - ``utilization_far``
     - partitions 60 um apart
     - 1
     - ``channel u_channel0 u_channel1 60.00 um at most 40 um MISS``
   * - ``utilization_wrong_level``
     - the top's database given as the partition's
     - 2
     - ``holds sdi_gateway, not sdi_channel``
   * - ``handoff_sdc_check_moved``
     - generated SDC with its reference pin moved to the first of three registers
     - 1
     - ``func slow 3.6647 3.5451 0.1032 -0.0164 3 119.6 FAIL``
   * - ``handoff_sdc_check_missing``
     - generated SDC missing
     - 2
     - ``no generated SDC``
   * - ``handoff_sdc_other_helper``
     - constraints that also call ``mean_clock_arrival``
     - 2
     - ``line not written out``
   * - ``strict_antenna_over``
     - floating inverter inputs on Metal1 plates at ratios 208 and 299
     - 1
     - ``Ant.b_Metal1 299.2 2 antenna_case 20.65 0.59 MISS``
   * - ``strict_antenna_no_gds``
     - layout missing
     - 2
     - ``no layout``
   * - ``extra_drc_small``
     - a top with a Metal4 stub of 0.2 x 0.4 um
     - 1
     - ``M4.d 1 extra_case 40.100 0.200``
   * - ``extra_drc_no_partition``
     - the partition's cell named wrongly
     - 2
     - ``no cell sdi_channel``
   * - ``extra_drc_time_limit``
     - the Metal4 stub of 0.2 x 0.4 um with a time limit of one second
     - 2
     - ``part wells: exit 124`` (a part that timed out)

The same inputs with a one-buffer tree, two hold buffers among forty registers (with and without parasitics)
and partitions 39.6 um apart pass (``flat_timing_shallow``, ``clock_skew_shallow``, ``hold_classes_few``,
``hold_classes_spef``, ``utilization_near``), as do a hold buffer on ``scan_en``, classed port under the flow's
constraints (``hold_classes_control``), an SRAM enable behind one delay cell (``hold_classes_sram_one``), and
the antenna plate at ratio 208 alone, which stands (``strict_antenna_stands``), and the top with a Metal4
stub of 0.2 x 0.8 um, whose partition cell holds a Metal3 scrap of 0.2 x 0.2 um that the check cuts away
(``extra_drc_clean``; ``tests/cases/extra_drc/make_gds.py``).
The antenna cases are built from the kit's inverter layout at run time
(``tests/cases/strict_antenna/make_gds.py``). The hold buffer cases also show the port and local classes.
The hand-off cases use a top of three registers one, two and three buffers down its clock tree, whose
generated SDC takes the middle one as its reference pin (``handoff_sdc_generate``) and reads back with every
slack unchanged (``handoff_sdc_check_same``). A clock from another mode's constraints on a port that the
mode times as data stops the generator instead of being written as an idle clock
(``handoff_sdc_idle_clock_times``).

Hand-off SDC read-back
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-sdc-check`` (``scripts/handoff_sdc_check.sh`` and ``.tcl``) times the routed top with each
hand-off SDC and with the constraints that it was generated from, mode by mode at the slow and fast
corners, each in an OpenROAD session of its own as ``signoff`` times the top. It compares the worst setup and
hold slack and the setup and hold slack of every port, and fails on any figure that moves by more than 5 ps
or is missing from either side. On the run27 top, with the partition views of run22, the largest difference
was 0.3 ps (``build/own_checks/handoff_sdc``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
     - ports
     - largest difference (ps)
   * - ``func``
     - slow
     - 0.9455
     - 0.2815 and 0.2813
     - 879
     - 0.3
   * - ``func``
     - fast
     - 3.2610
     - 0.0553 and 0.0552
     - 879
     - 0.2
   * - ``shift``
     - slow
     - 16.0554
     - 0.0771 and 0.0773
     - 879
     - 0.3
   * - ``shift``
     - fast
     - 17.7365
     - 0.0103 and 0.0102
     - 879
     - 0.1

Each mode's constraints leave some clock ports without a clock: ``scan_clk`` in ``func``, and ``core_clk``,
``fs_clk`` and ``ring_clk`` in ``shift``, each of which reaches only a root clock mux input that the case
analysis on ``test_mode`` deselects. The read-back's ``check_setup`` reports such a port as an input without
an input delay, so the generator gives each such port the clock that the other mode's constraints
declare on it (``OTHER_SDCS``), at the end of the file under "IDLE CLOCK PORTS", after checking in its own
session that the clock times no path from or to it; one that would stops it. On run27's layout with the
partition views of run22 it wrote ``scan_clk`` into the ``func`` SDC and ``core_clk``, ``fs_clk`` and
``ring_clk`` into the ``shift`` SDC, and stopped on a ``rx_wclk0`` clock offered to ``shift``, which the
func-only views of that run still time there. The sign-off constraints stay as they are, since signoff's
limits give each of these clocks in one mode only.

The generator loads all three corners and the constraints read at one corner, so their reference pins can
differ. For ``core_clk``, ``ring_clk`` and ``scan_clk`` the chosen register lies within 0.3 ps of the mean at
every corner. The ``fs_clk`` registers sit in two groups a third of the block apart, with none near their
mean, and both sessions chose the same register, 120.5 ps from the mean at slow, 64.9 ps at typical and
35.1 ps at fast. The shift figures are those of the shift constraints with the reset bound of 22.8 ns.

Word clock reset view
---------------------

``make tx-reset-view`` builds the partition's RTL (the files listed in ``designs/sdi_channel.json``) with
Icarus Verilog 13 and the kit's models, as ``xcheck`` does, and checks that the ``core_clk`` view of the
``tx_wclk`` side changes only in a time step in which ``core_clk`` rises. No port shows this, since every
``core_clk`` port is a register output, and the sign-off testbench may not look inside the design, so the
check is a testbench of its own (``tests/tx_reset_view``). The clocks run at their periods with drifting
phases, the channel writes blanking into its playout FIFO throughout, and the link sends a word every
``rx_wclk`` cycle. 72 pulses of ``rst_tx_n`` (41 ns) start spread over the ``core_clk`` period, 24 of them
inside a cycle with ``underflow_event`` high, and 48 pulses of ``rst_rx_n`` fall between them.

.. list-table::
   :header-rows: 1

   * - signals
     - read by
     - judged
   * - ``u_playout_fifo.tx_running``, ``u_playout_fifo.full``
     - playout, the DPLL, the unpacker, ``STATUS[1]``
     - every change on a ``core_clk`` edge
   * - ``u_played_counter.played_words``, ``u_played_counter.underflow_event``
     - the channel registers
     - every change on a ``core_clk`` edge
   * - the partition's ``link_valid`` and ``link_data`` registers, ``u_chan_regs.reg_rdata[2]``
     - the top's deskew, the register read
     - every change on a ``core_clk`` edge
   * - ``u_sdi_rx_front.link_valid``, ``link_data``, ``rx_side_reset``
     - one register each (the row above)
     - counted only

A change is judged 1 ps after it, once every event of its time step has run. The check fails when a change
falls off an edge, when a pulse eighth of the period gets no pulse start, or when no pulse finds a signal in
a state that its reset would clear. It was seen to fail on the RTL of af760e6 (``TX_RESET_VIEW_RTL`` names
changed copies of RTL files, as ``XCHECK_RTL`` does): 161 changes off the edge, ``tx_running`` at 72 of 72
pulses, ``full`` 17, ``played_words`` 48 and ``underflow_event`` 24, and on a copy of ``sdi_channel.v``
whose ``link_valid`` register takes ``rst_rx_n`` (34 off the edge). Build and run take about a second each.

Not covered:

* Timing. A zero-delay simulation shows on which edge a view changes, not that the synchronizer's output
  meets recovery and removal at the clears it drives, which static timing checks.
* The rx front's outputs are read by one register each with no second stage, so a reset in that register's
  setup window leaves one cycle to settle. That is judged by reading the RTL, not by this check.
* ``test_mode``, in which the pins drive the resets directly, and pulses of ``rst_core_n``.

Sign-off run
------------

``make signoff`` runs these steps, each with its log and exit code in ``build/signoff_run/``, and never stops
at a failure. After the partition's build, four chains start side by side: the partition's sign-off followed
by its ``rtl`` check run by itself; the partition's release run (``--release``); its scan flush followed by
``xcheck`` and ``tx-reset-view``; and the top's build. Once the top's build has ended and the partition's sign-off has written its
verdict, which the top's levels check reads, the top's sign-off starts, with the own checks and ``make
handoff`` after it, whose netlist and parasitics they read, and beside it the top's release run, its scan
flush and the strict antenna deck. The partition's chains run at nice 10, below the top's build, which is
the longest chain. The partition's release run starts beside its sign-off rather than after the top's build,
because it takes about as long as the sign-off (1 h 45 min) and would otherwise outlast the top's sign-off of
about an hour (run42). Other work must be kept off the machine during a release run.

The partition's sign-off runs with ``patience = 16``, four times run26's time limits. Its ``rtl`` check is
also run by itself on the same files after the sign-off (step ``rtl-channel-alone``), because inside the whole
sign-off, under load, it has given up its comparison with the RTL as written and failed on 1,185 registers
against its second reading, whose registers do not match the netlist, while it passed alone on the same
netlist (run26, run40, run42; the run records give the timings). The step passes only on the check's own PASS
line for ``rtl``. It is the command's check run another way, not an independent one: no equivalence check of
the project's own is written. A release verdict is recorded beside the sign-off verdict and counts neither as
a pass nor as a failure. The sign-off step of a level named in ``SIGNOFF_RECORD`` (``mk/signoff.mk``) records
that level's figures in ``runs/signoff.csv`` instead of comparing them, after a change that moved them. The
recorded figures are run53's for the partition and run50's for the top, and each level's ``--release`` run
compares with them.

.. list-table::
   :header-rows: 1

   * - step
     - command
   * - ``build-channel``
     - ``make DESIGN=sdi_channel final``, then ``make DESIGN=sdi_channel VIEWS_FROM=final views``
   * - ``build-gateway``
     - ``make DESIGN=sdi_gateway final``
   * - ``signoff-channel``, ``signoff-gateway``
     - ``signoff run signoff/LEVEL.toml --out build/signoff/LEVEL``
   * - ``scan-sim-channel``, ``scan-sim-gateway``
     - ``make scan-sim`` on each level's final database
   * - ``xcheck``
     - ``make xcheck``
   * - ``tx-reset-view``
     - ``make tx-reset-view``
   * - ``flat_timing``, ``hold_classes``, ``clock_skew``, ``utilization``, ``strict_antenna``, ``extra_drc``
     - the checks above
   * - ``handoff``
     - ``make handoff``
   * - ``release-channel``, ``release-gateway``
     - ``signoff run signoff/LEVEL.toml --release --out build/signoff_release/LEVEL``

A ``signoff`` step takes the command's verdict. A release step's verdict is listed and given on a line of
its own (``release: channel PASS, gateway FAIL``), and counts neither as a pass nor as a failure. A check of our own that misses its target is open when
``signoff/pending`` has a row whose key is the step's name (``flat_timing``, for example), and fails when it
passes while its row is still listed. Every other non-zero exit fails. The run ends with a table of the
steps and ``signoff: N passed, N open, N failed``. It exits 1 when any step failed. The design is signed off
only when every step passes, which the last line states.

Not covered:

* The flat checks read the partition's parasitics of one extraction for all four copies, and the top's SDC
  alone. The partition's own port budgets are not applied in the flat session.
* Coupling between a boundary net and its neighbours is grounded, so no crosstalk delay is seen.
* The utilization targets are held as ceilings, which is our reading of the single figure that the specification gives.
