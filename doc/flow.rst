Physical flow
=============

The partition is built by OpenROAD-flow-scripts (ORFS, at ``$FLOW_HOME``) on
the IHP SG13G2 platform, driven stage by stage from our own Makefile. Our
settings and scripts live in ``flow/``:

.. list-table::
   :header-rows: 1

   * - file
     - role
   * - ``flow/sdi_channel/config.mk``
     - ORFS settings, by stage
   * - ``flow/sdi_channel/floorplan.tcl``
     - scan replacement, die size, SRAM column and keep-outs
   * - ``flow/sdi_channel/pdn.tcl``
     - supply grid
   * - ``flow/sdi_channel/pins.tcl``
     - pin sides
   * - ``flow/sdi_channel/scan.tcl``
     - chain stitching after the rough placement
   * - ``flow/sdi_channel/clock.tcl``
     - constraints with the built tree, and repair
   * - ``flow/lib/``
     - procedures and settings shared with the top level, and the checks
   * - ``flow/check_floorplan.tcl``
     - floorplan and scan targets of a placed database

Running it
----------

``make synth``, ``floorplan``, ``gplace``, ``place``, ``cts``, ``route`` and
``final`` each run the flow up to that stage in ``build/sdi_channel``. A
database is written after every step. ``make ci-place`` runs to global
placement and then the checks below. ``make place-paths`` lists the worst
setup paths of the placed partition by unit, and ``make place-picture`` draws
it.

Every stage has a stamp in ``build/sdi_channel/stamps`` that holds a hash of
its inputs: the stamp of the stage before, the tool versions, the stage's own
scripts and the part of ``config.mk`` up to the next stage's section. A stamp
is rewritten only when the hash changes, so a build folder that comes back
under a fresh checkout is not rebuilt. ORFS's own ``do-`` targets run each
step, since its rules would follow file dates.

Synthesis
---------

Synthesis maps at the slow corner for 8.695 ns with the area script (which
maps for delay), keeps every unit above 400 gate equivalents as a module so
that its cells carry the unit's name, and removes the buffers that ABC adds
once the floorplan is read. Every register maps to ``sg13g2_dfrbpq_1``. The
clock gates, root muxes and SRAMs are instances in the RTL and stay as they
are. The cell count right after synthesis, by unit and without buffers and
ties, is written to ``build/sdi_channel/synth_cells.txt``.

The SRAM's Liberty gives ``A_DOUT`` a maximum load of ``6.4e-14`` in pF, a
figure in farads, and the resizer stops on it. The flow reads copies in
``build/sdi_channel/lib`` that give 0.064 pF, the end of the pin's own delay
tables. Sign-off reads the kit's views.

Floorplan
---------

The die is 1230 um wide: the SRAM column with its margin on the west and a
435 um strip east of it for the vertical traffic. At the plan's 1030 um the
synthesized cells would need a partition 2.82 mm tall and a top die of
1.37:1, so the width follows the channel's real size and keeps the die near
2:1. Its height is set from the area of the scan netlist. Placement
buffers, the tree and repair add 15 to 20% to that area on this kit, so the
floorplan aims at 53 / 1.18 = 45% of the core less the SRAMs and their halos,
which ends near the 53% target once routed.

The five SRAMs form one column against the west edge, found by their wrapper
names (``u_bank0`` to ``u_bank3`` and ``u_staging``). From south to north:
the south band, bank 3 (MX) and bank 2 (R0) across a 110 um channel, bank 1
(MX) and bank 0 (R0) across a second one, and the staging SRAM (MX) under the
north band. Each pin edge faces logic and carries a 10 um placement keep-out.
SRAMs that stand back to back are 2 um apart, because the macro's own shapes
come within 0.03 um of its edges and abutted copies would break metal spacing.
The south band is as tall as the SDI front and back end, playout, played-word
counter and DPLL need at the planned utilization.

The SDI ports, ``rx_wclk``, ``tx_wclk``, ``rst_rx_n`` and ``rst_tx_n`` are
placed on the south edge and every other pin on the north edge, on Metal4.

Supply grid
-----------

Metal1 rails run under every row and vertical TopMetal1 straps (2.2 um every
75.6 um) drop onto them through via stacks. The straps carry the partition's
supply pins. The SRAMs' supply pins run upright on Metal4, so each SRAM gets
horizontal Metal5 straps every 20 um that cross them and meet the TopMetal1
straps above. Metal5 carries no straps outside the SRAM column, because
straps parallel to the rails would sit on the rails' via stacks.

Scan
----

Every register is replaced by ``sg13g2_sdfrbpq_1`` in the floorplan step,
before the grid exists. After the rough placement the registers are grouped by
the root of their clock tree (the ``core_clk`` pin or one of the two word
clock root muxes) and ordered tree by tree along serpentines from the south
edge, with ``core_clk`` between the two word clock trees. Both of those lie in
the south band, so the ``core_clk`` serpentine climbs through alternate stripes
and comes back down through the others. A chain then never joins the two word
clocks, which would add a path between asynchronous clocks in func, and never
jumps across the partition. The order is cut into
eight chains of equal length from ``scan_in[i]`` to ``scan_out[i]``. A lockup
latch (``sg13g2_dllrq_1``, clocked by the register before it) stands at every
change of tree, and no chain ends on the first stage of a synchronizer. The
full global placement then places the chains with everything else. The chain
order is written to ``scan_chains.txt`` beside the databases.

Checks in CI
------------

``make ci-place`` fails on any of these:

- a warning or error while reading the func, shift or flow SDC (a name that
  matches nothing), or any unconstrained endpoint, unclocked register, loop or
  register with two clocks (``flow/lib/check_sdc.tcl``)
- a macro that is not fixed, leaves the core, is off the manufacturing grid or
  overlaps another, a supply pin that the grid's connection rules leave open,
  or a supply net that fails ``check_power_grid`` (``flow/lib/check_place.tcl``)
- a floorplan or scan target missed (``flow/check_floorplan.tcl``): die width
  and height, utilization, SRAM orientation, order, spacing and keep-outs,
  pin sides and layers, Metal5 straps over each SRAM, the grid's layers, the
  flow's routing layer and chain count, and eight complete chains with lockup
  latches at every change of tree.

A floorplan target that is missed on purpose for a while stands in
``signoff/pending`` under ``floorplan_`` and the item's name with underscores
(for example ``floorplan_die_height``). The check then reports it and passes,
and it fails once the row is no longer needed.
