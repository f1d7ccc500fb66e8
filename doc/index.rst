Julgoldite-SFU
==============

Julgoldite-SFU is the FP32 vector special-function unit of a compute tile,
built in ASAP7 at 1.41 GHz. It computes exp2, log2, reciprocal and reciprocal
square root on vectors of 32 operands, one operation a cycle, in four
lane-group partitions, and carries the tile's thermal and droop sensor.

.. toctree::
   :maxdepth: 2

   specification
   interface
   arithmetic
   floorplan
   integration
   design_review
