Integration
===========

The gateway core is handed to chip integration as one hardened top level, ``sdi_gateway``, 5,048.64 x
2,838.78 µm, that places four copies of one hardened channel partition, ``sdi_channel``, 1,230 x 2,460.78 µm,
in a row along its south edge. The chip sees only the top level's pins. The partition's views come with it,
because the top's GDS and netlist refer to the partition as a macro.

The figures in these notes come from run47, the release run of 06b6676, whose partition is signed off and
whose top ended SIGNOFF OPEN on its die area alone, with the own checks on both together; a paragraph that
names an older run gives that run's figures. The tables marked as generated are written by
``make doc-tables`` from a run's final databases and sign-off folders and name that run. The release run
writes them again.

Hand-off views
--------------

``make handoff`` writes the views from the final databases into one folder with a manifest of their checksums
and the commit. None of them is committed.

.. list-table::
   :header-rows: 1

   * - level
     - view
     - use
   * - ``sdi_channel``
     - GDS, LEF abstract (pins, obstructions, input antenna gate areas)
     - merged under each ``u_channel{N}`` instance; placement and routing above it
   * - ``sdi_channel``
     - Liberty for ``func`` and ``shift`` at the slow, typical and fast corners
     - timing of the partition at its pins, each written in a session of its own
   * - ``sdi_channel``
     - netlist, SPEF for each corner
     - flat timing and gate-level simulation
   * - ``sdi_gateway``
     - GDS, netlist, SPEF for each corner
     - the block in the chip's layout and timing
   * - ``sdi_gateway``
     - SDC for ``func`` and ``shift``
     - the block's clocks, port budgets and exceptions, generated from the constraints with every budget's
       clock and reference pin written out

``make readback READBACK_FROM=folder`` reads the views back as an integrator would. It checks the manifest,
the LEF against the partition's GDS (one top cell, every LEF pin shape covered by a pin shape on its layer
with its label, the LEF's size equal to the GDS boundary), the top's GDS against its netlist's ports, each
timing model against the partition's netlist and SPEF, and the top's netlist with its SPEF and SDC at each
mode and corner. There every ``check_setup`` finding and every object that the SDC names and the design lacks
is a fault, the clocks must be those of sign-off, and the worst setup and hold slacks must agree with the
release run's sign-off within 2% of the period (0.174 ns). ``make readback-tests`` moves one LEF pin by 5 µm
and removes ``rx_wclk2`` from the ``func`` SDC, and the read-back fails on each.

On a folder assembled from run22 and run27 (the constraints' own SDC, the ``func`` models standing in for the
``shift`` ones), the layout and the models read back clean, and the slacks agree within 5 ps:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, read back / sign-off (ns)
     - hold, read back / sign-off (ns)
   * - ``func``
     - slow
     - 0.9455 / 0.9455
     - 0.2806 / 0.2815
   * - ``func``
     - fast
     - 3.2610 / 3.2610
     - 0.0549 / 0.0553
   * - ``shift``
     - slow
     - 2.5911 / 2.5911
     - 0.0726 / 0.0771
   * - ``shift``
     - fast
     - 6.4980 / 6.4980
     - 0.0083 / 0.0103

On run47's hand-off folder the read-back fails. It reports three kinds of fault: in ``func`` the SDC declares
``scan_clk``, which sign-off's ``func`` does not create (the idle clock ports below, which the read-back does
not yet allow for); in ``shift`` ``check_setup`` finds ``rx_wclk0`` to ``rx_wclk3`` and ``tx_wclk0`` to
``tx_wclk3`` without an input delay; and the script looks for sign-off's ``shift`` timing under the ``func``
corners' names. The second is a fault of the hand-off SDC, the other two of the read-back.

The clock inputs that a mode does not use (``scan_clk`` in ``func``, and ``core_clk``, ``fs_clk`` and
``ring_clk`` in ``shift``) each reach only a root clock mux whose other input the case analysis selects. The
hand-off SDC of each mode declares these ports with the clocks that the other mode's constraints give them,
under "IDLE CLOCK PORTS" at its end, so that every input carries a constraint and ``check_setup`` finds none
without an input delay. The generator checks that none of them times a path in that mode. The chip may
therefore run or stop them in that mode.

Pins
----

