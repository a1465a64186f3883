Channel partition constraints
=============================

The channel partition (``sdi_channel``) is timed in two modes, each with its
own SDC in ``constraints/``. The flow reads a third file that combines them.

.. list-table::
   :header-rows: 1

   * - file
     - used by
     - clocks
     - test pins
   * - ``sdi_channel.func.sdc``
     - sign-off, functional mode
     - ``core_clk``, ``rx_wclk``, ``tx_wclk``
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``sdi_channel.shift.sdc``
     - sign-off, scan shift
     - ``scan_clk`` on the ``core_clk`` pin
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - ``sdi_channel.flow.sdc``
     - synthesis to routing
     - as in func
     - free, with the core port budget

Clocks
------

Periods and uncertainties are the specification's.

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - setup uncertainty (ns)
     - hold uncertainty (ns)
   * - ``core_clk``
     - 8.695
     - 0.261
     - 0.050
   * - ``rx_wclk``
     - 13.468
     - 0.404
     - 0.050
   * - ``tx_wclk``
     - 13.466
     - 0.404
     - 0.050
   * - ``scan_clk``
     - 40.0
     - 1.2
     - 0.050

Every mode derates cells and nets by 5%, early and late. Inputs are driven by
``sg13g2_buf_4`` and outputs carry 10 fF, a register input beside the pin and
a short wire.

In func the word clock root muxes select their own pins. OpenSTA's clock
network ignores case analysis, so without more it reports ``core_clk`` on every
word clock register. The func SDC therefore disables the test clock arc of the
two muxes, which it finds as the mux cells that the ``rx_wclk`` and ``tx_wclk``
pins drive.

Port budgets
------------

The specification gives no budgets for partition ports, so we derive them from
the way the two levels meet:

- Every partition port is registered beside its pin, and the top drives every
  partition input from a register and registers every partition output.
- The top's trunk delivers ``core_clk`` to our pin early by our own insertion,
  so the registers on both sides of a port are clocked at the same mean
  arrival.
- Each side sees its own registers' offset from that mean in its own timing,
  because the budgets count from the mean arrival at our registers
  (``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``) and the clocks are
  propagated after the tree.

With both ends at the mean, the cycle is split evenly. The input delay is the
top's share, from the mean to our pin, and the output delay is the top's share
from our pin to its register. Half of 8.695 ns is 4.35 ns, which leaves each
side 4.35 - 0.261 = 4.09 ns after the setup uncertainty. Both sides need only a
clock-to-output or a setup time and a short wire, so the split is not tight on
either side.

The minimum delays are 0 ns. The register on the other side adds at least its
clock-to-output (0.11 ns for ``sg13g2_sdfrbpq_1`` at the fast corner with the
early derate) or has a hold time at or below zero (-0.10 ns), and its own
offset from the mean is in its own hold check. Flat timing across both levels
is the final check of these figures.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - max (ns)
     - min (ns)
     - counts from
   * - ``desk_*``, ``tx_grant``, ``tx_ready``, ``rxa_*``, ``rxb_*`` (in),
       ``media_time``, ``reg_valid``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``scan_in`` (func)
     - ``core_clk``
     - 4.35 input
     - 0.0
     - mean arrival
   * - ``link_*``, ``tx_request``, ``tx_data``, ``tx_valid``, ``tx_first``,
       ``tx_last``, ``rxa_ready``, ``rxb_ready``, ``freq_*``, ``reg_ack``,
       ``reg_rdata``, ``scan_out`` (func)
     - ``core_clk``
     - 4.35 output
     - 0.0
     - mean arrival
   * - ``sdi_rx_data``, ``sdi_rx_valid``
     - ``rx_wclk``
     - 5.4 input
     - 0.0
     - clock pin
   * - ``sdi_tx_data``
     - ``tx_wclk``
     - 5.4 output
     - 0.0
     - clock pin
   * - ``scan_in``, ``scan_out`` (shift)
     - ``scan_clk``
     - 20.0
     - 0.0
     - mean arrival

The SDI budgets are the chip's. The top runs these pins straight from its own
south pins to ours, with the word clock alongside, so its short wires add about
the same delay to clock and data.

