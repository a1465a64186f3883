run03: partition placed at 1230 um
==================================

The partition flow ran from synthesis through detailed placement at commit 0cd3168 with 8 threads
(``make DESIGN=sdi_channel place``, then ``make ci-place``), in about four minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - run02
     - run03
   * - die (um)
     - 1030 x 2820
     - 1230 x 2359
   * - logic cells, registers
     - 36,172, 9,963
     - 36,128, 9,964
   * - utilization at global placement
     - 47.3%
     - 47.2%
   * - setup WNS, slow corner, ideal clocks
     - -1.045 ns
     - 0.000 ns (worst path +0.279 ns)
   * - floorplan check
     - 1 failure (die height)
     - 0 failures

The worst paths now run from the channel control register into the packer's frame logic (10 levels) and from
each SRAM's ``A_DOUT`` into its output register (+1.31 ns)::

    0.279    10    u_chan_regs   u_tx_packer   u_chan_regs/u_ctrl.value[0]$_DFF_PN0_/Q -> u_tx_packer/frame_done$_DFFE_PN0P_/D
    1.309    0     u_jitter_buffer  u_jitter_buffer  u_jitter_buffer/u_bank0/u_macro/A_DOUT[62] -> u_jitter_buffer/u_bank0/rdata[62]$_DFF_P_/D

The excerpts are in ``runs/reports/run03_channel_place_paths.txt`` and
``runs/reports/run03_channel_floorplan_check.txt``, and the picture in ``runs/pictures/sdi_channel_placed.png``.
Eight chains of about 1,245 flops and two lockup latches are stitched. Not run: the clock tree, hold, routing.
