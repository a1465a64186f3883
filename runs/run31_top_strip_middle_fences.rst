run31: fences for the middle of the strip (three placements, stopped)
=====================================================================

run30 left the classifiers, the register bank and the arbiter to the placer.
The arbiter settled at x = 700 to 1,900 um, over partitions 0 and 1, so that
channels 2 and 3 sent their TX words across the whole strip and ``pkt_tx``
came back east. run31 fenced the middle as well, on the flow of run30 with
the ``fs_pass`` arrays in nine rows, in three versions. Each was stopped once
its placement showed the fault below.

.. list-table::
   :header-rows: 1

   * - version
     - fences
     - result
   * - a
     - FIFOs; classifier A, register bank, arbiter, classifier B in that order
       at 57%
     - placed with -4.95 ns after the placement repair (ideal clocks): the
       media time counter, left outside, was torn apart around the middle
       fences (``u_media_time/fraction[4]`` at -5.28 ns)
   * - b
     - as a, with the media time counter in the register bank's fence
     - the deskew group logic, which joins all four FIFOs, found no room in
       the middle: the group state registers (``u_link_deskew.aligned``) stood
       at x = 565 to 1,149 um, and the group start read -3.85 ns at the start
       of the placement repair (``gen_link[3].u_fifo/head_data[5]``)
   * - c
     - FIFOs and the arbiter only, the classifiers and register bank drawn by
       their pins
     - global placement diverged: overflow 0.73 and 33 m of wire length at
       iteration 2,030, since the 181,000 um2 of the classifiers and the
       register bank had too little room beside the arbiter's fence

In run30, with the middle unfenced, the group state registers stood at
x = 2,512 to 4,103 um and the group start was the worst path after placement
at -0.05 ns. The group start reads every member's FIFO head in one cycle, so
its logic must stand between the FIFOs of a dual pair and, for the quad
group, in the middle, where the fences leave it no room unless a gap is kept
for it (run32).

Not run: the tree, hold repair and global routing of these three versions.
