run18: top on run16's partition, SDI shift budgets from the mean arrival, wider margins
=====================================================================================

The top ran again from synthesis to GDS on run16's partition views (four threads, e356f5e). Each change answers
a miss of run17:

.. list-table::
   :header-rows: 1

   * - run17 miss
     - change
   * - SDI ports' shift windows of -3.18 to 2.22 ns (inputs) and 3.18 to 8.58 ns (outputs) against the mean
       clock arrival; flat shift hold -2.3 ns at the SDI inputs
     - the shift SDC counts the SDI budgets from ``scan_clk``'s mean arrival, since in shift those registers
       take the clock through the ``core_clk`` trunk
   * - setup -0.256 ns, 0.726 ns worse than the flow after global routing
     - setup repaired with 0.8 ns in hand
   * - 6 pins up to 325.5 fF and 2 pins over the slew limit
     - slew and capacitance repaired with 40% in hand
   * - 154 antenna nets
     - one round of antenna repair after detailed routing

From the flow's ``timing_summary.txt``::

    cts          slow   setup WNS   0.295 TNS     0.000 (0 failing)  hold WNS  -0.063 TNS    -0.244 (9 failing)
    hold         slow   setup WNS   0.295 TNS     0.000 (0 failing)  hold WNS   0.273 TNS     0.000 (0 failing)
    grt          slow   setup WNS   0.512 TNS     0.000 (0 failing)  hold WNS   0.304 TNS     0.000 (0 failing)
    grt          fast   setup WNS   3.117 TNS     0.000 (0 failing)  hold WNS   0.083 TNS     0.000 (0 failing)

The larger margin gained little: repair after global routing stopped at +0.512 ns (+0.470 ns in run17), and the
sign-off figure is about the same. Global routing ended without overflow. The first detailed route (43 minutes)
ended clean with 140 antenna violations. The repair round inserted 253 diodes, its detailed route was clean
after 20 minutes, and 26 antenna nets were left.

SDI output hold buffers
-----------------------

The hold stage added 401 buffers (0.94% of the standard-cell area, run17 had 86), two on each SDI output. The
partition's timing view clocks its word clock registers from the ``rx_wclk`` and ``tx_wclk`` pins with no
latency, and those pins are ``scan_clk`` sources in the shift SDC. Counted from the mean arrival, 3.3 ns
later, the outputs' minimum delay of 0 ns asks for about 1.6 ns more delay on every SDI output. In silicon
``scan_clk`` reaches those registers through the trunk, so the buffers are not needed. They cost area and
func margin on the SDI outputs, and they stay within the hold buffer budget. A source latency on the word
clock ports (run12) would time this correctly, but sign-off reads a source latency only on a clock and failed
it. A shift timing view of the partition is the open fix.

Sign-off
--------

``signoff run signoff/sdi_gateway.toml -j 8 --record`` on run16's full partition sign-off (d1055b2). A first
run was stopped after 16 minutes, since the capacitance row in ``signoff/pending`` had nothing left to cover and
failed the electrical check; the row was removed (d7949ff) and the run started again.

.. list-table::
   :header-rows: 1

   * - figure
     - run17
     - run18
   * - setup WNS, func, slow
     - -0.256 ns, 7 endpoints, TNS -0.784 ns
     - -0.296 ns, 2 endpoints, TNS -0.308 ns
   * - pins over the capacitance limit
     - 6, worst 325.5 fF
     - 0
   * - pins over the slew limit
     - 2, worst 2.779 ns
     - 2, worst 2.710 ns
   * - antenna nets
     - 154, worst ratio 1412.7
     - 26, worst ratio 1041.0
   * - SDI shift windows (sdc)
     - outside the budget
     - pass
   * - hold buffers (flow report)
     - 86 (0.21%)
     - 401 (0.94%)

The run's verdict was OPEN with 26 checks passing, among them DRC (2,535 s), LVS with the partition taken as
clean from run16's report, crossings, clocks, sdc, gate-level simulation (24 of 24), bench (26 of 26) and mutants.
Open were antenna, setup, slew and levels, each under its row in ``signoff/pending``. From the run's report
(``runs/reports/run18_top_signoff.txt``)::

    OPEN  slack        38 of 39 items passed, 1028 s
        fail setup/func/slow_1p08V_125C: -0.29636 ns (at least 0), u_ring_node.access_index[0]$_DFFE_PP_/Q to
        u_top_regs/access_rdata[24]$_DFFE_PN0P_/D; 2 of 13642 endpoints miss, by 0.3083 ns in all
    PASS  sdc          31 of 31 items passed, 1249 s
    PASS  lvs          10 of 10 items passed, 1829 s
    PASS  drc          3 of 3 items passed, 2535 s
    SIGNOFF OPEN sdi_gateway (not signed off): 26 passed; open: antenna, slack, electrical, levels

The worst path is the register read mux from the ring node's access index, as in run17. Its small gates drive
the strip's long wires (a ``nor3_2`` into 100 fF at 1 ns of slew), which the repair after global routing does
not see at their routed length. The scan flush (``make scan-sim``) shifts every one of the top's 38 chains.

Not run on this layout: the own checks (flat timing, skew, hold classes, utilization).
