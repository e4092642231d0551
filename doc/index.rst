Caladesi-IOPT
=============

.. toctree::
   :maxdepth: 2

   specification
   interface
   partitions
   budgets
   design_review
