Floorplan
=========

The block is a strip 3.5 times as long as it is high. Operands enter and
results leave on its west edge, the register ring enters on its north edge
near the east end, and the four lane groups stand side by side between a west
bar and an east bar, with the hub and the sensor at the die center. This page
derives the sizes that the flow settings and floorplan scripts use.

Outline
-------

Utilization is counted flat: every standard cell and macro of both levels,
over the core area of the die. The outline is sized for 62%.

.. list-table::
   :header-rows: 1

   * - Content
     - Count
     - Area (um2)
   * - ``fakeram_256x64`` (16.72 x 42 um)
     - 32
     - 22,472
   * - ``fakeram7_256x32`` (8.36 x 42 um)
     - 32
     - 11,236
   * - ``fakeregfile_64x64`` (8.36 x 28 um)
     - 17
     - 3,979
   * - Sensor (12 x 16 um)
     - 1
     - 192
   * - Lane-group cells, 68,000 a group at 0.145 um2
     - 272,000
     - 39,440
   * - Top cells, 28,000 at 0.145 um2
     - 28,000
     - 4,060
   * - Total
     -
     - 81,379

At 62% this needs 131,260 um2. A rectangle of that area with an aspect ratio
of 3.5 is 677.8 x 193.7 um. On the row pitch (0.27 um) and the site width
(0.054 um) the die is 194.4 um high (720 rows) and 680.4 um wide, exactly 3.5
times the height. The core is the whole die.

The first syntheses differ from the estimate, so the outline is to be sized
again before the floorplan is frozen:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - Estimate (cells)
   * - ``lane_group``
     - 28,737
     - 4,061
     - 68,000
   * - ``sfu``
     - 21,683
     - 3,327
     - 28,000

After global routing a group holds 13,548 um2 of cells and macros, or 50% of
its outline, and the flat utilization is about 47%. At 62% the same content
needs about 99,500 um2, a die near 590 x 169 um. The tables then leave a logic
band of about 80 um in each group. Recompute this table from
``build/lane_group/synth/results.txt`` and ``build/sfu/synth/results.txt``
after each change of the RTL.

Regions
-------

The regions follow the data flow from west to east. Every group faces west,
so the operand and result buses taper towards the east end.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Width (um)
     - Holds
   * - West bar
     - 0 to 38.016
     - 38.016
     - Port registers, sequencer, 9 queue SRAMs in two columns
   * - ``u_group0``
     - 38.016 to 179.064
     - 141.048
     - Lanes 0 to 7 of each pass
   * - Channel A
     - 179.064 to 187.488
     - 8.424
     - Repeaters and transport registers
   * - ``u_group1``
     - 187.488 to 328.536
     - 141.048
     -
   * - Hub
     - 328.536 to 384.480
     - 55.944
     - Sensor at the die center, 8 queue SRAMs in two columns, sensor control
   * - ``u_group2``
     - 384.480 to 525.528
     - 141.048
     -
   * - Channel B
     - 525.528 to 533.952
     - 8.424
     - Repeaters and transport registers
   * - ``u_group3``
     - 533.952 to 675.000
     - 141.048
     -
   * - East bar
     - 675.000 to 680.400
     - 5.400
     - Ring port buffers and flit registers

The west bar is set first, from the nine queue SRAMs (16.72 um in two columns)
and a strip of port registers on each side of them. The channels are 8.424 um,
under the 12 um limit. The four groups then take what is left, 141.048 um each
(2,612 sites). Group origins lie on a 0.432 um grid, which is a multiple of
the site width and of the M3, M4 and M5 track pitches, so the groups' pins stay
on the top's tracks. Groups sit at y = 1.2 um, which leaves 1.2 um at the south
edge for the scan wires into the groups.

The hub width follows from the west bar, because the sensor keep-out must lie
at the die center inside the hub. The die center is at x = 340.2 um. The
sensor (12 x 16 um) is placed at (334.224, 89.184), on the M4 and M5 track
grid, and its keep-out with the 4 um halo spans x = 330.2 to 350.2 um, inside
the hub by 1.7 um on its west side. The hub's eight SRAMs stand in two columns
east of the keep-out, back to back, with their pins facing the sensor side and
group 2.

