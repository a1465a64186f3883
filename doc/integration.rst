Integration
===========

The gateway core is delivered as one hardened top level (``sdi_gateway``) that places four copies of one
hardened channel partition (``sdi_channel``). The chip sees only the top level's pins. The partition views are
delivered as well, because the top's GDS and netlist refer to the partition as a macro.

Hand-off views
--------------

The block is 5,048.64 x 2,649.78 µm and the partition 1,230 x 2,358.72 µm. The Makefile builds every view from a
clean checkout with the installed tools. Not every view exists yet, because neither level has been routed.

.. list-table::
   :header-rows: 1

   * - level
     - view
     - use
     - state
   * - ``sdi_channel``
     - LEF abstract
     - pins on Metal4, supply pins on TopMetal1, obstructions from Metal1 to TopMetal1, for placement and
       routing above it
     - written from the placed database
   * - ``sdi_channel``
     - Liberty at the slow (1.08 V, 125 °C), typical (1.20 V, 25 °C) and fast (1.32 V) corners
     - timing model of the partition at its pins
     - written from the placed database with ideal clocks, one corner per session
   * - ``sdi_channel``
     - GDS
     - merged into the chip layout under each ``u_channel`` instance
     - not yet built
   * - ``sdi_channel``
     - netlist
     - equivalence and gate-level simulation
     - not yet built
   * - ``sdi_channel``
     - SPEF
     - parasitics for flat timing across both levels
     - not yet built
   * - ``sdi_gateway``
     - SDC for ``func`` and for ``shift``
     - the block's clocks, port budgets and exceptions in each mode
     - generated from the constraints on the routed top
   * - ``sdi_gateway``
     - GDS
     - the block, with the partitions placed
     - not yet built
   * - ``sdi_gateway``
     - netlist
     - equivalence, gate-level simulation and chip timing
     - not yet built
   * - ``sdi_gateway``
     - SPEF
     - chip timing
     - not yet built

``make DESIGN=sdi_channel views`` writes the partition's abstract and Liberty files. They come from the final
layout once it exists and from the placed database until then. Each corner is written in an OpenROAD session
of its own, because with several corners loaded every view takes the slow corner's clock-to-output. The views
are read with the ``func`` constraints less ``set_driving_cell``, which the timing model would otherwise count
into every arc. Until the partition is routed its timing model rests on ideal clocks and placement
parasitics, so every figure that uses it is an estimate. A synthesized top netlist is written for the early
sign-off run only and is not a hand-off view.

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

The chip must provide the clocks below at the block's pins. The block builds its own trees from those pins,
and every clock is asynchronous to the others.

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - pin edge
     - source
   * - ``core_clk``
     - 115 MHz
     - north, mid-block
     - chip PLL
   * - ``rx_wclk0`` to ``rx_wclk3``
     - 74.25 or 74.176 MHz
     - south, at each channel
     - recovered by each deserializer
   * - ``tx_wclk0`` to ``tx_wclk3``
     - 74.25 or 74.176 MHz
     - south, at each channel
     - the chip's synthesizer, steered by ``freq{N}_word`` by up to 100 ppm
   * - ``fs_clk``
     - 133 MHz
     - north, mid-block
     - frame-store fabric
   * - ``ring_clk``
     - 25 MHz
     - north
     - register ring
   * - ``scan_clk``
     - 25 MHz
     - north
     - tester, ``shift`` only

* The constraints take 3% of each period as setup uncertainty and 50 ps as hold uncertainty.
* ``core_clk`` insertion inside the block is at most 5.1 ns from the pin, with at most 0.6 ns of skew over both
  levels. Other clocks have at most 2.7 ns insertion and 0.5 ns skew.
* The synthesizer takes ``freq{N}_word`` (signed, units of 2^-32, clamped to ±429,497) when ``freq{N}_valid``
  is high, and keeps it until the next one.

Resets and test
---------------

Every reset is active low and asynchronous. The block synchronizes each release inside, so the chip needs no
reset synchronizer of its own.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
   * - ``rst_core_n``
     - ``core_clk``, both levels
     - 120 ns
   * - ``rst_rx0_n`` to ``rst_rx3_n``
     - ``rx_wclk`` of channel N
     - 41 ns
   * - ``rst_tx0_n`` to ``rst_tx3_n``
     - ``tx_wclk`` of channel N
     - 41 ns
   * - ``rst_fs_n``
     - ``fs_clk``
     - 23 ns
   * - ``rst_ring_n``
     - ``ring_clk``
     - 120 ns

* The lengths hold while the clocks run. A reset may be asserted with its clock stopped, and it must then be
  held for its length after the clock starts.
* Each reset can be used alone. A deserializer that loses lock should hold its ``rst_rx{N}_n``, and a
  synthesizer that is being retuned its ``rst_tx{N}_n``.
* In ``func``, ``test_mode`` and ``scan_en`` are held low. In ``shift`` both are high, ``scan_clk`` runs, and
  the reset pins drive the flops directly. A reset pin then has the scan ports' budget: it must reach our pin
  within 16 ns of the ``scan_clk`` edge at the block's registers, which leaves the block 24 ns.
* ``scan_in[37:0]`` and ``scan_out[37:0]`` carry 38 chains. Bits 0 to 5 are the top's, and bits 6 + 8N to
  13 + 8N are channel N's.

Port budgets
------------

Every minimum delay is 0 ns, since the neighbours give no hold figure.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - budget (max)
     - reference
   * - south
     - ``sdi_rx{N}_data``, ``sdi_rx{N}_valid``
     - ``rx_wclk{N}``
     - 5.4 ns input delay
     - clock pin
   * - south
     - ``sdi_tx{N}_data``
     - ``tx_wclk{N}``
     - 5.4 ns output delay
     - clock pin
   * - north
     - ``pkt_tx_*`` out, ``pkt_tx_ready`` in
     - ``core_clk``
     - 3.8 ns
     - mean arrival
   * - north
     - ``pkt_rxa_*``, ``pkt_rxb_*`` in, their ``ready`` out
     - ``core_clk``
     - 3.8 ns
     - mean arrival
   * - north
     - ``freq{N}_word``, ``freq{N}_valid``
     - ``core_clk``
     - 4.2 ns output delay
     - mean arrival
   * - west
     - ``fs_in``
     - ``fs_clk``
     - 3.4 ns
     - mean arrival
   * - east
     - ``fs_out``
     - ``fs_clk``
     - 3.4 ns
     - mean arrival
   * - west, east
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 16 ns
     - mean arrival

The south ports are timed against the clock as it arrives at our pin, because the SerDes launches and captures
with that clock, so the block's own tree insertion counts against it. The frame-store bus has exactly two
``fs_clk`` register stages between ``fs_in`` and ``fs_out`` and no logic, so the fabric sees a fixed latency
of two cycles. The register ring forwards other nodes' frames with a fixed latency of four ``ring_clk``
cycles.

Power
-----

The top's grid is on TopMetal2 and joins each partition's TopMetal1 supply pins. The static IR drop limit of
3% per rail is shared as 1.5% inside a partition and 1.5% in the top, both measured from the block's supply
pins.
