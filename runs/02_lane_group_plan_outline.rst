lane_group on the plan's outline
================================

The first full-size ``lane_group`` run used the plan's group of 141.05 x
191.97 um, sized for 68,000 cells, with the table SRAMs in rows along the
north and south edges.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Overflow
   * - Placement
     - 0
     - 0
     -
   * - Global route
     - 0
     - 0
     - 1 track on 1 gcell edge

The group held 50% of its outline in cells and SRAMs, so the flat
utilization of the block came to about 47% against the 62% of the
specification. Clock latency was 282 to 316 ps with 34 ps of skew, and the
fast corner needed 1,356 hold buffers. The run decided that the outline must
be sized again from the real netlist before any routing.
