Outline utilization attempts
============================

The chosen outline is 621.81 x 177.66 um (110,471 um2), 54.9% flat at
placement against the specification's starting utilization of 62%, and the
top's goal is a die of at most 93,340 um2. At the ratio of 3.5 the die
height follows from the group height (171.72 um and two slivers of 2.97 um),
and the die width from its west half, which must hold the west bar, groups 0
and 1, channel A and half the sensor keep-out. The goal allows at most
571.6 x 163.3 um, so a group at most 112.7 um wide beside the 44.064 um west
bar, and at most 157.3 um high. The 62% outline of
``03_outline_resize.rst`` failed in the group's pin channels. Two more
attempts were made, each with both levels through global routing and no
detailed routing.

Each attempt was built apart from the chosen outline, from copies of the
floorplan, macro and pin scripts of both levels with the attempt's sizes and
arrangement as settings (the group's channel width, table SRAM arrangement
and band widths, and the top's west bar width and queue SRAM placement). The
copies are not part of the committed flow, because any change to the
partition's layout scripts would rebuild the signed-off partition. The
sizes of each attempt are given below, so that an attempt can be set up
again from the committed scripts.

The top reads an abstract of the attempt's group written from the group's
database after the clock tree (``4_cts``), which closes M1 to M5 over the
whole group like the final abstract. The top is timed with the chosen
group's timing views, because new views need the routed group, so those
views must be built first (``make abstract``). The top's
power grid is the committed one. Every attempt uses the same synthesized
netlists. The chosen top was rebuilt alongside as the reference, on the
chosen group's layout, whose own figures come from its last run.
Timing before the tree is read with ideal clocks, so paths into the groups
miss the views' insertion delay of about 300 ps. That is why the reference
reads -928 ps there, and why the figure after the tree's repair is given as
well.

Attempt A: balanced halves
--------------------------

At global placement the hub held 1,226 um2 of cells in 15.7% of its free
rows, and the west bar 1,773 um2 in 39.8%. The west half sets the die width
and the east half has room to spare. Attempt A makes the group's pin
channels 5.232 um, the narrowest that the group's global route passed in
``03_outline_resize.rst``, so the group is 121.392 um wide. With the 44.064
um west bar that alone gives a 606 um die. To balance the halves, group 1's
half of the near queue bank (four SRAM slices and their bypass and issue
registers, bits 256 to 511) moves to the hub, its SRAMs stacked north and
south of the sensor keep-out, where they take no width. The west bar keeps
one SRAM column and is 35.424 um wide. The move adds no M6 track over group
0, because group 1's operands cross it as port data in place of issue data.
The die is 588.762 x 168.21 um and the group 121.392 x 162.0 um
(attempt ``balanced``).

The group passed its global route (695 tracks over the adjusted capacity,
1 edge short, 0.8% of the group above 100%, the tightest at the mouth of
lane 2's channel at 111%). The top failed twice. The first run stood group
1's slices with their pins west, against group 1's closed east edge, and the
second turned them east, into the hub:

.. code-block:: text

    repair after the tree:  final  WNS -479.476  TNS -196127.0  1243 endpoints
                            worst  u_queue.u_near.bypass_data[430]/D
    [INFO GRT-9011] Tightest area (283.9, 75.2) (286.1, 77.5) um: 480% of what
        detailed routing can fill; 49.7% of the die is above 100%.
    [ERROR GRT-0116] Global routing finished with congestion.

The first run left -878.7 ps at the slices' read enables and failed global
routing alike (514%, 51.6% of the die above 100%). The near bank's enables
and addresses, and the loads of its bypass and issue registers, come from
the sequencer's logic in the same cycle (``write_enable = accept &&
!bypass_open``, with ``accept`` from the port register's valid bit). The
far half reaches the hub through its transport register one cycle later.
Group 1's half has no such stage, so its controls and port data cross 250
um in the cycle that decides them. Global routing asked
for 3.15 million track units against 2.10 million in the reference, with M2
at 59% and M4 at 70% of their capacity (21% and 33% in the reference). The
tightest area lies where group 1's east edge meets the keep-out, 0.128 um
apart.

.. image:: images/sfu_balanced_placed.png
   :width: 650
   :alt: Placed top of attempt balanced, 588.762 x 168.21 um, group 1's queue slices north and south of the sensor

Balancing the halves this way needs a change of the RTL: a registered copy
of the near bank's controls and port data for group 1's half in the hub, as
the far half has, which adds a cycle to group 1's path and its return.
Attempt A is rejected.

Narrow channels alone
~~~~~~~~~~~~~~~~~~~~~

Without the move, the same group in the chosen top arrangement gives a die
of 605.88 x 173.07 um (104,860 um2) and a group of 121.392 x 167.13 um
(attempt ``narrow_channels``). The group's global route passed (780 tracks
over, 2 edges short, 0.8% above 100%, tightest 115%), with +14.9 ps placed
and +7.1 ps at global route. The top's global route passed too (1,487
tracks over, 2 edges short, 16.2% above 100%, tightest 158% at group 0's
west edge), at -122.6 ps against the reference's -182.7 ps. That outline
saves 5% of the area, and its group keeps the chosen arrangement.

