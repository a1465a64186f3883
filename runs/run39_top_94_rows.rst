run39: the top on run35's partition, a strip of 94 rows
======================================================

Built by make from main at the commit that gives the strip at least 94 rows (``STRIP_MIN_ROWS``), with
run38's placement settings (``make DESIGN=sdi_gateway final``, four threads), on run35's final partition views.

- Floorplan: the cells need 77 rows, the crossing nets 94; die 5048.64 x 2831.22 um (14,293,811 um2, over
  the outline goal of 14,000,000 um2). Port register arrays in 18 rows, at most 80.9 um from their pins.
- Global placement ended at iteration 384 with 3.22 m of wire. The resizer inserted 1,760 buffers in 452
  nets. Setup after the placement repair +0.725 ns with ideal clocks.
- Tree: the register tree was delayed by seven pads; the trunk reached the four partition pins at 1.557,
  1.551, 1.560 and 1.574 ns at slow against a target of 1.561 ns (23 ps of spread), within 38 ps at fast.
  Setup after the tree +0.59 ns. The hold repair added 119 buffers, 1,943 um2, 0.28% of 695,975 um2.
- Own clock skew check on the tree before routing, with estimated wires at both levels
  (``make own-clock-skew OWN_PARASITICS=estimated``): ``core_clk`` across the block 0.546 ns at slow (2.944
  to 3.489 ns; the top's registers 2.975 to 3.257 ns, each partition 0.522 ns) and 0.299 ns at fast, against
  0.6 ns (``runs/reports/run39_clock_skew_estimated.txt``).
- Global route: no overflow, 24.3% of the resources after the antenna diodes; flow estimate setup +0.588 ns
  at slow, hold +0.049 ns at fast. The antenna repair placed diodes on 340 nets and the route after it left
  88 nets over the rule for the antenna stage after detailed routing.

Detailed route
--------------

The first pass left 33,511 violations in 23 minutes on four threads (run27's 94 rows: 20,619; run38's 77
rows: 43,255): shorts 10,450 on Metal5, 6,085 on Metal3 and 5,449 on Metal2. The second pass left 13,075
(run27: 5,188; run38 stood at 26,876 at 90%), the third 12,820, of them 7,016 on Metal2 (4,601 shorts, 2,415
spacing), 2,913 shorts on Metal5 and 2,046 on Metal3. The fourth pass stood at 5,710 at 90% when the run
was stopped; run27's fourth pass had ended at 186. The passes took 21 to 24 minutes each on
four threads. Metal2 now holds most of what is left, which points at the cells' local density more than at
the strip's tracks: the placement is timing-driven without the routability step, where run27's was
routability-driven. The detailed route did not finish, so the final stage, the sign-off and the own checks
on a routed top were not run.
