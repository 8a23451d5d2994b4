=====
unmix
=====

unmix is the nonnegative spectral unmixing engine of the acquisition ASIC.

.. toctree::
   :maxdepth: 1

   plan
   interface
   integration
   design_review
   revision_b
   routing_change
   routing_change_2
   release
