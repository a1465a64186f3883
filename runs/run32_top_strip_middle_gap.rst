run32: the middle fenced in data-flow order with a gap for the group logic
==========================================================================

run32 fenced every planned unit of the strip: the four deskew FIFOs over their
partitions, and in the middle classifier A, the register bank with the media
time counter, a free gap of 100 um for the deskew group logic, the arbiter and
classifier B, each at 60% over the strip below a nine-row north band (flow of
run31 with the gap, four threads, run22's partition views). Global placement
converged, and the placement repair left -0.120 ns with ideal clocks, on the
group start (``gen_link[2].u_fifo/head_data[5]``).

Global routing did not end clean after 30 rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          238533         94974           39.82%             0 /  0 /  0
    Metal3          596388        309511           51.90%             1 /  0 /  2
    Metal4          438710        102159           23.29%             0 /  2 / 10
    Metal5          621318        246433           39.66%             1 /  1 / 14
    TopMetal1        65888          2654            4.03%             0 /  0 /  0
    Total          1960837        755731           38.54%             2 /  3 / 26

The overflow lies in 14 squares of 21.6 um: at x = 2,300 um, the seam between
the register bank and the gap, and at x = 3,200 to 3,600 um, where classifier
B meets link 2's FIFO.

.. list-table::
   :header-rows: 1

   * - figure
     - run30 (FIFOs fenced)
     - run32 (all units fenced)
   * - global route wire length
     - 5,374,648 um
     - 6,393,240 um
   * - demand on Metal3, Metal4, Metal5
     - 280,788, 61,520, 200,038
     - 309,511, 102,159, 246,433
   * - nets across x = 2,150 um after placement
     - 719
     - 1,034 (317 of them the register bank's own)
   * - overflow
     - 0
     - 26
   * - hold buffers
     - 1,034
     - 961

Fenced at 60%, the register bank's read multiplexer puts over 300 of its own
nets across every cut through it, and each fence in the middle pushes the
FIFOs of links 1 and 2 and the group logic outward, which adds a fifth to the
wire length. The picture (``runs/pictures/run32_top_strip.png``, colours as in
run30) shows the ring node spread over partition 0, the only free room.

The nine-row ``fs_pass`` arrays did not cure run30's clock fault in the flow:
the tree builder again made one leaf of three west and five east registers,
and the west branch took 120 pads (west stage at 4.154 ns against the east's
1.429 ns, slow). A trial of the tree builder alone had shown no mixed leaf for
nine rows.

What it decided: the strip of run30, with only the FIFOs fenced, is the one
that routes. Detailed routing and sign-off were not run.
