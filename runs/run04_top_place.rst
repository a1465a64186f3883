run04: top placed on the partition's abstract
=============================================

The top flow ran from synthesis through detailed placement and one round of setup repair at commit 6f24203
(``make DESIGN=sdi_gateway place``, 6 threads, 6.5 to 8.5 minutes), on the abstract and Liberty views that the
partition flow writes from its placed database (run03). The figures therefore rest on an abstract of a
partition with ideal clocks and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized top (slow library, no scan)
     - 23,885 logic cells, 6,287 flops, 457,214 um2
   * - die
     - 5048.64 x 2649.78 um (1.9:1)
   * - partition pitch, channels
     - 1269.60 um, 39.6 um
   * - strip
     - 268.38 um, 47.6% placed utilization (35,159 cells, 643,577 um2)
   * - ``core_clk`` setup WNS, TNS (func)
     - -0.028 ns, -0.051 ns (4 endpoints)
   * - other clocks (func), ``scan_clk`` (shift)
     - all positive, ``fs_clk`` +1.53 ns, ``scan_clk`` +14.29 ns

On the provisional views from the partition's first floorplan the repair took ``core_clk`` from -1.60 to -0.29
ns. The remaining near-critical paths are the deskew group start (13 levels from each FIFO's ``head_valid``
back to its ``head_data``), the register bank's read mux across the strip and ``pkt_tx_ready`` into the output
register enables of the arbiter. The excerpts are in ``runs/reports/run04_top_place_timing.txt`` and
``runs/reports/run04_top_place_paths.txt``, and the picture in ``runs/pictures/sdi_gateway_placed.png``.

Exclusive fences for the deskew FIFOs stopped global placement (GPL-0305), so the FIFOs of links 1 and 2 are
placed by the tool next to their dual-link partners and not above their own partitions. Not run: the clock
tree, hold, routing.