Lane group
----------

A group is 141.048 x 191.970 um (711 rows). Its sixteen table SRAMs stand in
two rows, along the north and south edges. Each lane has one main table and
one offset table, placed as a pair with their pin edges facing each other
across a pin channel that opens into the lane logic between the rows.

.. list-table::
   :header-rows: 1

   * - Row
     - Lanes, west to east
     - Orientation (offset, main)
   * - North
     - 0, 1, 2, 3
     - R180, MX
   * - South
     - 7, 6, 5, 4
     - MY, R0

The mirrored orientations in the north row put the SRAMs' control pins next to
the logic band in both rows. Lane 0's pins are at the north end of the west
edge and lane 7's at the south end, so the south row runs in the reverse
order to keep each lane's tables close to its pins.

Four pairs take 4 x (16.72 + 8.36) = 100.32 um of a row. The remaining 40.73 um
give four pin channels of 10.176 um (on the M5 track pitch), and the rows end
flush with both core edges. Each channel carries the 214 pins of one lane
pair (139 of the main table, 75 of the offset table). It has 282 M3 and 212
M5 tracks, of which the power straps take about 28, so the pins use about 46%
of the vertical tracks. The row halo of 5.4 um is larger than half a channel,
so no rows are left in the channels. That keeps out short rows without taps,
and leaves the channels to the SRAM wiring.

The logic band between the rows is 103.9 um high after the 2 um row halo, or
14,650 um2. The planned 9,860 um2 of cells would fill it to 67%. The
synthesized RTL fills it to 35% after global routing, with the lanes drawn
towards their tables in the two rows.

Pins
----

The group's data pins stand on the west edge on M4, ordered by lane from north
to south. For each lane, ``in_mask`` comes first, then each operand bit beside
its result bit (``in_data[32k+i]``, ``out_data[32k+i]``). The control pins
and ``clk`` are between lanes 3 and 4, with ``clk`` at mid-height. The 527
pins use every fourth M4 track (0.192 um) and span y = 45.5 to 146.5 um,
inside the logic band. The scan pins are on M3 at the south edge, inside the
south row's pin channels, two chains to a channel.

The top's west edge carries 2,133 pins, ordered by vector lane from north to
south in the same way, with the operation and result fields between lanes 15
and 16. They alternate between M4 and M6 at a pitch of 0.089 um, so each layer
has a pin every 0.178 um. The ring pins are on M5 at the north edge, ending
8 um from the east end, with ``ring_clk`` and ``ring_rst_n`` among them.
``clk`` and ``rst_n`` are at the north edge center, above the hub. The scan
pins of chains 0 to 31 are on M5 at the south edge, under the matching pins of
their group, and the top's chains 32 to 40 are under the bars.

Sensor keep-out
---------------

A placement blockage covers the sensor and its 4 um halo (20 x 24 um). After
the power grid is built, routing obstructions cover the same area on M1 to
M6, except a corridor on M4 and M5 through the north halo over the sensor's
pin row. The corridor spans the signal pins plus 1 um on each side (12.0 um).
Supply straps on M5 to M9 are built before the obstructions, so they still
cross the sensor and reach its M5 supply pins.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Level
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - both
     - 0.018
     - 0.54
     - Rails along the rows
   * - M5
     - both
     - 0.12
     - 2.16
     - Group supply pins; top straps over its own cells and SRAMs
   * - M6
     - top
     - 0.288
     - 4.32
     - Straps to the groups' and the sensor's M5 pins
   * - M7
     - top
     - 0.544
     - 10.8
     - Straps
   * - M8, M9
     - top
     - 1.6
     - 9.6
     - Main grid, fed from the bumps

The M5 straps have the same pitch and offset at both levels. The vias from M6
to M7 and from M8 to M9 use a wider cut pitch than the generator's default
(0.078 um and 0.114 um), which would break via spacing. The bumps stand on a
50 um pitch for each rail, with 16 um pads, and one VDD and one VSS bump
directly over the sensor. The static drop is shared as 0.4% inside a group
and 1.6% at the top.
