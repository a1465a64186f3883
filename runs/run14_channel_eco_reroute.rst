run14: partition ECO with every wire routed again
=================================================

run11's ECO repaired the routed partition to +0.054 ns before routing, but its detailed route read back the
router's own jogs to off-grid port and SRAM pins as non-orthogonal wires (DRT-1010). Kept wires beside new ones
also gave over 100,000 violations. This run kept the ECO's repair and destroyed every signal and clock wire
before routing again from the guides, so that the router started from a clean block.

The ECO read run11's final database (flow of 7e9e79a, RTL 790642c) in OpenROAD with four threads:

* Extraction at both corners as sign-off does it (the kit's rules, the LEF's via resistance, 1.12 and 0.88 on
  capacitance). Setup was -0.346 ns, the same figure that sign-off reported.
* ``repair_design`` with 10% slew and capacitance margins (75 buffers, 22 resized cells) and ``repair_timing``
  (9 cells upsized, 7 pin swaps). Unchanged cells were locked through legalization.
* Every wire destroyed (56,301 nets), ``global_route -end_incremental``, then ``detailed_route`` with three
  rounds of antenna repair (152 and 2 diodes).

The route itself was clean. The timing was not:

.. list-table::
   :header-rows: 1

   * - figure
     - run11
     - run14
   * - detailed route violations, antenna faults
     - 0, 0
     - 0, 0
   * - wire length
     - 4,114,174 um
     - 4,121,751 um
   * - setup WNS, slow, own extraction
     - -0.346 ns, 18 endpoints, TNS -3.142 ns
     - -0.840 ns, 180 endpoints, TNS -35.706 ns
   * - hold WNS, slow and fast
     - +0.240, +0.057 ns
     - +0.236, +0.053 ns
   * - worst slew, slow
     - 3.30 ns
     - 2.96 ns (``u_jitter_buffer/u_bank3/addr_q[3]``)

From the ECO's report (``timing_summary.txt``)::

    extracted    slow   setup WNS  -0.346 TNS    -3.142 (18 failing)  hold WNS   0.240 TNS     0.000 (0 failing)
    eco          slow   setup WNS  -0.840 TNS   -35.706 (180 failing)  hold WNS   0.236 TNS     0.000 (0 failing)

The total wire length is nearly the same, so the loss comes from where the new routes run, not from how long
they are. The ECO's repair was sized for run11's wires, and about 56,000 nets then took other tracks and layers.
The worst slews stay on the jitter buffer's bank input registers, as in run11. An ECO that reroutes the whole
block is a new route, and it needs its own repair after extraction, which is the first step again. The ECO is
not in the flow. It is the fourth fix of the setup miss that has not closed it, so the miss stays pending with
run11's figure.

Not run: sign-off on this database, and a second round of repair after the reroute.
