Caladesi-IOPT
=============

.. toctree::
   :maxdepth: 2

   specification
   interface
   partitions
   budgets
   integration
   models
   design_review
   flat_timing
   scan_and_reset_checks
