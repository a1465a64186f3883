run02: partition placed at the plan's width
===========================================

The partition flow ran from the real RTL (commit 24f40b4) through detailed placement, with the plan's width of
1,030 um and the height computed from the scan netlist's area at the floorplan's 45% (53% once routed).

The floorplan check failed on the die height::

    FAIL die height             2820.00 um, plan about 1950

and placed timing missed the target of -0.435 ns::

    WNS -1.045 ns, TNS -14.09 ns, 25 failing endpoints
    u_dup_check released_last -> quiet_count[*], 18 logic levels

The height follows from the cell count of run01: 0.94 mm2 of cells with scan do not fit a 1.03 x 1.95 mm
partition at 53%. Four such partitions would make a die of 4.25 x 3.10 mm (1.37:1) against the required 2:1.
The failing path cleared the flush quiet counter from the end of the one-cycle window check.

Fixes in commit 0cd3168:

- The partition is 1,230 um wide: the 784 um SRAM column with its halo and a 435 um east strip. The height then
  comes out at 2,359 um and the top die at 5.05 x 2.65 mm (run04).
- The quiet counter restarts a cycle after the in-window header. The flush quiet time is 6,820 cycles, so the
  cycle changes nothing that can be observed, and the flush itself still checks the headers of its own cycle.

Not run: the clock tree, routing and every hold figure.