In shift every core port keeps its functional budget in ns against
``scan_clk``. The top's port registers take ``scan_clk`` through the same
balanced trunk, so hold between the levels is as in func. The SDI registers
shift on ``scan_clk`` too. In shift their pins take the partition's 4.35 ns
budget against the mean ``scan_clk`` arrival, like the core ports, since the
5.4 ns budgets against the clock at our pin left only 3.6 ns counted from the
registers, where ``scan_clk`` arrives through the word clock trees.
The scan ports run to the chip's test pins, and we give each side half of the
``scan_clk`` period.

Reset pins in shift
-------------------

In test mode ``reset_sync`` passes each reset pin straight to the registers
behind it, and every tree runs on ``scan_clk``. The tester changes the reset
pins only against ``scan_clk``, so their bound in shift comes from its 40 ns
period. No test mode needs them within one ``core_clk`` period, because
``test_mode`` selects ``scan_clk`` at every tree root, during shift and
between scan loads alike, and ``core_clk`` then clocks nothing.

We split the period as at the scan ports:

- The tester and the chip's wiring have 16 ns outside the block's reset pins,
  as outside its scan pins.
- The block has the other 24 ns, from its pin to the recovery check of every
  register that the pin reaches, counted without clock latency.
- Of those 24 ns, the top's route from its pin to a partition pin has 8 ns and
  the partition's tree from its own pin 16 ns. The setup uncertainty (1.2 ns)
  and the registers' recovery time are inside the partition's share.
- The top's own registers lie wholly in the top and have the whole 24 ns, with
  the uncertainty inside.

A path delay takes no clock uncertainty, so each ``set_max_delay`` is its share
less 1.2 ns. The timer takes the recovery time out by itself.

.. list-table::
   :header-rows: 1

   * - level
     - path
     - share (ns)
     - ``set_max_delay`` (ns)
   * - partition
     - own reset pin to its registers
     - 16
     - 14.8
   * - top
     - block pin to the top's registers
     - 24
     - 22.8
   * - top
     - block pin to a partition pin
     - 8
     - none of its own (see below)
   * - both
     - block pin through a partition pin to its registers
     - 24
     - 22.8, from the top's SDC

Each level's shift SDC carries its own bound only. At the top, a path from a
reset pin into a partition ends on the partition's timing view, and in the
flat check on the partition's registers, so both hold the two levels together
to the block's 22.8 ns. Note that ``write_timing_model`` writes the partition's
measured reset timing into the view, not its bound: slow-corner shift views of
run22 written with a bound of 8.695 ns and of 14 ns were the same file. The top's
8 ns to the partition pin is therefore checked by no tool alone. It is the
share that the top may plan for, and it is safe as long as the partition stays
within its 16 ns and the top is timed again with each new view.

The bound is shared out because a bound of one ``core_clk`` period at each
level, the functional bound, lets each level pass alone while the block
misses: across both levels the routed partition of run22 under the top of
run27 misses it by 1.424 ns at 3,366 endpoints in flat timing. The worst path
there takes 3.44 ns to the top's last buffer ahead of the partition pin and
6.32 ns from it to a partition register. In the partition's own sign-off its tree takes 6.42 ns
from the pin. Both fit their shares with room. Flat timing of the same
layouts in shift, with the one-period bound and with the shares:

.. list-table::
   :header-rows: 1

   * - reset bound at the top
     - setup at slow (ns)
     - failing endpoints
     - setup at fast (ns)
   * - 8.695 ns
     - -1.424
     - 3,366
     - +4.981
   * - 22.8 ns
     - +12.681
     - 0
     - +17.736

Hold in shift is unchanged (+0.242 ns at slow, +0.031 ns at fast), since the
reset pins have no hold check. At slow the worst path is still the reset path
above (build/own_checks/flat_timing/shift.slow.rpt).

Exceptions
----------

- Resets. ``rst_core_n``, ``rst_rx_n`` and ``rst_tx_n`` assert asynchronously
  into the reset synchronizers, and in test mode they drive every register
  directly. Each is bounded by ``set_max_delay -ignore_clock_latency``, at one
  ``core_clk`` period in func and at 14.8 ns in shift (see above), with
  ``set_false_path -hold``.
- Crossings. In func every path between ``core_clk`` and a word clock passes a
  Gray pointer, a synchronized level or a reset synchronizer. Each direction of
  each pair is bounded at 8.695 ns, the shorter period, so that a Gray count
  never has two changes in flight, and its hold check is dropped.
- Clock mux arcs. The disabled test clock arcs in func are described above.

