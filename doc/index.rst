headland-idetx
==============

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   floorplan
   design_review