Attempt B: table columns in the group
-------------------------------------

Every pin of a table SRAM is on one vertical edge on M4. In the row
arrangement each pin wire turns into a vertical track in a channel shared by
a lane's two tables (214 pins), and the channel width sets the group width.
Attempt B stands the tables in columns instead, each pin edge facing a logic
band, so that every wire leaves straight on M4 into its band and no channel
is needed (``TABLE_ARRANGEMENT = columns``). Three bands of 12.36 um each
lie between a column of main tables (pins east) and a column of offset
tables (pins west).

.. list-table::
   :header-rows: 1

   * - Band
     - Lanes, south to north
   * - West (x = 16.72 to 29.08 um)
     - 7, 0 (two tables, centred)
   * - Middle
     - 6, 2, 1
   * - East
     - 5, 4, 3

The west main column is two tables high, so that the group's pins stand on
the west edge north of it (lanes 0 to 3 and the control pins) and south of
it (lanes 4 to 7 and the scan pins), at the same 0.096 um pitch.

The first run is at the goal, in the chosen top arrangement
(attempt ``columns``): a group of 112.32 x 157.14 um (71.4% full at
synthesis) and a die of 570.78 x 163.08 um (93,083 um2). The group's
global route passed with 416 tracks over and 6 edges short (2.2% of the
group above 100%, the tightest 137% at the east main column's pin
edge), but setup missed by 142.8 ps (lane 2, ``u_sum.total`` to
``u_normalize``). The top's repair after the tree ended at +13.6 ps, and
its global route failed:

.. code-block:: text

    [INFO GRT-9038] Overflow: 4103 tracks on 3846 gcell edges, 281 edges short of tracks.
    [INFO GRT-9011] Tightest area (44.5, 26.2) (46.7, 28.5) um: 162% of what
        detailed routing can fill; 16.9% of the die is above 100%.

The congestion report places 5,516 of the 6,270 overflowing tracks in the
west bar, over its whole height in the port strip and around the queue
columns, and 687 over group 0. At 163.08 um the west edge holds its 2,133
pins 0.074 um apart in place of 0.081 um, and the queue columns, 141 um
high, leave 11 um at each end in place of 18 um.

The second run widens the west bar by 8.64 um to 52.704 um, which makes the
die 586.98 x 167.67 um (98,419 um2) and lets the group grow to 112.32 x
161.73 um (attempt ``columns_wide_bar``). Both levels then pass global
routing. The group has 58 tracks over, 4 edges short and 0.6% above 100%
(tightest 109%), and misses setup by 86.4 ps, from ``in_valid`` to the
clock gate of lane 3's input stage in the east band, 95 um from the pin.
The top has 32 tracks over, none short and 9.9% above 100% (tightest 132%
at the west bar's east edge), against 816 tracks, 3 edges short and 15.7%
in the reference, and reads -8.8 ps at global route against -182.7 ps.

.. image:: images/sfu_columns_wide_bar_placed.png
   :width: 650
   :alt: Placed top of attempt columns_wide_bar, 586.98 x 167.67 um

.. image:: images/lane_group_columns_placed.png
   :width: 250
   :alt: Placed group of attempt columns_wide_bar, 112.32 x 161.73 um, tables in six columns

The rows in the bands are 10.4 um long between the tables. Their end caps
are the kit's tap cell, so every row segment has a tap at each end (3,452
tap cells in the group against 1,391 in the chosen one).

