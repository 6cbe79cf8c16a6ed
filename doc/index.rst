Malachite-MTF
=============

Max-tree attribute filter of the inspection camera SoC, one flat block in IHP SG13G2.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
