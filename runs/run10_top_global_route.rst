run10: top tree, hold and global route on the routed partition's views
=======================================================================

The top ran synthesis, floorplan, placement, clock tree, hold repair and global route through the Makefile at
commit af50371, on the views that the routed partition of run07 gave (``build/sdi_channel/views``, written
from the final database, one corner a session), with 4 threads. Views written from the placed partition had
13.8 pF on their ``core_clk`` pin and gave 8 to 9 ns trunk delays, so the top waited for the routed ones.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow / fast (ns)
     - hold WNS, slow / fast (ns)
   * - placement, ideal clocks
     - ``core_clk`` +0.348
     - not timed
   * - tree, after setup repair
     - +0.089 / +2.854
     - -0.016 / -0.138 (136 endpoints)
   * - hold repair
     - -0.720 / +2.380 (4 endpoints)
     - +0.391 / +0.052
   * - global route
     - -0.766 (24 endpoints) / +2.364
     - +0.193 / +0.046

After the tree, ``core_clk`` reaches the four partition pins at 1.248, 1.264, 1.377 and 1.367 ns (slow) and the
top's registers at 2.533 to 2.641 ns; with the partitions' own insertion from their views, the spread over both
levels with the SRAM pins is 0.541 ns slow and 0.437 ns fast. The east ``fs_pass`` group is clocked 0.24 ns
before the west one. Hold buffers are 495 cells, 1.15% of 700,202 um2 of standard cells.

The four setup misses after hold repair are shift paths. The shift SDC clocks each partition's word clock
registers from its ``rx_wclk`` and ``tx_wclk`` pins with no latency, while ``scan_clk`` reaches them through the
``core_clk`` trunk about 1.3 ns later, so the shift hold repair padded ``u_channelN/scan_out[7]`` by about
1.5 ns, which func setup then missed.

Global route ended with 2,167 gcells of overflow (Metal2 1,318, Metal3 285, Metal4 35, Metal5 529), all
horizontal, between x 1,750 and 2,300 um. About 1,000 nets cross the strip there against 1,262 Metal3 and Metal5
tracks: the ``fs_pass`` bus (136), wiring inside the register bank (133), register bank to the two classifiers
(99 and 82) and the packet port buffers (109). The shared units spread far wider than the plan's mid-block
(classifier A from 825 to 2,959 um, the register bank from 1,879 to 2,934 um). A detailed route started anyway
was stopped at 40% of its first pass with 11,498 violations. The flow's antenna repair after global route did
not finish in 17 minutes and is switched off, so the top's own antenna nets are open.

No routed top, GDS or full sign-off of the top exists yet. The next attempt keeps the shared units and the
deskew FIFOs near their pins and partitions, and gives the shift SDC the trunk's latency at each partition's
word clock pins.
