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
shift on ``scan_clk`` too, and their pins keep the 5.4 ns budgets against it.
The scan ports run to the chip's test pins, and we give each side half of the
``scan_clk`` period.

Exceptions
----------

- Resets. ``rst_core_n``, ``rst_rx_n`` and ``rst_tx_n`` assert asynchronously
  into the reset synchronizers, and in test mode they drive every register
  directly. Each is bounded by ``set_max_delay -ignore_clock_latency`` at one
  ``core_clk`` period, with ``set_false_path -hold``.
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

After the clock tree is built the flow reads the SDC again with
``clock_tree_built`` set, so that the budgets take their reference pins.
