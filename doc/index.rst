Flutemouth-RPR
==============

.. toctree::
   :maxdepth: 2

   interface
   plan
   window
   cdc
   integration
   release
   design_review
