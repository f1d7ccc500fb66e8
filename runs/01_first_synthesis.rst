First synthesis at full size
============================

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) against
709 ps, with ``LANES`` = 8, four groups and all 81 macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um2)
     - Plan (cells)
   * - ``lane_group``
     - 28,737
     - 6,031
     - 4,061 (12,488 with the 16 SRAMs)
     - 68,000
   * - ``sfu`` (groups as black boxes)
     - 21,683
     - 7,278
     - 3,327 (7,363 with the 17 SRAMs and the sensor)
     - 28,000
   * - Block, flat
     - 136,631
     -
     -
     - 300,000

A lane is about 3,500 cells, of which 689 are registers, against the 7,000 to
8,000 that the plan assumed. ``LANES`` is already at the top of its accepted
range (4 to 8), so no setting brings the block nearer the planned 300,000
cells. The design was neither padded nor cut. The outline was sized again from
these figures (see ``03_outline_resize.rst``).

The lane alone meets 709 ps with +61.5 ps when mapped against a 630 ps
target, and by about -11 ps when mapped against 709 ps, because area recovery
spends the slack that synthesis estimates. SLVT is 2.1% of the group's cells.
