run33: the strip of run30 without the north band (stopped in global routing)
============================================================================

run30's ``fs_pass`` arrays of eight rows along a north band made the tree
builder put registers of both stages into one leaf, and run32's nine rows did
the same. run33 took run30's flow back (only the deskew FIFOs fenced, at 50%)
with the stages in their earlier shape, four registers to a row over 34 rows
two register widths apart, and no band (four threads, run22's views).

The tree came out as in run24: the west branch took one pad, and the stages
were clocked at 1.322 and 1.044 ns (mean, slow). The hold stage inserted 363
buffers (0.82% of 727,148 um2), against 1,034 in run30, and the standard cells
after hold repair were 50.2% of the strip, against 51.3%.

Global routing did not converge. The overflow stood at 1,444, 1,270 and 1,326
(5, 10 and 20 rounds) and rose again in a second and third series of 30
rounds, in about 560 gcells at x = 3,000 to 3,500 um, after which the run was
stopped. There the east stage's 34 rows (x = 3,298 to 3,433 um) fall inside
the fence of link 2's FIFO (x = 3,264 to 3,651 um), and the bus wires, the
FIFO and the stage share the same tracks. The placement repair left -1.973 ns
with ideal clocks, from ``pkt_tx_ready`` through a chain of ``sg13g2_buf_1``
fanout buffers to the arbiter's output registers, and after the tree setup was
-1.353 ns (43 endpoints). The arbiter again sat at x = 800 to 1,575 um, away
from the ``pkt_tx`` pins at x = 2,274 to 2,774 um.

What it decided: the band keeps the bus off the FIFOs' fences and routes
(run30), so run33's arrays were taken back and not kept in the flow. The stages stay in the band, and the leaf fault is cured in the tree
stage instead, with a clock buffer of its own for each stage (run34).
