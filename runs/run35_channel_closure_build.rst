run35: the partition rebuilt with the closure's changes
=======================================================

The partition was built by ``make DESIGN=sdi_channel final`` and ``views`` in one build folder from main at
bb04d69: the two RTL fixes after the freeze (ring node and playout unpacker), the shift SDC with the reset
share of ``scan_clk``'s period, the twin branch buffers and the register tree without dummy loads (run29), and
the func and shift views with input antenna gate areas. Synthesis and placement ran at c7fe4f4, whose
partition inputs are the same. The flow ran at its own eight threads.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run22
     - run35
   * - synthesized logic area (um2)
     - 724,733
     - 719,450
   * - die (um)
     - 1230 x 2460.78
     - 1230 x 2453.22 (3,017,460 um2, goal at most 3,030,000)
   * - setup and hold at global route, slow and fast (ns)
     - +0.731, +0.030
     - +0.596, +0.037
   * - detailed route
     - 1 h 41 min
     - 36 min, no violation
   * - routed standard cells (um2), utilization (own check)
     - 1,168,327, 53.02%
     - 1,150,847, 52.45%
   * - hold buffers after the tree (flow report)
     - 1,449, 2.02%
     - 1,539, 2.21% (macro 745, scan 632, port 154, crossing 5)
   * - setup and hold at sign-off (ns)
     - +0.741, +0.046
     - +0.832, +0.043 (+0.831, +0.045 after the electrical ECO)
   * - shift setup at sign-off, slow (ns)
     - +1.919 (reset bound of one ``core_clk`` period)
     - +8.677 (reset share of ``scan_clk``'s period)
   * - ``core_clk`` spread from the pin, extracted, slow and fast (ns)
     - 0.545, 0.303
     - 0.521, 0.293

The spread is from the clock spread report on sign-off's parasitics (``make clock-spread``). run29 had
predicted 0.470 ns at slow from its global routes. The late end is where run29 left it, the leaves of the
channel above bank 3 and those under the twin buffers (1.98 to 1.99 ns). The early end moved: the window
gate's leaves now start at 1.471 ns, 0.1 ns ahead of the next sinks, and they alone hold the spread over
0.45 ns.

Sign-off
--------

``signoff run signoff/sdi_channel.toml -j 8 --only`` with every check but lock, coverage, mutants, power, ir,
drc and the record checks (``build/signoff_sub/sdi_channel``): 22 checks passed, ``electrical`` failed.

::

    FAIL  electrical   15 of 19 items passed, 338 s
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_jitter_buffer/u_bank1/rdata[22]$_DFF_P_/Q
            338.5 fF (at most 300), u_jitter_buffer/u_bank0/rdata[22]$_DFF_P_/Q 302 fF (at most 300)
    PASS  rtl          7 of 7 items passed, 807 s

The two bank register outputs drive long wires to the read mux, past the 30% capacitance margin that the
repair after global routing keeps. The top's electrical ECO on extracted wires now runs on the partition's
detailed route too (``flow/lib/electrical.tcl``). It split both nets with a ``sg13g2_buf_8``; the rerouted nets
left one antenna net, which the ECO's new antenna repair round cleared. ``make DESIGN=sdi_channel final`` at
b76be1c then redid only the final stage:

::

    electrical before: 2 pins over a slew or capacitance limit on extracted wires
    electrical: 1 antenna nets before repair round 1
    electrical: 0 antenna nets before repair round 2
    electrical after: 0 pins over a slew or capacitance limit on extracted wires

Sign-off on that layout, ``--only placement,routing,antenna,corners,parasitics,slack,electrical -j 6``
(``build/signoff_eco/sdi_channel``): all seven pass, setup +0.831 ns, hold +0.045 ns, no slew or capacitance
pin over, no antenna net.

Not run or not met
------------------

- DRC (about two hours), power, IR drop, coverage and mutants on this layout.
- The spread of 0.521 ns misses the aim of about 0.45 ns, set so that the block's window of 0.6 ns holds with
  room for the trunk. With the trunk balanced to within 18 ps at both corners on run23's placement (flow
  notes, the top's clock tree) the block would need the partitions' sinks centred on the top's registers
  within the remaining 0.06 ns.
- The top was not built on this partition: see run36.

The picture (``runs/pictures/run35_channel_routed.png``, cells of the final layout, drawn by
``flow/lib/picture.tcl``) shows the south band under bank 3 only partly filled.