The run with the wider bar was repeated from empty build folders, synthesis
of both levels included, and gave the same global route database.

Figures
-------

Flat utilization at placement is the floorplan check's figure (placed cells
of both levels less the flow's buffers, and the macros, over the die).
Channel A and B are 6.048 and 5.184 um in every run. WNS is setup at the
slow corner with the chosen group's views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Chosen (reference)
     - A, balanced
     - A, channels alone
     - B, at the goal
     - B, wider bar
   * - Die (um)
     - 621.81 x 177.66
     - 588.762 x 168.21
     - 605.88 x 173.07
     - 570.78 x 163.08
     - 586.98 x 167.67
   * - Die area (um2)
     - 110,471
     - 99,036
     - 104,860
     - 93,083
     - 98,419
   * - Flat utilization, synthesized / placed
     - 52.4% / 54.9%
     - 58.4% / 61.2%
     - 55.2% / 57.8%
     - 62.2% / 65.4%
     - 58.8% / 61.9%
   * - Group (um)
     - 125.28 x 171.72
     - 121.392 x 162.0
     - 121.392 x 167.13
     - 112.32 x 157.14
     - 112.32 x 161.73
   * - SRAM pin channel (um)
     - 6.24
     - 5.232
     - 5.232
     - none (columns)
     - none (columns)
   * - West bar (um)
     - 44.064
     - 35.424
     - 44.064
     - 44.064
     - 52.704
   * - Group global route
     - 1 track over
     - 695 over, 1 edge short
     - 780 over, 2 edges short
     - 416 over, 6 edges short
     - 58 over, 4 edges short
   * - Group WNS placed / global route (ps)
     - +16.0 / +9.6
     - +12.7 / +9.7
     - +14.9 / +7.1
     - -254.1 / -142.8
     - -594.5 / -86.4
   * - Top WNS placed, ideal clocks (ps)
     - -927.7
     - -1,260.2
     - -348.5
     - -970.2
     - -1,119.8
   * - Top WNS after the tree's repair (ps)
     - +3.5
     - -479.5
     - +8.1
     - +13.6
     - -9.7
   * - Top global route
     - 816 over, 3 edges short, 15.7% above 100%
     - failed, 373,636 over, 49.7% above 100%
     - 1,487 over, 2 edges short, 16.2% above 100%
     - failed, 4,103 over, 281 edges short
     - 32 over, 0 edges short, 9.9% above 100%
   * - Top WNS at global route (ps)
     - -182.7
     - not reached
     - -122.6
     - not reached
     - -8.8

Verdict
-------

Neither attempt reaches the goal with a layout that routes. Attempt A fails
at the top for a reason of the RTL. Attempt B meets the goal's area in its
first run, but the west bar cannot carry the 2,133 west pins and their
registers at 163 um. Two outlines pass global routing at both levels and
are smaller than the chosen one, and neither closes timing at global route
at both levels, so the defaults stay as they are.

.. list-table::
   :header-rows: 1

   * - Outline
     - Area against the chosen
     - What adoption would take
   * - A, channels alone (104,860 um2, 57.8% at placement)
     - -5.1%
     - The group keeps its arrangement with 5.232 um channels and a lower
       band. Its detailed route must show that the channels route, since
       only the global route of 5.232 um channels has been seen. Then a new
       group layout through sign-off, new views and abstract, and a new top
       layout through the post-route ECO, sign-off and flat timing.
   * - B, wider bar (98,419 um2, 61.9% at placement)
     - -10.9%
     - Closure of the group's paths from the west pins to the east band
       (-86.4 ps at global route) and a detailed route of the bands, then
       the same new layouts of both levels, with the 52.704 um west bar at
       the top.

Either way the top's new power grid must be fitted to the new group height,
and the goal of 93,340 um2 stays missed, so it would stay listed with the
figure of the adopted outline. B with the wider bar comes nearest, 5.4% over
the goal, and its flat utilization at placement is within the floorplan
check's three points of 62%.

Not run: detailed routing, extraction and sign-off of any attempt, the
attempts' own group timing views, hold at the fast corner after global
routing, the IR estimate, and the floorplan check's channel
and pin items, which read the chosen group's abstract.
