SDI-over-IP gateway core
========================

The core packs four HD-SDI links into SMPTE ST 2022-6 datagrams, receives them back on two network paths with
SMPTE ST 2022-7 protection, and plays them out at a word clock steered by its own DPLL. It is built in IHP
SG13G2 at 115 MHz as one channel partition placed four times under a top-level strip.

.. toctree::
   :maxdepth: 1

   spec
   interface
   design_review
   models
   constraints
   flow
   checks
   hold
   floorplan_top
   integration
