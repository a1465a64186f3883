run38: the top on run35's partition, timing-driven placement
===========================================================

Built by make from main (``make DESIGN=sdi_gateway grt``, then ``final``; four threads) on run35's final
partition views: the fenced placement timing-driven, without the routability step, to an overflow of 0.2;
the trunk's target from ``PARTITION_CORE_INSERTION`` (run35's clock spread report); the global route stage
routing the design again from scratch before and after its antenna repair.

Floorplan and placement
-----------------------

- Die 5048.64 x 2766.96 um (13,969,252 um2, inside the goal of 14,000,000 um2), a strip of 77 rows.
- Global placement ended at iteration 378 with 3.36 m of wire (guard: 4.5 m). The resizer inserted 1,768
  buffers in 524 nets. After the placement repair, with ideal clocks, setup was +0.259 ns (run37: -1.023 ns);
  no rebuffer chain of more than four cells was left.

Clock tree and hold
-------------------

- Partition insertion from run35's report: 1.296 to 1.817 ns at slow, 0.583 to 0.876 ns at fast.
- The register tree was delayed by five pads, and the trunk reached the four partition pins at 1.558, 1.542,
  1.559 and 1.572 ns at slow against a target of 1.564 ns (30 ps of spread) and within 39 ps at fast. The
  script's own bar, every slow pin within 15 ps of the target, was not met: its last passes moved the pins of
  ``u_channel1`` and ``u_channel2`` back and forth, since a pad more or less moves a pin by about 0.13 ns,
  more than the sizing trials take back.
- Setup after the tree +0.666 ns at slow. The hold repair added 138 buffers, 2,253 um2, 0.32% of 698,020 um2
  of standard cells; hold +0.078 ns at fast.

Global route
------------

- No overflow (31.3% of the resources after the antenna diodes). The flow's incremental routes after its
  repair ended with congestion again, as in run37, and the routes from scratch before and after the antenna
  repair ended without it. The antenna repair placed diodes on 310 nets; the route after it left 124 nets
  over the rule, which the antenna stage after detailed routing repairs.
- Flow estimate: setup +0.736 ns at slow, hold +0.057 ns at fast.
- Nets across the strip's cuts (``make strip-crossings``): 672 to 1,002, the most at x = 3,000 um.
- Picture of the strip at global route, units in colours: ``runs/pictures/run38_top_strip_grt.png``.

Detailed route
--------------

Stopped in its second pass. The first pass left 43,255 violations (run27's 94-row strip: 20,619), 30,476 of
them shorts: 12,086 on Metal5, 9,099 on Metal3, 7,387 on Metal2 and 1,675 on Metal4; then 5,449 spacing
violations (3,571 on Metal2) and 7,309 to be checked again. The second pass stood at 26,876 at 90% after 24 minutes,
where run27's second pass ended at 5,188. The global route had shown no overflow because its adjustments
leave nearly every Metal3 and Metal5 track to it (``route.tcl``), and it needed over 15 extra iterations after the
antenna repair to clear its overflow around FIFO 2. At x = 3,000 um 1,002 nets cross the strip, 72% of the
1,386 Metal3 and Metal5 tracks of 77 rows before any local wire (59% of 94 rows). run39 gives the strip 94
rows again (``STRIP_MIN_ROWS``).
