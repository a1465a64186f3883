run41: three placements of run40's top, judged by the strip's bottom rows
===========================================================================

Global placement, its repair and detailed placement of run40's top were run again from run40's
``3_2_place_iop.odb`` with main's top flow at f02b7c5, four threads, each in a build folder of its own, with one
setting changed. They are judged at placement only, by the setup slack after the placement repair (ideal
clocks) and by the cover of the strip's bottom rows (``scripts/strip_row_density.tcl``), where run40's detailed
route is held up (run40). Neither went on to the tree or routing.

.. list-table::
   :header-rows: 1

   * - placement
     - wire after global placement
     - setup after the placement repair
     - rows 1 to 14: cover, windows of 100 um over 90%
     - rows 15 to 21
   * - run40 (timing-driven, density 0.65)
     - 3.22 m
     - +0.725 ns
     - 0.55 to 0.65, 6 to 16 of 51
     - 0.40 to 0.58
   * - timing- and routability-driven (``GPL_ROUTABILITY_DRIVEN=1``)
     - 3.65 m
     - -0.009 ns
     - 0.39 to 0.59, 0 to 7
     - 0.22 to 0.39
   * - timing-driven, density 0.5 (``PLACE_DENSITY=0.5``)
     - 3.51 m
     - +0.135 ns
     - 0.53 to 0.60, 2 to 9
     - 0.37 to 0.53
   * - run40's settings, the deskew FIFOs' fences starting 18 rows (68.04 um) above the strip's bottom
     - 3.18 m
     - +0.474 ns
     - 0.47 to 0.55, 0 to 4
     - 0.37 to 0.47

In run40 the tree, the hold repair and the resizer took rows 1 to 14 from 0.55 to 0.65 at placement to 0.65
to 0.70 at global route. The routability step spreads the bottom rows most, at the cost of 0.73 ns of setup
at placement. run38 had shown the same step losing setup at 77 rows. The lower density target keeps more of
the setup and spreads less. Most of the violations left in run40's route are nets of links 1 and 2's deskew
FIFOs. Their fences reached down to the strip's bottom row, where the port registers stand in 18 rows. With
the fences starting above those rows, the FIFOs' cells stay out of the gaps between the port registers: the
bottom rows are the least covered of the three placements, the wire is shorter than run40's, and setup
keeps +0.474 ns. This is now the top's flow (``FIFO_FENCE_LIFT_ROWS = 18``), and ``make DESIGN=sdi_gateway grt``
from main at c01f420, on run40's partition views, gave the same placed database. Its tree reached the four
partition pins within 22 ps at slow and 17 ps at fast, and the setup repair after the tree started from
+0.541 ns against its 1.0 ns margin (run40: +0.591 ns after the tree). The session stopped it during that
repair, so the hold repair, global routing and detailed routing on this placement have not been run.
