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

Whole sign-off after the electrical ECO
---------------------------------------

``signoff run signoff/sdi_channel.toml -j 4`` on the final layout of ``make DESIGN=sdi_channel final`` at b76be1c, beside
the top's builds of run37 and run38 (excerpt of its summary; patience = 8):

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 81 s
    PASS  crossings    8 of 8 items passed, 90 s
    PASS  antenna      1 of 1 items passed, 198 s
    PASS  placement    3 of 3 items passed, 274 s
    PASS  parasitics   3 of 3 items passed, 442 s
    PASS  electrical   19 of 19 items passed, 443 s
    PASS  slack        39 of 39 items passed, 446 s
    PASS  corners      12 of 12 items passed, 448 s
    PASS  grid         7 of 7 items passed, 739 s
    PASS  lvs          10 of 10 items passed, 1190 s
    PASS  routing      6 of 6 items passed, 1436 s
    PASS  macros       7 of 7 items passed, 1498 s
    PASS  exceptions   3 of 3 items passed, 1661 s
    PASS  clocks       16 of 16 items passed, 1661 s
    PASS  constrained  19 of 19 items passed, 1661 s
    PASS  sdc          22 of 22 items passed, 1662 s
    PASS  coverage     4 of 4 items passed, 2588 s
    PASS  power        5 of 5 items passed, 2657 s
    PASS  bench        17 of 17 items passed, 2708 s
    PASS  ir           2 of 2 items passed, 4360 s
    PASS  gatesim      24 of 24 items passed, 4571 s
    PASS  rtl          7 of 7 items passed, 4656 s
    PASS  drc          3 of 3 items passed, 4896 s
    PASS  mutants      2 of 2 items passed, 5124 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       20 of 24 items passed, 0 s
            fail excepted_endpoints: 4408, recorded as 4424 (within 0.02)
            fail max_delays_ns: 23.495, recorded as 8.695 (within 0.174)
            fail power_mw: 60.864, recorded as 63.754 (within 1.28)
            fail wire_length_um: 4.0845e+06, recorded as 4.2536e+06 (within 8.51e+04)
    SIGNOFF FAIL sdi_channel (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The four figures that failed ``record`` moved with the rebuild and the shift reset bound; they and seven
others were then recorded (``--record`` with ``--only`` on the checks that make them). A third whole sign-off of
the same layout (patience = 8), beside the top's builds of run38 and run39, a CI run and its own jobs, passed every
check but ``rtl``, which failed as in run26's release run:

::

    FAIL  rtl          5 of 6 items passed, 5695 s
            fail registers: 1185 of 9961 registers' next states differ from the RTL: u_dup_check.a_pending_position, u_dup_check.slot_state[0], u_dup_check.slot_state[1], u_dup_check.slot_state[2], u_dup_check.slot_state[3] and 1180 more
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: 44 registers of the RTL have no partner: u_dpll.integrator[19], u_dpll.integrator[21], dpll_freq_word[19], dpll_freq_word[20], dpll_freq_word[21] and 39 more
            note: 19 registers of the final netlist have no partner: u_dup_check.a_pending_position[0], u_dup_check.a_pending_position[1], u_dup_check.a_pending_position[2], u_dup_check.slot_state[0][0], u_dup_check.slot_state[0][1] and 14 more
            note: all points that are not proved: /var/cache/pianola/s9/build/signoff/sdi_channel/rtl/points.txt

``signoff run signoff/sdi_channel.toml --only rtl -j 2`` on the same layout right afterwards, beside the top's
detailed route of run39 and with ``patience = 16``, passed the check in 250 s (``PASS rtl 7 of 7 items``).

Survivors of the mutants check in that sign-off (its notes):

::

    PASS  mutants      2 of 2 items passed, 5124 s
            note: survivor 0 (all): rtl/channel/tx_packer.v:318: u_tx_packer.done_end[3] stuck at 0 (Yosys's $shiftx, pin Y, bit 3 of 10)
            note: survivor 13 (all): rtl/channel/played_counter.v:91: u_played_counter.played_words[21] stuck at 0 (Yosys's $aldff, pin Q, bit 21 of 32)
            note: survivor 14 (all): rtl/common/reset_sync.v:23: u_sdi_rx_front.u_read_reset_sync.rst_in_n stuck at 1 in 'test_mode ? rst_in_n : reset_stage2', in the logic of u_sdi_rx_front.u_write_reset_sync.rst_out_n
            note: control: set aside by rule, without proof, and redrawn: 103. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 93 (control): rtl/channel/rx_input.v:228: 'push & room' stuck at 1 as the condition of 'if (push & room) begin', in the logic of u_rx_input_b.entry_is_end
