Brachium-2SB
============

Brachium-2SB is a polarization and sideband correction block in IHP SG13G2,
signed off at 120 MHz and at 140 MHz from one layout. These documents form
its reference manual.

.. toctree::
   :maxdepth: 2

   spec
   interface
   verification
   design_review
   integration
   history
