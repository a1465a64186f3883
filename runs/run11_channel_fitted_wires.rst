run11: partition rebuilt with wire figures fitted to extraction, and its second full sign-off
=============================================================================================

run09 showed the route stage's wires 24 to 33% lighter than sign-off's extraction on the long nets. A
least-squares fit of each net's extracted capacitance and resistance against its routed length on each layer
(44,350 nets of run07's layout) gave about 0.17 fF/um on every layer from Metal2 to Metal5, where the
platform's figures have 0.086 fF/um on Metal5, and 0.44 ohm/um, where the platform has 0.6 to 2.5 ohm/um. The
technology LEF's vias are 20 ohm a cut, against the platform's 2 ohm. ``flow/lib/parasitics.tcl`` now holds the
fitted figures with sign-off's corner scaling (1.12 slow, 0.88 fast), for every stage, and the views are
extracted as sign-off extracts. Slew and capacitance are repaired with 10% in hand and hold with 80 ps.

The partition ran from its floorplan to GDS with the flow of 7e9e79a on the RTL of 790642c, then ``signoff run
signoff/sdi_channel.toml -j 6 --record`` in full.

.. list-table::
   :header-rows: 1

   * - figure
     - run07 / run09
     - run11
   * - setup WNS at global route, flow estimate
     - +0.028 ns
     - -0.014 ns
   * - setup WNS, sign-off (func, slow)
     - -0.869 ns, 106 endpoints
     - -0.346 ns, 18 endpoints, TNS -3.142 ns
   * - pins over the slew limit (slow)
     - 182, worst 4.08 ns
     - 35, worst 3.30 ns
   * - pins over the capacitance limit (slow)
     - 79, worst 437 fF
     - 4, worst 364 fF
   * - register clock pins over 150 ps (typical)
     - 1 (177.8 ps)
     - 1 (238.8 ps)
   * - shift hold (fast)
     - -0.014 ns
     - met
   * - global route overflow
     - 0
     - 0
   * - detailed route violations, antenna faults
     - 0, 0
     - 0, 0
   * - hold buffers
     - 1,043 cells, 1.52%
     - 1,188 cells, 1.72% (macro 745, port 204, scan 225, crossing 14)

Sign-off passed 25 checks, among them drc, lvs, antenna, equiv, gatesim, coverage, mutants, ir and power. The
verdict was SIGNOFF FAIL on two pending rows that had gone stale (shift hold and the record, which this run
wrote to ``runs/signoff.csv``); both rows are removed. Open: setup, slew, capacitance and one clock pin.

The worst setup paths run from the register address to ``reg_rdata`` in ``chan_regs`` and into
``slot_time[7]`` of the duplicate check. The worst slew is a register read net in ``chan_regs`` that an antenna
diode of the post-route repair loads, then the jitter buffer's bank input muxes. The clock pin is a
``link_data`` register of the SDI front end on the tree net that also carries SRAM bank 3's ``A_CLK`` across
the south band (``clock_hang.rpt``).

An ECO on this routed database (extraction as sign-off does it, ``repair_design`` with 10% margins,
``repair_timing``, the unchanged cells locked through legalization) repaired setup to +0.054 ns with 75
buffers and 31 resized cells. Its detailed route then stopped on DRT-1010 (non-orthogonal wires read back at
the router's own jogs to off-grid port pins). With every port and SRAM net routed again as well (2,429 nets),
the first pass reported over 300,000 violations and the run was stopped. The ECO is not in the flow. This is
the third fix of the setup miss that has not closed it (run09 holds the first two), so the miss stays pending
with this run's figure.
