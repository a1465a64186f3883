run55: setup ECO on run54's detailed route
==========================================

run54's sign-off failed ``slack`` at -0.058 ns (func, slow, one endpoint) on the ring node's read of the
register bank, where the repair after global routing had stopped at +0.791 ns. On the extracted layout
``u_ring_node.access_index[2]``, a ``sg13g2_sdfrbpq_1``, drives 134 fF at 0.85 ns of slew, and further on a
``sg13g2_nand4_1`` in ``u_top_regs`` drives 82 fF at 1.5 ns. The estimate after global routing does not
see this, and run50 had met the same path by only +0.116 ns.

f67f0aa adds a setup ECO to the top's final stage (``flow/sdi_gateway/setup_eco.tcl``). It extracts the
detailed route as the views are extracted, at both corners, sizes up cells on paths under
``SETUP_ECO_MARGIN`` (0.1 ns) at the slow corner, legalizes only the resized cells and routes only their
nets again. The electrical ECO then reads its database. A first probe on run54's final database, extracted
the same way, read -0.058 ns, sign-off's figure.

run55 ran main's final stage of f67f0aa on a copy of run54's build (checkout at run54's path, so that the
earlier stage hashes matched), from 04:51 to 05:23, beside the partition's build and CI.

.. code-block:: text

   setup eco: u_ring_node.access_index\[2\]$_DFFE_PP_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
   setup eco: worst setup slack -0.099 -> 0.150 ns at slow, worst hold slack 0.082 -> 0.082 ns at fast, 1 cells sized up
   setup eco: 1 cells sized up, 6 nets routed again
   antenna round 2: 5_route.odb written, 0 antenna nets left

Sign-off's ``slack`` check alone on the result (runs/reports/run55_top_slack.txt):

.. list-table::
   :header-rows: 1

   * - figure
     - run54
     - run55
   * - setup, func, slow
     - -0.058 ns
     - +0.156 ns
   * - hold, fast (func and shift)
     - not reported
     - +0.079 ns

The worst path is now the same read from ``access_index[4]`` (+0.156 ns), which the ECO left above its
margin. The other checks did not run on run55; it is a trial on run54's layout with run53's partition, not
a release.
