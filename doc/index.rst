Write-verify engine
===================

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
