run36: the top on run35's partition, stopped in placement
=========================================================

The top was started from main at cac0d45 on run35's views (``make DESIGN=sdi_gateway grt``, four threads):
the 76-row strip of run34, the balanced trunk, the shift view in the hold repair and the placement repair
that removes rebuffer chains. It was stopped after 25 minutes in the detailed placement of stage 3_5, which
took 81 s in run34, with no line after ``DPL-0005`` and one thread busy.

run35's partition is 7.56 um shorter than run22's (two rows, from 5,283 um2 less synthesized area), and its
own synthesized cells are 758 um2 more, so the floorplan gave the strip 77 rows and the die 5048.64 x
2766.96 um (13,969,252 um2, inside the goal), with the port register arrays in 18 rows where run34 had 19.
Which of these stalls the legalizer was not found. The strip's fences, bands and arrays are sized from the
rows, so an odd row count or the moved partition edge is the first suspect. No later stage ran, so the
rebuffer chain removal, the trunk on this floorplan and the shift view's effect on the top's hold buffers are
untested on the new strip.

Cause, found afterwards
-----------------------

The legalizer did not stall on the rows. Global placement had diverged: once the four FIFO regions reached
the overflow target at iterations 862 to 872, the rest of the strip went on alone from an overflow of 0.23,
and its wire length grew from 3.4 m to 50 m while the overflow rose to 0.50, until the iteration limit
(GPL-1010). run34 had diverged at the same point, but its placer's divergence check reverted to a snapshot at
an overflow of 0.14. The resizer then inserted 59,982 buffers in 13,071 nets (6,143 in run34), and the
detailed placer was left with 89,401 cells spread over the die. The same database placed without the
routability step diverged from 0.15 at iteration 400, right after the regions ended. run37 ends the fenced
placement at an overflow of 0.2.