The flow SDC
------------

The flow reads the func SDC and then frees ``test_mode`` and ``scan_en``,
giving both the core port budget. ``core_clk`` then also reaches the word
clock trees through their root muxes, and every scan input is timed, so one
run of timing repair covers the functional paths and the shift-mode hold paths
between trees. Sign-off holds each mode by case analysis instead.

The reset pins keep the functional bound of one ``core_clk`` period in the
flow. With ``test_mode`` free it also covers the reset bypass into every
register, more tightly than the shift bound needs. It drives no repair, since
each level's sign-off of run22 and run27 met it with 1.9 ns or more on every
reset path, so the flow SDCs of both levels keep it.

After the clock tree is built the flow reads the SDC again with
``clock_tree_built`` set, so that the budgets take their reference pins.

The timing views
----------------

The partition's Liberty views for the top are written from each mode's SDC
with its ``set_driving_cell`` line removed (``build/sdi_channel/views/sdi_channel.func.sdc``
and ``.shift.sdc``). ``write_timing_model`` would otherwise count the driving
cell's delay into every arc from an input, and the top already times its own
driver. The func view's scan arcs come out as well, because the scan flop's
arcs carry no condition on ``scan_en``. Each view is written in a session
with only its corner loaded, since with several corners every view gets the
slow clock-to-output.

Top-level constraints
=====================

The top level (``sdi_gateway``) is timed in the same two modes, with
``sdi_gateway.func.sdc`` and ``sdi_gateway.shift.sdc``. The flow reads
``sdi_gateway.flow.sdc``, which is the func file with ``test_mode`` and
``scan_en`` left free and given the whole ``core_clk`` cycle from the mean
arrival, since both are constant in every sign-off mode and their trees across
the strip missed the 3.8 ns packet budget by up to 1.2 ns. The four partitions
are timed by their Liberty models, so the top's SDC names only its own ports,
its own cells and the partitions' clocks as they reach the partition pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - source ports
     - period (ns)
     - setup uncertainty (ns)
   * - ``core_clk``
     - func
     - ``core_clk``
     - 8.695
     - 0.261
   * - ``rx_wclk0`` to ``rx_wclk3``
     - func
     - ``rx_wclk0`` to ``rx_wclk3``
     - 13.468
     - 0.404
   * - ``tx_wclk0`` to ``tx_wclk3``
     - func
     - ``tx_wclk0`` to ``tx_wclk3``
     - 13.466
     - 0.404
   * - ``fs_clk``
     - func
     - ``fs_clk``
     - 7.518
     - 0.226
   * - ``ring_clk``
     - func
     - ``ring_clk``
     - 40.0
     - 1.2
   * - ``scan_clk``
     - shift
     - ``scan_clk``
     - 40.0
     - 1.2

Hold uncertainty is 50 ps on every clock. Cells and nets are derated by 5%
early and late, inputs are driven by ``sg13g2_buf_4`` and outputs carry 10 fF,
as in the partition.

Case analysis sets ``test_mode`` and ``scan_en`` to 0 in func and to 1 in
shift. In func the three root muxes pass ``core_clk``, ``fs_clk`` and
``ring_clk``. In shift they pass ``scan_clk``, and the ``core_clk`` mux sits
ahead of the trunk, so the partitions' ``core_clk`` pins take ``scan_clk``
balanced with our own registers.

Each partition carries its word clock trees on ``scan_clk`` in shift through
its own root muxes. The partition's shift view clocks those registers from
its ``core_clk`` pin with the tree's insertion, and its word clock pins have
no arcs, so the word clock ports carry no clock in shift. The flow's shift
hold pass and sign-off's shift corners read that view. With the func view,
whose registers are clocked from the word clock pins with no insertion,
``scan_clk`` would have to be put on the eight word clock ports too, and the
SDI outputs would switch about 3.3 ns ahead of the arrival that their shift
budgets count from, which the top's hold repair padded with two delay
buffers each (401 cells in run27).

Port budgets
------------

