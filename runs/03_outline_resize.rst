Outline sized from the netlists
===============================

At 62% flat utilization the die is 572.67 x 163.62 um, which leaves a group
about 116 um wide and SRAM pin channels of 3.84 um. The group's global route
failed in those channels, where 200 nets had to cross an edge with 225
tracks. The router's own message is kept with the tool notes in ``tools/``.

Each SRAM pin is a small M4 shape on the macro's west edge, so its wire must
leave on M4 into the channel before it can turn. Only one M5 track over the
pin column is reachable from above, so the channel width follows from the pin
count. A 5.23 um channel left 1.1% of the group over capacity and a 6.24 um
channel none (303 tracks, 71% used). The floorplan script now fails when the
pins exceed 75% of a channel's tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - 62% outline
     - Chosen outline
   * - Die (um)
     - 572.67 x 163.62
     - 621.81 x 177.66
   * - Group (um)
     - 115.78 x 160.92
     - 125.28 x 171.72
   * - Flat utilization
     - 62%
     - 52.6%
   * - Group global route
     - failed
     - 0% over capacity

With the SRAM clock pins first placed straight on the leaf nets of the tree,
registers were clocked up to 510 ps late, the routed WNS was -96 ps and hold
repair took 6,378 buffers. Each SRAM clock pin now gets its own copy of the
nearest leaf buffer.

.. list-table:: lane_group at 125.28 x 171.72 um, 709 ps
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS
     - Hold
     - Router DRC
   * - Placement
     - +16.0
     - 0
     -
     -
   * - Global route
     - +9.6
     - 0
     -
     -
   * - Final, extracted
     - +14.8
     - 0
     - +10.3 ps, 4,347 buffers
     - 0

The flat utilization target of 62% is missed (52.6%) and listed in
``signoff/pending``. Reaching it needs fewer pins per SRAM channel or a
different SRAM shape.

.. image:: images/lane_group_final.png
   :width: 300