Every signal pin of the block is a 0.2 µm wide shape at the die edge: Metal4 on the north and south edges,
Metal3 on the west and east edges. The SDI ports, their word clocks and the ``rst_rx{N}_n`` and
``rst_tx{N}_n`` resets sit on the south edge right below the partition pin that each one reaches, and they
run straight to it. The packet ports, clocks, resets and test pins sit in the middle of the north edge, each
channel's frequency word and scan pins above its own partition. The owning unit is the first logic behind an
input or ahead of an output, past port buffers and repeaters. For a scan pin it is the unit of the chain's
first or last register.

.. include:: tables/pins_sdi_gateway.inc

The partition has its pins on Metal4, 0.2 µm wide, on its south edge (SDI ports, word clocks and their
resets) and its north edge (everything else), and its supply on TopMetal1. Its port registers stand beside
the pins. This is the partition's pin map:

.. include:: tables/pins_sdi_channel.inc

The top's SDCs are generated from the constraints by ``make handoff-sdc`` (``flow/lib/handoff_sdc.tcl``), on
the routed top and the parasitics of its sign-off run. The constraints count the port budgets from the mean
clock arrival through a helper of the sign-off command (``at_mean_arrival``), which chip integration does not
have. The generator loads the slow, typical and fast corners at once, lets the helper choose for each clock
the register whose clock pin lies nearest the mean at all three, and writes that choice out as ``-clock CLOCK
-reference_pin PIN``, with the mean at each corner in a comment. A budget written as one number would hold
at one corner only, since the arrivals at the fast corner are under half those at the slow one. The
reference pins are register clock pins of that layout, so the SDCs serve only with its netlist. ``make
handoff-sdc-check`` times both SDCs against the constraints at the slow and fast corners and fails on any
slack that moves by more than 5 ps.

Clocks
------

Each clock enters at one pin, and the block builds its trees from there. The chip provides ``core_clk``
(115 MHz), ``fs_clk`` (133 MHz), ``ring_clk`` (25 MHz), ``rx_wclk{N}`` and ``tx_wclk{N}`` (74.25 or
74.176 MHz, the latter steered by up to 100 ppm through ``freq{N}_word``), and ``scan_clk`` (25 MHz, ``shift``
only). They are asynchronous to one another.

The insertion below runs from the block pin to every register, latch and SRAM clock pin of both levels, with
the 5% late derate, as the own clock check measured it on run47. The skew is the block's own, counted from
its own pin, and the chip adds nothing to it. The mean arrival, over the top's registers, is the figure that
the port budgets count from (the hand-off SDC of run47).

.. list-table::
   :header-rows: 1

   * - clock
     - insertion, slow (ns)
     - skew, slow (ns)
     - insertion, fast (ns)
     - skew, fast (ns)
     - mean arrival, slow / fast (ns)
   * - ``core_clk``
     - 2.074 to 3.503
     - 1.429
     - 0.912 to 1.597
     - 0.685
     - 3.054 / 1.341
   * - ``fs_clk``
     - 1.417 to 1.660
     - 0.243
     - 0.610 to 0.691
     - 0.080
     - 1.463 / 0.619
   * - ``ring_clk``
     - 1.030 to 1.070
     - 0.040
     - 0.418 to 0.445
     - 0.026
     - 0.990 / 0.411
   * - ``rx_wclk{N}``
     - 1.234 to 1.327
     - 0.093
     - 0.534 to 0.568
     - 0.034
     - the pin
   * - ``tx_wclk{N}``
     - 0.832 to 0.865
     - 0.033
     - 0.349 to 0.368
     - 0.019
     - the pin
   * - ``scan_clk`` (``shift``)
     - through the ``core_clk`` trunk
     - 
     - 
     - 
     - 3.368 / 1.446

- Inside a partition the ``core_clk`` insertion from the partition pin is at most 1.953 ns (the
  specification allows 2.7 ns). The partition's own sinks spread over 1.403 ns at the slow corner, since the
  clock pin of one SRAM (``u_jitter_buffer/u_bank1``) hangs on the tree's root net 0.783 ns after the pin,
  while its registers take the clock 1.577 to 2.186 ns after it. That is why the skew across both levels is
  1.429 ns against the specification's 0.6 ns (an open item). Setup and hold through that SRAM pass at
  sign-off and in flat timing.
