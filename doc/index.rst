Katoomba-TDP
============

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   release_history
