Piestewa-CGRA
=============

Piestewa-CGRA is an eight-tile elastic dataflow cluster for a baseband and imaging SoC, built in ASAP7 for 850 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   scan
   design_review