The budgets of the data ports are the specification's. In func the south SDI
ports count from the clock pin, since the SerDes launches and captures with
the word clock as it arrives at our pin. Every other budget, and the SDI
ports' in shift, counts from the mean arrival of its clock at our registers
(``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``). In shift the registers
behind the SDI ports take ``scan_clk`` through the ``core_clk`` trunk, about
3.3 ns after the word clock pins at the slow corner, so budgets counted from
those pins would stand that much early against the registers (flat timing
missed hold at the SDI inputs by 2.3 ns in run17). Every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - clock in func
     - max in func (ns)
     - max in shift (ns)
     - counts from
   * - ``sdi_rx{N}_data``, ``sdi_rx{N}_valid`` (in), ``sdi_tx{N}_data`` (out)
     - ``rx_wclk{N}``, ``tx_wclk{N}``
     - 5.4
     - 5.4
     - clock pin in func, mean arrival in shift
   * - ``pkt_tx_*`` (out), ``pkt_tx_ready`` (in), ``pkt_rxa_*``, ``pkt_rxb_*``
     - ``core_clk``
     - 3.8
     - 3.8
     - mean arrival
   * - ``freq{N}_word``, ``freq{N}_valid`` (out)
     - ``core_clk``
     - 4.2
     - 4.2
     - mean arrival
   * - ``fs_in`` (in), ``fs_out`` (out)
     - ``fs_clk``
     - 3.4
     - 3.4
     - mean arrival
   * - ``ring_in_*`` (in), ``ring_out_*`` (out)
     - ``ring_clk``
     - 16.0
     - 16.0
     - mean arrival
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 3.8
     - 16.0
     - mean arrival

In shift every port keeps its functional budget in ns against ``scan_clk``,
which clocks the registers behind all of them.

Scan ports
~~~~~~~~~~

The specification gives no budget for the scan ports, so we derive one from
the partition's. Bits 6 to 37 run from our pins straight to a partition's
scan pins, and bits 0 to 5 to our own chains.

- In shift the partition allows 20 ns outside its own scan pins, counted from
  the mean ``scan_clk`` arrival. Its pins sit on its north edge and ours on
  the north edge above it, so our route between them is the strip's height
  and at most the partition's width across, under 1.5 mm. We allow it 4 ns,
  which leaves the chip's test pins 16 ns on each side of our pins.
- In func the scan inputs of the registers are timed as well, although they
  carry nothing. They get the 3.8 ns of the packet ports, which leaves
  0.55 ns of the partition's 4.35 ns for our route. The placed top meets
  these paths with more than 2 ns to spare, since the partition's first scan
  register is well inside its own budget.
- Our own chains start and end among the strip's registers, and 16 ns in
  shift or 3.8 ns in func leave ample time for the route to any of them.

Exceptions
----------

- Resets. Every reset pin asserts asynchronously into its synchronizers, at
  the top and in the partitions, and in test mode the pins drive the
  registers directly. Each pin is referred to the clock that it is
  synchronized into with a 0 ns input delay, bounded by
  ``set_max_delay -ignore_clock_latency`` at one period of the fastest clock
  that samples it (8.695 ns for ``rst_core_n``, ``rst_rx{N}_n`` and
  ``rst_tx{N}_n``, 7.518 ns for ``rst_fs_n``, 40 ns for ``rst_ring_n``, and
  22.8 ns for all of them in shift, derived with the partition's bound in
  the channel partition's notes), and its hold check is dropped. This
  covers ``rst_rx{N}_n`` into its ``core_clk`` synchronizer, which flushes the
  deskew of a link in rx reset.
- Ring node. Register accesses cross between ``ring_clk`` and ``core_clk`` by
  a four-phase handshake with held data, and ``core_rst_n`` enters
  ``ring_clk`` through a synchronizer. Both directions are bounded at one
  ``core_clk`` period, and their hold checks are dropped.
- Partition word clocks. At the top ``core_clk`` reaches the partitions'
  word clock registers through ``core_rst_n`` into their reset
  synchronizers. The other paths between ``core_clk`` and a word clock are
  scan data into and out of partition chains that start or end on a word
  clock tree, which carry nothing in func. Each direction is bounded at one
  ``core_clk`` period without a hold check. The crossings between the word
  clocks and ``core_clk`` inside the partitions are the partition's own.
- Scan chain hops. ``fs_clk`` crosses nothing in func. Its registers share
  the top's chains with ``core_clk`` registers through a lockup latch, so the
  scan inputs time a path between the two trees in func. Both directions are
  bounded at one ``fs_clk`` period without a hold check. In shift one clock
  drives every tree, and these paths keep their hold checks.

No path is declared false outright, and no clock group is used.
