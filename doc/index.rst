===
ATU
===

The ATU is the deterministic FP32 shared-memory atomic-add unit of a GPU
shader cluster, built in ASAP7 for 850 MHz.

.. toctree::
   :maxdepth: 1

   specification
   interface
   slice
   top
   constraints
   floorplan
   integration
   design_review
