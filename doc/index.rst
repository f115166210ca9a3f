Olearia-HBE
===========

Olearia-HBE is the haze background estimator of an unpatterned-wafer scatter inspection processor, built in ASAP7.

.. toctree::
   :maxdepth: 2

   interface
   plan
   design_review
   integration
   reset_tests