- The SDI word clocks are timed from the pin, because the SerDes launches and captures with the clock as it
  arrives there. Our insertion is therefore inside the 5.4 ns budgets.

The chip must clock its own registers on each interface within a window around the edge that the budgets
count from: the mean arrival for the core, frame-store and ring ports, the pin for the SDI ports. The window
follows from the top's port slacks at sign-off, with the chip's side of each budget taken as exactly the
budget. An interface register clocked earlier than the window costs hold on our inputs or setup on our
outputs, and one clocked later costs the reverse.

.. include:: tables/windows_sdi_gateway.inc

At the fast corner the ``core_clk`` window is 0.267 ns wide (run47), bound by the packet RX inputs' hold and
the frequency words' output hold, so the chip's packet engine registers must be balanced to our mean arrival
with that accuracy. The hand-off SDC gives each budget's reference pin, so the chip's timing sees the mean
arrival directly.

Port budgets
------------

The budgets are the specification's, and the constraints notes derive the ones it does not give (the scan
ports, and the split of the core ports between the levels). Every minimum delay is 0 ns, since the
neighbours give no hold figure.

.. list-table::
   :header-rows: 1

   * - ports
     - clock in ``func``
     - max (ns), ``func`` / ``shift``
     - counts from
   * - ``sdi_rx{N}_data``, ``sdi_rx{N}_valid`` (in), ``sdi_tx{N}_data`` (out)
     - ``rx_wclk{N}``, ``tx_wclk{N}``
     - 5.4 / 5.4
     - the pin in ``func``, the mean arrival in ``shift``
   * - ``pkt_tx_*``, ``pkt_rxa_*``, ``pkt_rxb_*`` and their ``ready``
     - ``core_clk``
     - 3.8 / 3.8
     - mean arrival
   * - ``freq{N}_word``, ``freq{N}_valid`` (out)
     - ``core_clk``
     - 4.2 / 4.2
     - mean arrival
   * - ``fs_in`` (in), ``fs_out`` (out)
     - ``fs_clk``
     - 3.4 / 3.4
     - mean arrival
   * - ``ring_in_*`` (in), ``ring_out_*`` (out)
     - ``ring_clk``
     - 16.0 / 16.0
     - mean arrival
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 3.8 / 16.0
     - mean arrival

- In ``shift`` every port keeps its functional budget in ns against ``scan_clk``, which clocks the registers
  behind all of them.
- The reset pins are not budgeted against a clock. In ``func`` each is bounded by one period of the fastest
  clock that samples it. In ``shift`` the tester holds them through the whole shift, and the bound is shared
  between the top's route and the partition's tree. The shares of each level are derived in the constraints
  notes, in the section on the reset pins in ``shift``.
- The frame-store bus has exactly two ``fs_clk`` register stages between ``fs_in`` and ``fs_out``, so the
  fabric sees a latency of two cycles. The ring forwards other nodes' frames with a latency of four
  ``ring_clk`` cycles.

Reset and test
--------------

Every reset is active low and asynchronous, and the block synchronizes each release inside. The interface
description gives each reset's minimum length and its effect alone.

- The resets may be released in any order and one at a time. Each domain leaves reset at the second or third
  edge of its clock after the last of the resets that hold it has risen.
- Each side of an asynchronous FIFO and of the played-word counter moves only after it has seen the other
  side leave reset, so a word clock that starts late, or a reset released early on one side, loses nothing.
- Each channel's core reset is the top's synchronized ``rst_core_n``, so the channels leave reset two
  ``core_clk`` cycles after the top.
- A reset asserted while its clock is stopped must be held for its minimum length after the clock starts.

``test_mode`` and ``scan_en`` are held low in ``func``. In ``shift`` both are high: ``scan_clk`` runs on every
tree through the root clock muxes, every reset pin drives its registers directly (the synchronizers are
bypassed), and the tester must hold every reset pin high. Only ``func`` and ``shift`` are constrained.
Capture with ``scan_en`` low and ``test_mode`` high is not timed.

.. list-table::
   :header-rows: 1

   * - chains
     - ``scan_in`` and ``scan_out`` bits
     - flops per chain
     - lockup latches
   * - the top's
     - 0 to 5
     - 1,047 (0), 1,048 (1 to 5)
     - one in chain 0 (``ring_clk`` to ``core_clk`` tree), one in chain 5 (``core_clk`` to ``fs_clk`` tree)
   * - channel N's
     - 6 + 8N to 13 + 8N
     - 1,245 or 1,246
     - one in the partition's chain 0 and one in its chain 7, where the chain changes tree

