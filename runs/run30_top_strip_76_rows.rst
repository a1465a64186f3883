run30: the top's strip at 76 rows, deskew FIFOs over their partitions
======================================================================

The locked limits now hold the top to 14,000,000 um2. With the partition row,
the port buffer band and the core margins the top is 2,483.46 um tall outside
its strip, so the strip may be 76 rows (287.28 um) at most. run27's strip was
94 rows, sized for 1,000 nets across x = 1,750 to 2,300 um on 60% of the
Metal3 and Metal5 tracks.

What crosses there
------------------

``flow/sdi_gateway/crossings.tcl`` on run23's global route (the layout of
run24 and run27) counts 904 to 1,005 nets across cuts at x = 2,025 to 2,300 um
(``runs/reports/run30_top_strip_crossings.txt``). Only about half of them
have to cross there, because their ends are fixed on both sides:

* the ``fs_pass`` bus, 136 nets, and the ring, 18,
* the two RX buses to ports 0 and 1, about 140 with their valid and ready
  bits,
* the TX words of channels 0 and 1 to the arbiter, 68 to 134,
* the register bus (address, write data, valid and acknowledge, and port 0's
  read data), about 80, and the media time to ports 0 and 1, 32.

The rest came from units that the placer spread along the strip: classifier
A alone put 160 of its own nets across x = 2,150 um and 100 more to the
register bank, the arbiter 68 of its own, the register bank 36.

Flow
----

The floorplan takes the strip's height from the cells alone, at 50% routed
with a growth of 1.24 from the synthesized area (run27 grew 1.224), 76 rows,
and stops if the die is over the outline in the locked limits (die
5048.64 x 2770.74 um, 13,988,349 um2). The strip's units were placed by
data flow (``flow/sdi_gateway/strip_plan.tcl``):

* each deskew FIFO in a fence above its own partition,
* the ``fs_pass`` stages as arrays of eight rows along the north edge, bit i
  in the same row of both, in a band that takes no cell in global placement,
* ``pkt_rxa``, ``pkt_tx`` and ``pkt_rxb`` pins over classifier A, the register
  bank and classifier B, which were not fenced.

Four things had to change in global placement:

* Soft blockages in the channels count against every fence, and the placer
  diverged (GPL-0305, as in run04). The channels and the band lose their rows
  for the length of global placement instead.
* The rough placement for the pin placer diverged with fences as well, so it
  has none (the channels and band still lose their rows).
* Timing-driven placement diverged with the fences, both with classifiers and
  register bank fenced and with the FIFOs alone (overflow from 0.19 back to
  0.77, ten times the wire length), and is off (``GPL_TIMING_DRIVEN = 0``).
  The target density is 0.65, since at 0.55 the inflated cells had no room in
  the 68 rows under the band.
* The scan chains are stitched after global placement, so that their nets do
  not pull units out of their fences.

The placement repair then left -0.098 ns with ideal clocks.

Results
-------

The flow ran to global routing on run22's partition views (four threads).
Global routing ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          238533         89600           37.56%             0 /  0 /  0
    Metal3          596388        280788           47.08%             0 /  0 /  0
    Metal4          438710         61520           14.02%             0 /  0 /  0
    Metal5          621318        200038           32.20%             0 /  0 /  0
    TopMetal1        65888           793            1.20%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - run23 (94 rows)
     - run30 (76 rows)
   * - nets across x = 1,750 / 2,150 / 3,000 um
     - 768 / 1,005 / 986
     - 800 / 745 / 912
   * - global route wire length
     - 5,268,420 um
     - 5,374,648 um
   * - Metal3 and Metal5 usage
     - 44.8%, 27.3%
     - 47.1%, 32.2%
   * - setup after global routing (flow, slow)
     - +0.921 ns
     - -0.575 ns (5 endpoints)
   * - hold buffers
     - 414 (0.97%)
     - 1,034 (2.28%)
   * - standard cells after hold repair
     - 694,561 um2
     - 741,954 um2 (51.3% of the strip)

The picture (``runs/pictures/run30_top_strip.png``, west half above the east
half) shows the FIFOs (green) over their partitions, the classifiers (yellow)
and register bank (cyan) in the middle, the arbiter (magenta), the media time
counter and ring node (red), the port registers (dark green) and the
pass-through stages (violet).

What it decided
---------------

The strip routes at 76 rows. Three faults came with it:

* The tree builder put one east ``fs_pass`` register into a leaf of seven west
  ones, so the west branch could never be padded past the east stage: it took
  120 pads, left the stages 2.7 ns apart and brought 564 hold buffers on the
  ``fs_in`` and ``fs_out`` ports. Arrays of nine rows give leaves of one stage
  only (checked with the tree builder on this placement).
* The arbiter, unfenced, sat at x = 700 to 1,900 um, so the TX words of
  channels 2 and 3 crossed the whole strip westward and ``pkt_tx`` came back
  east, 51 nets across x = 1,750 um.
* The worst path after global routing is the register bank's
  ``dropped_reset_b`` counter, whose carry runs through a chain of 38
  ``rebuffer`` cells (3.6 ns) from the repairs.

The cells after hold repair are 51.3% of the strip, over the 50% target,
before diodes and antenna rounds. Detailed routing, the final stage and
sign-off were not run.
