arouca-rnic
===========

The pre-silicon FPGA prototype image of a RoCE v2 responder read and atomic service engine, for the LFE5U-85F (speed grade 8, CABGA381).

.. toctree::
   :maxdepth: 2

   specification
   formats
   interface
   clocking
   pins
   floorplan
   memory
   trace
   bringup
   flow
   verification
   design_review
