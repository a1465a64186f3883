run57: ``make signoff`` of a8de678, the first partition with the playout mend of 366c2fb
========================================================================================

run57 was one ``make signoff`` of a8de678 in a clean clone under /work, started at 07:12 on 2026-12-30. At
07:55, before any step that reads them, the clone was moved on to a88cd54, which splits the kit's extra
deck for ``extra_drc`` into eight parts; no stage hash reads the files that commit changes. It built the
first partition with the playout mend of 366c2fb, and the top with main's flow on that partition. The
machine was replaced during the run, which ended it with no top GDS and no records beyond those below.

The partition failed ``electrical`` on one pin, in its sign-off and in its ``--release`` run:

.. code-block:: text

   u_jitter_buffer/u_bank1/rdata[10]$_DFF_P_/Q   max capacitance 300.1 fF   limit 300 fF   (func and shift, slow)

The flow's electrical stage applied its 15% margin to slew only. For capacitance it took the violators
at the Liberty limit itself, so a net that its own extraction put just under 300 fF and sign-off just
over was left. c1a061e makes the stage list the 5,000 pins of least capacitance slack, each with its own
limit, and take every pin over its limit less the margin, at both levels.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result (run57)
   * - build-channel
     - 07:12 to 08:13
   * - scan-sim-channel, xcheck, tx-reset-view
     - PASS
   * - release-channel
     - **SIGNOFF FAIL** at 09:16, 28 passed: ``electrical`` (the pin above) and ``record`` (against run53's
       figures, which the mend moves)
   * - signoff-channel
     - ``electrical`` FAIL on the same pin; ``slack``, ``corners``, ``grid``, ``power`` and ``antenna``
       PASS; still running (bench, mutants) when the machine was replaced
   * - build-gateway
     - from 08:13: worst hold +0.12 ns after the tree (flow estimate), global route without overflow,
       detailed route at 261 violations in its sixth pass at 09:41 and falling; ended by the machine's
       replacement
   * - signoff-gateway, release-gateway, scan-sim-gateway, own checks, extra_drc, strict_antenna, handoff
     - not run: no top GDS

The final partition is in ``runs/pictures/run57_channel_final.png``. Its report folders were lost with
the machine, so no excerpt is kept.

run58: the electrical stage of c1a061e on run57's partition
-----------------------------------------------------------

run58 ran the partition's final stage of c1a061e on a copy of run57's build, from 09:41. The stage found
no pin over its limit and six nets over the limit less the margin, among them ``bank_rdata[1][10]``,
``bank_rdata[1][14]``, ``bank_rdata[0][4]``, ``bank_rdata[0][0]``, ``bank_addr[1][8]`` and
``u_bank2/din_q[0]``. It split them with buffers and routed 12 nets again. The machine was replaced before
its sign-off ran, so the trial decided nothing beyond the stage's own count; the next ``make signoff``
(run59) judges the change.
