run20: top on run19's partition, built on a stale abstract
===========================================================

The top ran from floorplan to GDS on run19's partition views, with the flow of run18 (four threads, 9d6e617).
Synthesis was not run again, since its stage hash was the same as run18's. The synthesized database
(``1_synth.odb``) holds the partition's abstract as it was read at synthesis, though, and the floorplan stage
loads that database, so the top was placed and routed around run16's partition outline (1230 x 2358.72 um)
while its GDS took run19's layout (1230 x 2460.78 um). The stage hashes did not show it, because the netlist
does not depend on the abstract.

Sign-off found it. A judging run (``--only slack,electrical,antenna,clocks,sdc``) had passed setup
(+0.0006 ns), slew, clocks and sdc with 12 antenna nets, and the full run then failed ``macros``::

    FAIL  macros       6 of 7 items passed, 791 s
        fail lef/sdi_channel: 454 differences from the LEF that the layout was made with: the size, the
        obstructions on Metal1, the obstructions on Metal2, the obstructions on Metal3, the obstructions on
        Metal4 and 449 more

The full run and the own checks on this layout were stopped there, and none of its figures count. The floorplan
stage now writes ``1_synth.odb`` again from the netlist with the current abstract before the floorplan
(``FLOORPLAN_STEPS`` in ``mk/top.mk``), and the floorplan's stage hash already covers the partition's views.

Not run: the top on run19's partition with that fix, and its sign-off. The last top signed off in full stays
run18, on run16's partition.
