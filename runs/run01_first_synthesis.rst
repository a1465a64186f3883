run01: first synthesis of both levels
=====================================

We synthesized both levels at full size as soon as the RTL elaborated (commit 24f40b4), with yosys
``synth``, ``dfflibmap`` and ``abc`` on the typical library, no scan and no repair, the SRAMs and the partition as
black boxes at the top.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - mapped cells
     - flops
     - area (um2, typical, no scan)
   * - ``sdi_channel``
     - 16,000
     - 29,211
     - 9,896
     - 693,773
   * - ``sdi_gateway``, ``DESKEW_DEPTH`` 16
     - 12,000
     - 16,655
     - 5,667
     - 407,726
   * - ``sdi_gateway``, ``DESKEW_DEPTH`` 32
     - 12,000
     - 21,227
     - 7,023
     - 516,722
   * - ``sdi_gateway``, ``DESKEW_DEPTH`` 48
     - 12,000
     - 26,139
     - 8,367
     - 622,911

Every word of deskew depth costs about 280 cells (four links of 21 bits with their share of the read mux), and
the rest of the top already comes to about 10,600 cells. We set ``DESKEW_DEPTH`` to 16, the accepted value
nearest the estimate, which tolerates 216 ns of link skew. Both levels stay far from their estimates with the
parameter set: the channel at 1.8 times its 16,000 and the top at 1.4 times its 12,000. The flop count explains
it. The plan's own buffers (40 words of 64 bits in the staging path, two 4-word skid buffers, registered SRAM
inputs and outputs, registered ports at both levels) hold about 6,000 flops a channel. Nothing was padded or
cut.

The flow's own synthesis (ABC's delay script, slow library) gives 36,128 logic cells and 9,964 registers for
the channel (run03), within the 48,000 that the size check allows for the locked planned size of 32,000.
