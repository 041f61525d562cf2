Kelpfish-LPM
============

Kelpfish-LPM is the longest-prefix VLAN lookup block of a 24-port access switch,
built on IHP SG13G2 at 125 MHz.

.. toctree::
   :maxdepth: 2

   interface
   plan
   integration
   design_review
   model_check
