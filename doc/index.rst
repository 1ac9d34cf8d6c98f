Kaleidoscope-EPT
================

Kaleidoscope-EPT is the embedding projection tile of the recommendation inference accelerator,
built in ASAP7 for a main clock of 1.5 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