- A chain's length in shift cycles is its flop count, since each lockup latch passes its bit half a cycle
  after the edge. The shift simulation through all 38 chains of run27's top with run22's partitions passes
  at these lengths.
- The unit that holds each chain's first and last register is in the pin tables above.
- Scan chains are stitched by place, so the register that ends a chain follows the layout. The partition's
  chain 7 ends on an RX front register (``u_sdi_rx_front.capture_data[14]`` in run49), so its ``scan_out``
  path is read only by the tester.
- The SRAMs' test pins are tied inside the wrapper: ``A_BIST_EN``, ``A_BIST_CLK`` and every other
  ``A_BIST_*`` input low, the bit mask ``A_BM`` high, and ``A_DLY`` high. The SRAMs are not tested through the
  block's pins.

Supply
------

The block has one supply, ``VDD`` (1.2 V nominal) and ``VSS``, on horizontal TopMetal2 straps, 5 µm wide
every 50 µm, across the whole die. Their pin shapes are the straps themselves, as the supply table of the
block's pins gives them.
Under them, upright TopMetal1 straps (2.2 µm every 75.6 µm) join the Metal1 rails of the strip and the port
buffer band, and the partitions bring their supply up on TopMetal1 straps of the same width and pitch, which
a macro grid joins to TopMetal2.

Static IR drop, each level with ideal supplies at its own pins, on the workload's activity:

.. list-table::
   :header-rows: 1

   * - level
     - ``VDD``
     - ``VSS``
     - budget
     - run
   * - ``sdi_channel``, from its TopMetal1 pins
     - 0.101%
     - 0.122%
     - 1.5%
     - run22
   * - ``sdi_gateway``, from its TopMetal2 pins
     - 0.184%
     - 0.167%
     - 1.5%
     - run27
   * - both levels
     - 0.285%
     - 0.289%
     - 3%
     -

The specification's 3% per rail is shared as 1.5% in the partition and 1.5% at the top, since the drops add.
Those shares take the whole 3% and leave nothing to the chip's own grid up to our pins. On the measured
figures the block takes 0.29% of each rail, which leaves 2.71% to the chip. Note that the top's figure
assumes every TopMetal2 strap held at the supply along its length, so the chip must feed every strap, not
only the ends of a few.

Keep-outs
---------

- The block uses every routing layer of the kit over its whole area: signals on Metal1 to TopMetal1 and the
  supply on TopMetal2. The chip must not route over the block, and it joins the block only at the edge pins
  and on the TopMetal2 straps, whose positions it must take up in its own grid.
- No metal fill is inserted in the block, and the block has no seal ring. Both are the chip's.
- Inside the block, each partition's abstract obstructs Metal1 to TopMetal1 over the whole partition less
  its 3.2 µm margins, so the top runs only its TopMetal2 supply over the partitions. The 39.6 µm channels
  between partitions hold no cells but the repeaters of ``rst_rx{N}_n``.

Not checked here
----------------

These items come from the README's known open items and from what the read-back and the own checks leave
out.

- ``core_clk`` skew across both levels is 1.429 ns at the slow corner against 0.6 ns (above).
- The top's die is 14,331,978 µm² against its outline goal of 14,000,000 µm²: its strip keeps 94 rows for the
  wires that cross it.
- A stricter copy of the kit's antenna deck, with each metal step judged on the layers below it, finds two nets of the
  top over the ratio of 220 that may stand (661.1 and 535.5 on Metal4, from partition outputs into port
  registers) and three at 200.2 to 200.6 that stand. Sign-off's antenna check and the kit's deck pass them.
- The read-back of run47's hand-off folder fails (Hand-off views): the ``shift`` SDC gives the word clock
  inputs no input delay.
- Crosstalk is not analysed. Coupling capacitance is grounded in sign-off and in flat timing.
- IR drop is static, with ideal supplies at each level's pins. The chip's grid, dynamic drop and
  electromigration of the straps are not checked here.
- Capture in test mode (``scan_en`` low, ``test_mode`` high) is not timed, and the shift simulation has no
  delays.
- The four partition copies share one extraction of the partition, so their figures are identical.
