run28: top with the ``core_clk`` trunk balanced in passes (stopped at detailed routing)
=======================================================================================

Own checks on run22 and run24 gave a ``core_clk`` skew of 0.677 ns across both levels against 0.6 ns: the trunk
reached the four partition clock pins about 0.12 ns apart (0.14 ns in the tree stage's own figures, 1.466 to
1.605 ns), while each partition alone spreads 0.545 ns. In ``clock_repair.tcl`` each chain to a partition pin is
padded once at the root mux with ``sg13g2_buf_4`` and the newest pad is sized. A pad adds about 0.1 ns, and each
pad loads the root mux less than the chain's first buffer, so the chains padded first arrived earlier again once
the later ones were padded (the log: 1.429 to 1.571 ns after the single pass).

The trial (``make DESIGN=sdi_gateway final`` from the placed top of run23, four threads, on run22's views)
balanced the chains in passes: each chain got the pads that brought it level with a goal and was then trimmed by
sizing two of its cells together, and the passes repeated until the pins lay within 30 ps. Three versions ran
(a fourth launch stopped at once on a variable that the flow's hook scope did not share); the first two were
stopped in the tree stage when their passes diverged:

.. list-table::
   :header-rows: 1

   * - version
     - goal of each pass
     - pins in the tree stage's passes (ns)
   * - trim after every pad
     - the latest pin
     - 1.551 to 1.603, then 1.609 to 1.663: every pass later, as each trim of a pad on the root net changed
       the mux's load; about 25 minutes a pass
   * - pads first, then one trim
     - the target, or the latest chain without pads
     - 1.382 to 1.547 against a target of 1.351: the chains could not come down to it
   * - trims only off the root net, the register tree delayed to the latest pin
     - the later of target and latest pin
     - spreads of 0.149, 0.056, 0.051, 0.059 and 0.066 ns at the starts of passes 1 to 5, with target and
       pins about 0.09 ns later each pass; at the end 1.944 to 2.016 ns

In the third version the tree stage then legalized 35 chain pads and 12 register-tree pads that the passes had
all placed at one point beside the root mux (``Max displacement`` up to 33.4 um), and its own figures after
legalization were:

::

    core_clk slow top registers   5842: 3.857 / 3.960 / 4.084 ns
    core_clk slow u_channel0  pin 2.087 ns, registers 3.320 to 3.838 ns
    core_clk slow u_channel1  pin 2.454 ns, registers 3.686 to 4.205 ns
    core_clk slow u_channel2  pin 2.259 ns, registers 3.491 to 4.010 ns
    core_clk slow u_channel3  pin 2.046 ns, registers 3.279 to 3.798 ns
    core_clk slow hierarchy: insertion 3.279 to 4.205 ns, skew 0.926 ns

with setup at -0.758 ns after hold repair and +0.025 ns after global routing. The run was stopped in detailed
routing, and the change was not merged (it stands on the branch ``trunk-passes``).

What it decided: the passes judged the pads before legalization, with every pad at one point and no wire
between them, so neither the pins nor the target they chased were the ones the layout would have. The next
attempt places each pad along its chain's own path and legalizes before each measurement. The skew stays pending
at 0.677 ns (run22 and run24).
