run05: partition clock tree and hold repair
===========================================

The partition flow ran its clock tree and hold stages from the placed database of the RTL of 19:38 (the
working tree after commit 0cd3168, with the two playout and deskew fixes that commit 6f24203 holds), with 8
threads: ``make DESIGN=sdi_channel cts`` (56 s) and ``make DESIGN=sdi_channel hold`` (65 s).

The SRAMs' ``A_CLK`` pins and the scan legs of the root muxes are taken off ``core_clk`` before the tree is
built and hung on the register tree after it, so every ``A_CLK`` arrives 0.07 to 0.15 ns ahead of its earliest
input register (R15). The hold stage places the planned delay cells first (two on each ``A_DIN`` and
``A_ADDR`` pin, one on ``A_MEN``, ``A_WEN`` and ``A_REN``) and then repairs what is left.

.. list-table::
   :header-rows: 1

   * - figure (func unless noted)
     - slow corner
     - fast corner
   * - ``core_clk`` insertion, min / mean / max (SRAM pins included)
     - 1.46 / 1.78 / 1.95 ns
     - not recorded
   * - ``core_clk`` skew
     - 0.49 ns
     - 0.30 ns
   * - ``rx_wclk`` insertion, skew
     - 1.24 to 1.34 ns, 0.09 ns
     - not recorded
   * - ``tx_wclk`` insertion, skew
     - 1.02 to 1.07 ns, 0.04 ns
     - not recorded
   * - ``scan_clk`` insertion (shift)
     - 1.46 to 2.35 ns
     - not recorded
   * - setup WNS after repair (flow SDC)
     - +0.35 ns
     - +2.29 ns
   * - hold WNS after repair
     - +0.22 ns
     - +0.05 ns

Hold buffers: 871 ``sg13g2_dlygate4sd3_1`` of 14,223 um2, 1.28% of the 1,111,342 um2 of standard cells, by path
class: macro 751 (745 of them planned), port 87, scan 26, crossing 6, local 1.

These figures come from the flow's own reports on estimated clock wires before routing. Global routing was
started next and was still working through overflow at the end of this session (Metal2 keeps a third of its
tracks at the 0.65 adjustment); no detailed routing, parasitics or signoff timing exist yet.
