run37: the top on run35's partition, fenced placement to an overflow of 0.2
==========================================================================

Started from main at the commit that ends the fenced global placement at an overflow of 0.2
(``make DESIGN=sdi_gateway grt``, four threads, run35's final views), after trials from run36's pin placement
in a folder of their own.

Global placement
----------------

.. list-table::
   :header-rows: 1

   * - trial
     - regions ended
     - rest ended
     - wire length
     - buffers from the resizer
   * - run36 (overflow 0.1, routability)
     - 862 to 872
     - diverged, 0.50 at the iteration limit
     - 50 m
     - 59,982
   * - overflow 0.1, no routability step
     - 395 to 404
     - diverged from 0.15
     - 38 m at iteration 750, stopped
     - not run
   * - overflow 0.2, routability
     - 814 to 826
     - 869, at 0.19
     - 3.43 m
     - 5,361
   * - fences 0.35 of the strip's height
     - not run: FIFO 0 then overhangs its partition
     -
     -
     -

The resizer's first pass, the detailed placement and the fences' FIFO positions were normal.

Timing
------

The register bank spreads along the strip. With ideal clocks the placement repair started at -8.393 ns on
the saturating status counter ``u_top_regs/u_dropped_reset_b``, whose 32 registers stood in two groups 1.7 mm
apart (bits 0 to 13 near x = 4,300 um, bits 14 to 31 near x = 2,600 um), so its carry and all-ones terms
crossed between them four times; it ended at -1.023 ns. After the tree the worst paths were that counter
(-1.111 ns), its twin ``u_dropped_reset_a`` (-0.504 ns) and the read multiplexer from the ring node's
``access_index`` to ``access_rdata`` (-0.503 ns), with the flow's estimate at -1.19 ns.

The trunk reached the four partition pins at 1.653, 1.641, 1.637 and 1.629 ns at slow against a target of
1.637 ns, and within 15 ps at fast: 24 ps of spread at slow, just outside the script's own 15 ps of half
tolerance, so it reports the trunk as not balanced. The hold repair added 117 buffers (0.26% of 732,994 um2).

Global routing
--------------

The first global route ended with no overflow (32.8% of the resources used). The repair after it, with the
1.0 ns margin, inserted buffers on the register bank's paths, and the incremental routes after the repair
ended with congestion (GRT-0115); the antenna repair then left no routes for the parasitics estimate
(EST-0005), and the stage failed. No congestion picture was written, since there was no failed database.

Two further trials from run37's pin placement then placed with timing weights:

.. list-table::
   :header-rows: 1

   * - trial
     - ended
     - wire length
     - setup after the placement repair (ideal clocks)
   * - timing-driven and routability-driven, overflow 0.2
     - iteration 727
     - 3.85 m
     - -0.229 ns
   * - timing-driven, overflow 0.2
     - iteration 378
     - 3.36 m
     - +0.259 ns

run38 places timing-driven without the routability step.
