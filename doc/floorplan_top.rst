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
scan netlist. With the partition at 1230 x 2460.78 um:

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
   * - strip height for the cells
     - 287.28 um
     - 583,018 um2 of cells at 50 / 1.24 = 40.3% over the core width, 76 rows
   * - strip height
     - 355.32 um
     - 94 rows (``STRIP_MIN_ROWS``), for the nets that cross the strip
   * - die
     - 5048.64 x 2838.78 um
     - 14,331,978 um2, over the outline of 14,000,000 um2 (pending); 1.78 to 1

The 583,018 um2 are the synthesized cells after scan replacement, with the
buffers that ABC adds removed. The tree, repair, hold padding and antenna
diodes took that area to 713,460 um2 in run27, a growth of 1.224. Outside the
strip the top is 2,483.46 um tall, so the outline leaves at most 76 rows, and
the floorplan reports a die over the outline in the locked limits. At 76 rows
the strip holds at most 723,810 um2 of cells at 50%. With timing-driven
placement the top has 698,020 um2 of cells after the hold repair (run38).

The strip keeps 94 rows for its wires. At 77 rows the 1,002 nets that cross
x = 3,000 um take 72% of the Metal3 and Metal5 tracks, and detailed routing
does not converge (run38), where 94 rows route clean (run27). Which nets cross
depends on the order of the units along the strip, and fewer crossing nets
would let it shrink. On run23's global route 904 to 1,005 nets crossed
x = 2,025 to 2,300 um, and about half of them had to: the ``fs_pass`` bus
(136) and the ring (18), the two RX buses and the TX words of channels 0 and
1 (about 210 to 280), the register bus (about 80) and the media time (32).
The rest were the own nets of units that the placer had spread along the
strip, classifier A alone 160 of them. ``make DESIGN=sdi_gateway
strip-crossings`` counts the nets across a set of cuts by the units they
join (``flow/sdi_gateway/crossings.tcl``).

Strip
-----

From west to east the strip holds, over partition 0, the port registers and
link 0's deskew FIFO; over partition 1, the port registers and link 1's FIFO;
in the middle, classifier A, the register bank and classifier B; and over
partitions 2 and 3 link 2's and link 3's FIFOs with their port registers.
``flow/sdi_gateway/strip_plan.tcl`` plans each of these units at the width
that holds its cells at 50% over the strip's height below the north band.

- The 381 port registers of ``u_port0`` to ``u_port3`` stand fixed in the
  bottom rows of the strip above their own partition, in the order of the
  partition pins that they drive or capture, two register widths apart. The
  top side of every partition port is therefore beside its pin, as the
  partition's budgets assume.
- Each deskew FIFO is fenced above its own partition, links 1 and 2 right
  beside the middle group and links 0 and 3 at the same place over their
  partitions. The fences start 18 rows above the strip's bottom, over the
  port registers' rows, whose gaps the FIFOs' cells would otherwise fill
  (run40, run41). The group start reads the heads of all members in one cycle,
  and its logic settles between the FIFOs, the quad group's in the middle.
- The classifiers, the register bank, the arbiter and the media time counter
  are not fenced. The ``pkt_rxa`` and ``pkt_rxb`` pins stand over the planned
  places of classifiers A and B, and ``pkt_tx`` with the clock, reset and test
  pins over the register bank's.
- The two ``fs_pass`` stages are fixed arrays of 136 registers in eight rows
  along the north edge, at a third and two thirds of the width, with bit i in
  the same row of both. The 136 wires between them run straight along a band
  of those eight rows, which takes no cell in global placement. The ``fs_in``
  and ``fs_out`` pins are at the top of the west and east edges, and the ring
  pins below them. Each stage hangs on a clock buffer of its own under the
  ``fs_clk`` root (``clock.tcl``), since on the root net the tree builder puts
  registers of both stages into one leaf (run30, run32).
- Each channel's ``freq{N}_*`` and scan pins are on the north edge above its
  partition.
- The SDI ports, the word clocks and ``rst_rx{N}_n`` and ``rst_tx{N}_n`` are
  on the south edge right below the partition pin that each one reaches, on
  that pin's layer and width. Their port buffers stand in the band under the
  partitions.

The fences are regions that the global placer keeps for their own cells. It
counts every soft blockage against every fence and diverged with the
channels' blockages (GPL-0305), so the channels and the north band have no
blockages but lose their rows for the length of global placement. The rows
come back afterwards, and the tree, repair and hold buffers can be legalized
there. The placer's target density is 0.65. The fenced placement stops at an
overflow of 0.2, since the rest of the strip diverges once the fences'
regions have ended (run36). With that target the timing-driven passes, which
diverge with the fences at the stock target (run30), converge, and they keep
the register bank's counters and read multiplexer together. The routability
step is off (run37, run38, with the figures in the flow notes).

The middle of the strip is not fenced, because every fence's area is kept from
the cells outside it: with the middle fenced, the deskew group logic and the
ring node stood over the partitions' outer halves, the register bank's read
multiplexer put over 300 of its own nets across every cut through it, and the
wire length grew by a fifth, to 26 overflowing gcells (run31, run32). The
north band keeps the stages' arrays out of the fences of links 1 and 2, where
arrays of 34 rows fell without it, and global routing overflowed around the
east stage (run33).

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

Global placement runs at a target density of 0.65 with the FIFOs fenced. The
scan chains are stitched afterwards, so that their nets pull no unit out of
its fence: six chains of 1,048 registers and two lockup latches, where the
chains pass from the ring_clk tree to the core_clk tree and from there to the
fs_clk tree. After detailed placement one round of setup repair is run and
legalized.

run04 placed the top on a 71-row strip without fences. Its results at the
slow corner with placement parasitics, ideal clocks, scan registers and the
partition's views:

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
