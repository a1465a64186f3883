Top-level floorplan
===================

The top level places the four channel partitions in a row along the south
edge and its own logic in a strip along the north edge. The partitions' SDI
pins face the SerDes row on the south edge, and every other partition pin
faces the strip. The scripts are ``flow/sdi_gateway/floorplan.tcl``,
``pdn.tcl``, ``pins.tcl`` and ``scan.tcl``, and they find the partitions, the
port registers and the pass-through stages by their master and instance
names.

Die and strip
-------------

The die follows from the partition's abstract and from the area of the top's
scan netlist. With the partition at 1230 x 2358.72 um:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - derivation
   * - partition pitch
     - 1269.60 um
     - 1230 um and a 40 um channel, rounded down to the 0.48 um track pitch
   * - channels
     - 39.60 um
     - at most the plan's 40 um
   * - core width
     - 5039.04 um
     - three pitches and one partition, with a 4.8 um margin each side
   * - port buffer band
     - 15.12 um
     - four rows under the partitions, the least height in which the grid
       generator can strap their rails
   * - strip height, cells
     - 268.38 um
     - 583,050 um2 of cells at 50 / 1.15 = 43.5% over the core width, 71 rows
   * - strip height, wires
     - 351.54 um
     - 1,000 nets along the strip on 60% of the Metal3 and Metal5 tracks
       (0.42 um pitch, 4.76 tracks a um of height), 93 rows
   * - die
     - 5048.64 x 2725.38 um
     - 1.85 to 1

The 583,050 um2 are the synthesized cells after scan replacement, with the
buffers that ABC adds removed. The tree, repair and hold padding add about
15% to that area.

The strip is as tall as the taller of the two figures. Sized for its cells
alone (run10), global routing overflowed in 2,167 gcells between x 1,750 and
2,300 um, where about 1,000 nets cross the strip (the ``fs_pass`` bus, the
register bank's wiring to the classifiers and within itself, the packet
port buffers) against 1,262 tracks on Metal3 and Metal5. The strip is
therefore sized for the wires (``STRIP_CROSSING_NETS`` and
``STRIP_TRACK_SHARE``), and its cells stand below the 50% ceiling. The
first global route on this strip ended without overflow (run11).

Strip
-----

- The 381 port registers of ``u_port0`` to ``u_port3`` stand fixed in the
  bottom eleven rows of the strip above their own partition, in the order of
  the partition pins that they drive or capture, two register widths apart.
  The top side of every partition port is therefore beside its pin, as the
  partition's budgets assume.
- The two ``fs_pass`` stages are fixed arrays of 136 registers, four to a
  row, along the north edge at a third and two thirds of the width. The
  ``fs_in`` pins are on the west edge and the ``fs_out`` pins on the east
  edge, both within the strip's height.
- The arbiter, the classifiers, the register bank and the media time counter
  are placed freely under the ``pkt_*`` pins, which sit in a 900 um window in
  the middle of the north edge with the clock, reset and test pins. The ring
  node settles near the east edge, beside ``ring_out_*``.
- Each channel's ``freq{N}_*`` and scan pins are on the north edge above its
  partition.
- The SDI ports, the word clocks and ``rst_rx{N}_n`` and ``rst_tx{N}_n`` are
  on the south edge right below the partition pin that each one reaches, on
  that pin's layer and width. Their port buffers stand in the band under the
  partitions.
- The channels have soft placement blockages, so that only the repeaters of
  ``rst_rx{N}_n`` on its way to the strip are legalized there.

Fences for the deskew FIFOs were tried and dropped. The global placer
diverges with exclusive regions in this strip (GPL-0305), since it counts the
whole die's fixed area against each region. The placer then puts the deskew
FIFOs of each dual-link pair together (links 0 and 1 over partition 0, links
2 and 3 over partition 3), because the group start decision reads the heads
of all members in one cycle.

Power grid
----------

Metal1 rails run along every row of the strip and the band. Upright TopMetal1
straps (2.2 um every 75.6 um) join them to horizontal TopMetal2 straps (5 um
every 50 um), which run over the whole die and carry the block's supply pins.
The partitions bring their supply up on TopMetal1 straps, and a macro grid
adds only the vias where the TopMetal2 straps cross them. Signals route up to
TopMetal1.

Placement
---------

Global placement runs at a target density of 0.55, with the scan chains
stitched on the rough placement: six chains of 1,048 registers and two lockup
latches, where the chains pass from the ring_clk tree to the core_clk tree
and from there to the fs_clk tree. After detailed placement one round of
setup repair is run and legalized.

Results at the slow corner with placement parasitics, ideal clocks, scan
registers and the partition's views:

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - WNS (ns)
     - TNS (ns)
   * - func
     - ``core_clk``
     - -0.028
     - -0.051
   * - func
     - ``fs_clk``
     - 1.530
     - 0
   * - func
     - ``ring_clk``
     - 17.785
     - 0
   * - func
     - ``rx_wclk{N}``, ``tx_wclk{N}``
     - 6.00, 7.06
     - 0
   * - shift
     - ``scan_clk``
     - 14.292
     - 0

These figures rest on the partition's abstract from its placed database and
are estimates. The worst paths are the register bank's read multiplexer
(``u_top_regs/access_rdata``), whose inputs include the four ports' read data
across the die, the media time counter's carry, and the deskew group start
decision, which runs from every member's FIFO head through the group logic
and back to each FIFO's read side.
