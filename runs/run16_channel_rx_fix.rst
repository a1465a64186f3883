run16: partition rebuilt on the rx_input fix, with branch clock pins moved and a setup margin
=============================================================================================

The RTL fix of the RX skid buffer (dc725aa) changes ``rx_input``, so the partition was built again from
synthesis. Two flow changes went into the same build (776f60d):

* Register clock pins that the tree builder leaves on branch nets more than 150 um from their driver join the
  nearest leaf of the same tree (``flow/lib/branch_pins.tcl``). run11's one clock slew miss was such a pin.
  18 pins moved, among them ``u_sdi_rx_front/link_data[4]`` (325 um from its driver to 29 um).
* Setup is repaired with 0.3 ns in hand after the tree and after global routing, since run11 read 0.33 ns
  worse at sign-off than the flow after global routing.

A first build (run16a) also raised the slew and capacitance margins from 10% to 20%. Its global route ended
with 18 overflows in three gcells at the mouth of the north channel, on the jitter buffer's bank write data
and the SRAM input hold nets, where the extra buffers stood::

    violation type: Horizontal congestion
        srcs: net:b_jb_data\[40\] net:u_jitter_buffer/bank_wdata\[0\]\[11\] ...
        comment: capacity:9 usage:18 overflow:9
        bbox = (784.8000, 1072.8000) - (792.0000, 1080.0000) on Layer -

The margins went back to 10%, and run16b ran from global placement with eight threads. Global routing then
ended clean after 12 extra rounds, and detailed routing with no violation and no antenna fault after two
rounds of repair (1 h 15 min). Partition build time from synthesis to views was about 1 h 40 min.

The sign-off ran on that layout (``signoff run signoff/sdi_channel.toml -j 6 --record``). It was stopped
with the top's build, which shared its process group, after every check but DRC had reported (27 checks,
excerpt in ``runs/reports/run16_channel_signoff.txt``), so it gave no verdict and wrote no record. DRC was started again on
its own (``--only drc``) and had not finished when this record was committed.

.. list-table::
   :header-rows: 1

   * - figure
     - run11
     - run16
   * - setup WNS at global route, flow estimate
     - -0.014 ns
     - +0.060 ns
   * - setup WNS, sign-off (func, slow)
     - -0.346 ns, 18 endpoints, TNS -3.142 ns
     - -0.705 ns, 4 endpoints, TNS -1.026 ns
   * - pins over the slew limit (slow)
     - 35, worst 3.30 ns
     - 27, worst 2.776 ns
   * - pins over the capacitance limit (slow)
     - 4, worst 364 fF
     - 7, worst 341.1 fF
   * - clock pins over 150 ps of slew (typical)
     - 1 register (238.8 ps)
     - 1 lockup latch gate (304.3 ps)
   * - clock buffers over fanout 8
     - 0
     - 1 (``clkbuf_0_tx_clk``, 16)
   * - hold buffers, own check over both modes
     - 1,646 (2.35%)
     - 1,918 (2.70%: macro 745, scan 915, port 227)
   * - detailed route violations, antenna faults
     - 0, 0
     - 0, 0

The worst setup path now runs from the ``frame_words`` configuration register into the TX packer's frame
count. Its inverter (``inv_1``) drives 186 fF and an ``a22oi_1`` drives 118 fF, which the flow's estimate saw
lighter, as on run11's read mux. The margin gave fewer failing endpoints, but not a better worst path. It is
the fifth attempt on this miss, which stays pending with its figures.

The register that failed the clock slew limit in run11 now passes. The one pin over the limit is the gate of a
lockup latch, which the move does not take, since it moves only register ``CLK`` pins. The tree builder also
gave the ``tx_wclk`` tree's root 16 loads in this build. The top's fanout split (``flow/lib/clock_fanout.tcl``)
would take it, but it does not yet run on the partition.

The scan flush (``make scan-sim`` on the final database) shifts 1,446 bits through each of the eight chains
at their traced lengths (1,245 and 1,246 flops, one lockup latch each).

Not run on this layout yet: the own checks (flat timing, skew, hold classes from the signed-off parasitics,
utilization).
