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
over the core area of the die, on the synthesized netlists. The core is the
whole die. Macro areas are those of their LEF views.

.. list-table::
   :header-rows: 1

   * - Content
     - Count
     - Area (um2)
   * - ``lane_group`` standard cells (28,282 a group)
     - 4
     - 16,724.8
   * - ``fakeram_256x64`` (16.72 x 42 um)
     - 32
     - 22,471.7
   * - ``fakeram7_256x32`` (8.36 x 42 um)
     - 32
     - 11,235.8
   * - ``sfu`` standard cells
     - 21,405
     - 3,265.5
   * - ``fakeregfile_64x64`` (8.36 x 28 um)
     - 17
     - 3,979.4
   * - Sensor (12 x 16 um)
     - 1
     - 192.0
   * - Total
     -
     - 57,869.2

Recompute this table from ``build/lane_group/synth/cell_usage.txt`` and
``build/sfu/synth/cell_usage.txt`` after each change of the RTL.

At the specification's 62% this content needs 93,337 um2, a die of 571.58 x
163.31 um. That outline cannot hold the lane groups. The sensor keep-out must
lie at the die center inside the hub, so the west half of the die must hold
the west bar, two groups, channel A and the hub's share west of the sensor
center:

.. code-block:: text

   W / 2 = west bar + 2 x group + channel A + west part of the hub
         = 44.064 + 2 x group + 6.048 + 11.1

At W = 571.58 um a group may be 112 um wide, and still under 116 um with a
west bar of 38.4 um. Its four lane pairs take
4 x (16.72 + 8.36) = 100.32 um of each SRAM row, which leaves four pin
channels of at most 3.84 um. Such a channel has 106 M3 and 80 M5 tracks
for the 214 pins of one lane. The global router confirmed the shortfall at that size (200
nets across an edge of 225 tracks at the flow's layer adjustments, and 3.3% of
the group above 100%).

The group width is therefore set by its pin channels, and the die follows
from the group and the west bar. The outline is 621.81 x 177.66 um (658 rows
of 0.27 um, 11,515 sites of 0.054 um), 3.5 times as long as it is high. It is
110,471 um2, and the flat utilization is 52.4% at the floorplan and 54.9%
at placement. Reaching 62% needs either fewer pins per channel (fewer lanes,
or SRAMs of another shape) or content in the east half that matches the west
bar.

Four outlines were tried against the 62%, each through global routing at
both levels:

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um2)
     - Flat, placed
     - Result
   * - At 62%, table rows with 3.84 um channels (``runs/03_outline_resize.rst``)
     - 93,700
     - 62% (synthesized)
     - the group's global route fails in its pin channels
   * - Balanced halves, with 5.232 um channels and group 1's queue slices
       in the hub (``runs/10_utilization_attempts.rst``)
     - 99,036
     - 61.2%
     - the top's global route fails, because group 1's slices get their
       controls across 250 um in the cycle that decides them
   * - Tables in columns and a west bar of 52.704 um
       (``runs/10_utilization_attempts.rst``)
     - 98,419
     - 61.9%
     - both levels route globally, but the group misses setup by 86.4 ps at
       global route
   * - Tables in spread columns with lane regions, and group 1 fed from the
       hub (``runs/19_outline_attempt.rst``)
     - 93,083
     - about 62% (synthesized)
     - both levels route globally with timing near closure once group 1
       is mirrored to face the hub; not carried through detailed routing
       and sign-off

No outline that routes and closes timing at both levels reaches 62%, so
the chosen outline stays, and the miss is listed as pending with these
figures.

Outline at 62%
~~~~~~~~~~~~~~

This section gives the fourth attempt at the specification's outline, built
through global routing in ``runs/19_outline_attempt.rst``. It was planned to
remove the cause of each earlier miss together. Both levels route globally
at this outline, but neither was carried through detailed routing and
sign-off, so it is not yet the chosen outline. The group stands its tables in columns, as in the
third attempt, so that it needs no pin channels, and the top moves group
1's quarter of the operand queue into the hub behind the transport register,
as the second attempt did without that register. The west bar then holds
only group 0's four queue slices and the fields SRAM.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Width (um)
     - Holds
   * - West bar
     - 0 to 44.064
     - 44.064
     - Port registers, sequencer, group 0's queue (five SRAMs in three
       columns two high, 56 um), return stages of group 0
   * - ``u_group0``
     - 44.064 to 156.384
     - 112.320
     - Tables in columns
   * - Channel A
     - 156.384 to 162.432
     - 6.048
     - Repeaters
   * - ``u_group1``
     - 162.432 to 274.752
     - 112.320
     -
   * - Hub
     - 274.752 to 335.664
     - 60.912
     - Sensor at the die center, transport register, queue of groups 1 to 3
       (twelve SRAMs: eight east of the sensor as now, and group 1's four
       north and south of the keep-out), return stages of groups 1 to 3,
       ring registers, sensor control
   * - ``u_group2``
     - 335.664 to 447.984
     - 112.320
     -
   * - Channel B
     - 447.984 to 453.168
     - 5.184
     - Repeaters
   * - ``u_group3``
     - 453.168 to 565.488
     - 112.320
     -
   * - East bar
     - 565.488 to 570.780
     - 5.292
     - Ring port buffers and flit registers

The die is 570.78 x 163.08 um (93,083 um\ :sup:`2`, 604 rows), under the
goal of 93,340 um\ :sup:`2`. A group is 112.32 x 157.14 um (582 rows) at
y = 2.976 um, and its origin stays on the 0.432 um grid. The die center is
at x = 285.39 um, so the keep-out spans x = 275.39 to 295.39 um, 0.64 um
east of group 1. The hub has 40.3 um east of the keep-out for its eight
SRAMs and logic, as now, and 69.5 um of height north and south of the
keep-out, where group 1's four slices stand two high on each side, clear of
the sensor's pin corridor.

The 2,133 west pins keep their layers, alternating between M4 and M6. At
163.08 um they stand 0.074 um apart (0.148 um on each layer, about three M4
and two M6 tracks), against 0.081 um now. Lanes 0 to 7 and the operation fields take the middle
of the edge beside the west bar's SRAM columns, lanes 8 to 15 stand on both
sides of them, and lanes 16 to 31 at both ends, so that every lane whose
operands go to the hub passes north or south of the columns.

In the arrangement above, group 1's own buses from and to the hub crossed
it on M6, and the top's global route failed with 7,900 tracks over (review
row O1). The arrangement that routes mirrors group 1 (``MY``), so that its
pins face the hub that feeds it, narrows the west bar to 35.424 um with its
five SRAMs in two columns back to back, which leaves 9.28 um between group
1's pins and the keep-out, and stands all twelve hub slices east of the
sensor in three columns of four. The top's global route then has 896
tracks over and no edge short, at -112.8 ps.

The group's pins stay on its west edge on M4 at 0.096 um. With the tables
in columns, the group's logic lies in three bands between the columns, and
the attempt reads its placed paths to set the band widths and which lanes
share a band, so that no lane's datapath is drawn out along its band and no
control from the west pins crosses the group in the cycle that decides it.

The top's grid keeps its layers, widths and pitches. The bumps keep their
checkerboard of 16 um pads, in 8 rows at (163.08 - 16) / 7 = 21.01 um and 27
columns at the same pitch, so each rail has one bump per 883 um\ :sup:`2`
against 1,066 now. The top draws the same current on 16% less area from the
same 108 bumps a rail, so the drop that the grid adds between bumps grows
with the die height, to about 1.26% on VDD and 1.42% on VSS against 1.6%
by scaling the figures of ``runs/17_top_signoff.rst``. The attempt must
confirm them with ``make ir``, and the sensor's pins with ``make
check-sensor-drop``, because group 1's four SRAMs stand in the sensor's bump
column. The group's own
load is spread over 18% less area, which puts its drop near 0.28% against
0.4%.

Pin channels
------------

Every pin of the table SRAMs is a 24 x 24 nm M4 shape on the macro's west
edge (east edge when mirrored). M1 to M4 are blocked over the macro and M5
runs north and south, so a pin wire leaves on M4 into the channel and turns
north or south there on M3 or M5 towards the logic band. M5 over the macro is
free, but a pin reaches it only by a via on its own shape, and all pins of an
edge share that one track column. The M5 tracks over the macros carry the
supply straps and group wiring, not the pin wires.

Each channel carries the 214 pins of one lane pair (139 of the main table, 75
of the offset table), and every one needs its own vertical track where the
channel opens into the band. The pin wires may take at most three quarters of
the channel's M3 and M5 tracks, because the straps and the via landings take
the rest. The floorplan script checks that rule.

.. list-table::
   :header-rows: 1

   * - Channel (um)
     - M3 + M5 tracks
     - Pin share
     - Global route of the group
   * - 3.840
     - 186
     - 115%
     - fails, 3.3% of the die above 100%
   * - 5.232
     - 254
     - 84%
     - passes, 1.1% of the die above 100% (tightest 123%)
   * - 6.240
     - 303
     - 71%
     - passes, none above 100% (tightest 99%)

The group uses 6.24 um channels, so it is 100.32 + 4 x 6.24 = 125.28 um wide,
a multiple of the 0.432 um grid of the top.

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
     - 0 to 44.064
     - 44.064
     - Port registers, sequencer, near half of the operand queue with 9
       queue SRAMs in three columns of three, return stages of groups 0 and 1
   * - ``u_group0``
     - 44.064 to 169.344
     - 125.280
     - Lanes 0 to 7 of each pass
   * - Channel A
     - 169.344 to 175.392
     - 6.048
     - Repeaters
   * - ``u_group1``
     - 175.392 to 300.672
     - 125.280
     -
   * - Hub
     - 300.672 to 360.720
     - 60.048
     - Sensor at the die center, far half of the operand queue (transport
       register and 8 queue SRAMs in two columns), return stages of groups
       2 and 3, ring registers, sensor control
   * - ``u_group2``
     - 360.720 to 486.000
     - 125.280
     -
   * - Channel B
     - 486.000 to 491.184
     - 5.184
     - Repeaters
   * - ``u_group3``
     - 491.184 to 616.464
     - 125.280
     -
   * - East bar
     - 616.464 to 621.810
     - 5.346
     - Ring port buffers and flit registers

The west bar is set first. Its nine queue SRAMs stand in three columns of
three (x = 10.8 to 39.88 um, y = 46.5 to 131.2 um), with about 2,440 um2 of
port, sequencer, queue and return registers and their logic around them. The
first column faces the port registers, the second stands back to back with
it, and the third faces the second across a 4 um pin channel, with its back
4.2 um from group 0, so that the strip beside group 0's pins holds logic
and no SRAM pins. Each row holds the slices of the lanes whose pins
face it (lanes 0 to 5 on top, 6 to 9 and the fields in the middle, 10 to 15
below). The columns are only as high as the near lanes' band of the west
edge, so that the far lanes' nets at both ends of the edge pass north and
south of them on every horizontal layer. Columns of five and four macros
(141 um) had stood across those nets' path, which then had only M6 over the
SRAMs (``runs/15_west_bar.rst``). The port input
registers also need hold buffers, because the operand inputs have a minimum
delay of 0 and the reference register of the port budgets is clocked up to
60 ps before them at the fast corner with derates. Hold repair after the
tree takes the HB delay cells for them (``HOLD_DELAY_CELLS``), about 2,950
cells, where plain buffers took about 5,800. At 38.4 um the bar was 57% full
before port buffers and repair, and hold repair could not place its buffers
there, because the rows were packed. At 44.064 um the same content fills about 59%
of the bar after repair. Channel B is 5.184 um. Channel A is 6.048 um, the
most that the hub's room west of the sensor allows, because the repeaters of
the buses to and from the hub stand there and the wires down to group 1's
pins pass through it. Both are under the 12 um limit. Groups 0 and 1 stand from the west bar, groups 3 and 2
from the east bar, and the hub takes what is left. Group origins lie on a
0.432 um grid, a multiple of the site width and of the M3, M4 and M5 track
pitches, so the groups' pins stay on the top's tracks. Groups sit at
y = 2.976 um, centred in the die height.

The die center is at x = 310.905 um. The sensor keep-out (20 x 24 um) spans
x = 300.9 to 320.9 um, inside the hub with 0.2 um to spare on its west side.
The hub is wider east of the sensor, because the west bar is wider than the
east bar. That part holds the eight hub SRAMs in two columns, back to back,
with their pins facing the sensor side and group 2.

The top's cells are held in their strips by placement regions during global
placement (``flow/sfu/fences.tcl``). The script finds each unit's registers
and macros by their hierarchical names, and gives each unnamed gate the strip
of its neighbours where they all agree, or else the strip of most of the
cells on its nets. The groups vote too: groups 0 and 1 for the west bar,
groups 2 and 3 for the hub. Without that, the enable buffers of the far
return stages, whose only nets lead to group 3's pin and to 256 hub
registers, fell to the west bar, and the path from group 3 to the hub ran
through it (-426 ps after the tree). Every cell must have a strip, because the placer keeps a cell that belongs to
no region out of all regions, and the strips cover the top's whole free
area. For the same reason the ports are buffered only after global placement,
and the regions are removed before repair (``flow/sfu/post_global_place.tcl``),
since tree and repair buffers join no region. The hard groups then keep most
cells in their strip.

.. list-table::
   :header-rows: 1

   * - Instances
     - Strip
   * - ``u_port_in``, ``u_port_out``, ``u_sequencer``, ``u_queue`` (but
       ``u_far_transport`` and ``u_far``), ``u_droop_capture``, the return
       stages ``u_west_first`` and ``u_west_second`` of groups 0 and 1,
       ``u_reset`` (but its hub and group 2 and 3 copies), and in
       ``u_ring_registers`` the clk copy of the reset
       (``clk_reset_copy_n``), the command crossing, the stall-enable
       synchronizer and the clk side of the status crossing (``request``,
       ``held_status``, ``u_acknowledge_sync``)
     - West bar
   * - ``u_queue.u_far_transport``, ``u_queue.u_far``, the return stages
       ``u_hub`` of groups 2 and 3, ``u_reset.rst_hub_n`` and
       ``u_reset.rst_group_n[3:2]``, the rest of ``u_ring_registers``,
       ``u_sensor_control``
     - Hub
   * - ``u_ring_node``
     - East bar
   * - ``u_fanout`` and other unnamed gates
     - the strip of their neighbours

Before global placement, the register behind each west pin, and the
inverter between them where there is one, is placed in the row nearest its
pin, packed from x = 1.08 um, and fixed (``flow/sfu/port_registers.tcl``).
That is 3,198 cells for 2,132 pins, within 7 um of the edge. They are
released after global placement, so that legalization and repair may move
them. Left to the placer, the port registers followed their logic rather
than their pins: result registers stood up to 150 um from their pins, and
the wire and its repeaters fell inside the 300 ps output budget
(``res_data[654]``, -73.6 ps at the slow corner after extraction). At the
pin, the same distance lies between the return stage and the port register,
which has the full cycle.

Lane group
----------

A group is 125.28 x 171.72 um (636 rows), 58.8% full with its macros at
synthesis. Its sixteen table SRAMs stand in two rows, along the north and
south edges. Each lane has one main table and one offset table, placed as a
pair with their pin edges facing each other across a pin channel that opens
into the lane logic between the rows.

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
order to keep each lane's tables close to its pins. The rows end flush with
both core edges. The row halo of 5.4 um is larger than half a channel, so no
rows are left in the channels. That keeps out short rows without taps, and
leaves the channels to the SRAM wiring.

The logic band between the rows is 83.6 um high after the 2 um row halo, or
10,470 um2. The synthesized cells fill 40% of it.

The SRAMs hang on the register tree. Their clock pins are detached before the
tree is built (``flow/scripts/pre_cts.tcl``), so that no macro tree of their
own clocks them apart from the registers. After the tree each pin gets a
buffer of its own (``BUFx8_ASAP7_75t_R``, ``SRAM_CLOCK_BUFFER``), beside the
nearest ungated leaf buffer and driven from that leaf buffer's input net
(``flow/scripts/post_cts.tcl``). The SRAM is then one buffer deep like the
registers beside it. Hanging the pins on the leaf nets themselves loaded those
leaves with the macro pin and 30 to 60 um of wire, and the registers on them
were clocked up to 510 ps after the clock pin (WNS -96 ps after routing, 6,378
hold buffers, and a clock pin slew of 212 ps at the typical corner). The clock
pin of an SRAM takes 25 fF, and a copy of the leaf buffer (``BUFx2`` or
``BUFx4``) drove it with a slew of 200 ps at the slow corner and clocked the
SRAMs up to 110 ps after the registers. The view then gave the group an
insertion delay of 343 ps at the slow corner, against a mean of 260 ps at its
registers, and the top balanced its own registers to the larger figure.

.. list-table:: Clock of the routed group
   :header-rows: 1

   * - Figure
     - Typical
     - Slow
     - Fast
   * - Register clock pin slew, worst (ps)
     - 32.8
     - 46.6
     - 27.2
   * - Register latency, mean (ps)
     - 182.5
     - 259.7
     - 139.1
   * - Register latency, range (ps)
     - 173.7 to 192.0
     - 246.9 to 271.8
     - 131.7 to 147.6
   * - Port registers, furthest from the mean (ps)
     - 9.6
     - 12.1
     - 8.5
   * - SRAM clock pin slew, worst (ps)
     - 68.4
     - 81.8
     - 62.0
   * - SRAM clock pin latency, latest (ps)
     - 224.9
     - 316.7
     - 175.9

These come from ``make clock-report LEVEL=lane_group``, which times the final
DEF with its extracted parasitics in the open timer, one corner a session,
and fails if a register clock pin is slower than 60 ps at the typical corner
or a port register lies more than 30 ps from the mean arrival. No register
clock pin is driven by a clock gate directly: each of the 89 gated nets has
its own buffers. The view's insertion delay is now 227 to 292 ps at the slow
corner. The queue SRAMs of the top are treated the same way.

The top's tree builder balances each group's clock pin by the insertion delay
of the view, so the top's registers wait for the groups' registers. In the
routed top the group clock pins are reached at 217 to 237 ps at the slow
corner and the top's registers at 538 ps on average, 313 ps later, which is
the view's largest insertion with the 5% derate. The groups' own registers
are clocked about 45 ps earlier than the top's, because the view's largest
path, not its mean, is balanced. Paths into the groups lose that margin
(``in_mask`` of group 1 at -30 ps) and paths out of them gain it.

Pins
----

The group's data pins stand on the west edge on M4, ordered by lane from north
to south. For each lane, ``in_mask`` comes first, then each operand bit beside
its result bit (``in_data[32k+i]``, ``out_data[32k+i]``). The control pins
and ``clk`` are between lanes 3 and 4, with ``clk`` at mid-height. The 527
pins use every second M4 track (0.096 um) and span 50.5 um around mid-height,
inside the logic band. The 17 scan pins use the same M4 tracks just south of
the data pins. The top could not reach scan pins on M3 at the group's south
edge, because the abstract closes M3 over the whole group and the router
found no access point there.

The top's west edge carries 2,133 pins, ordered by vector lane from north to
south in the same way, with the operation and result fields between lanes 15
and 16. They alternate between M4 and M6 at an even pitch over the edge. The
ring pins are on M5 at the north edge, ending 8 um from the east end, with
``ring_clk`` and ``ring_rst_n`` among them. ``clk`` is at the north edge
center, above the hub, so that the tree reaches both ends alike. ``rst_n`` is
at the north edge above the middle of the west bar, where the registers that
sample it stand. The scan pins of chains 0 to 31 are on M5 at the south edge,
in the strip just west of their group, and chain 40 is under the east bar.
The top's ``clk`` chains 32 to 39 are cut into equal slices by x when they
are stitched, so their pins are placed after the regions
(``flow/sfu/scan_pins.tcl``), under the ends of the slice that each chain
will take. The west bar holds about 70% of those flops and the hub the rest,
so chains 37 to 39 end in the hub. With all eight under the west bar, the
chains of the hub ended 270 um from their ``scan_out`` pin (-59 ps).

Routing over the groups
-----------------------

M1 to M5 are closed over a group, so the top crosses it east to west on M6
alone. The group is 171.72 um high, which gives 2,683 M6 tracks at 0.064 um.
The top's M6 straps over a group are 0.16 um wide on an 8.64 um pitch and
take 160 of them. The first top grid used 0.288 um straps on a 4.32 um
pitch, which took 480 tracks. The global router counts the nets that cross each group's middle
on M6 (``make m6-use``, ``build/sfu/reports/m6_use.txt``):

.. list-table::
   :header-rows: 1

   * - Group
     - Nets on M6
     - Free tracks
     - Use
   * - ``u_group0``
     - 1,545
     - 2,523
     - 61%
   * - ``u_group1``
     - 1,088
     - 2,523
     - 43%
   * - ``u_group2``
     - 612
     - 2,523
     - 24%
   * - ``u_group3``
     - 82
     - 2,523
     - 3%

Group 0 carries the operands and results of groups 1 to 3, the far half of
the port data on its way to the hub and the far results on their way to the
west bar. The global router gives M6 and M7 an adjustment of 0.05 and M2 to
M5 one of 0.15 (``flow/sfu/fastroute.tcl``).

The wires that cross group 0 and end at the repeaters of channel A come down
from M6 at the channel's west edge. The core grid's M5 straps stand there as
a VDD and VSS pair at x = 169.56 to 169.87 um, 0.22 to 0.53 um east of the
group, so those wires have one M5 track column east of the pair to drop
onto. The released top routes clean with it, but the tops built on rebuilt
groups left router violations there: all 30 of the trial of
``runs/20_partition_budgets.rst`` after detailed routing, and part of those
of the ECO passes in ``runs/22_partition_budgets.rst``, beside others at the
west bar's north end. With the pair removed, detailed routing of such a top
was clean in 114 s, against 374 s with it. The released layout keeps the
pair.

Global routing of the top first overflowed at the west bar's east edge, where
2,837 nets crossed 2,768 tracks, with 2,049 nets on M6 over group 0 and a
total overflow of 12,561 tracks. The wires themselves were not the cause.
The return stages of groups 2 and 3 in channel A and the far issue logic
took their enables through the west bar, repair split every bus net over
group 0 into buffered pieces, and the port registers' hold repair put about
5,800 buffers into the strip between the west edge and the SRAM columns,
which was then 81% full. The table gives the steps that took the route to
its present state.

.. list-table::
   :header-rows: 1

   * - Step
     - Effect at global routing
   * - New hierarchy: the far transport register, far bank and far return
       stages in the hub, channel A with repeaters only; the groups vote for
       the strip of their gates
     - overflow 769 tracks, 2 edges short; worst area channel A at group
       1's pins (147%)
   * - Channel A 6.048 um, HB delay cells for hold repair (2,900 hold
       buffers in place of 5,800)
     - overflow 177 tracks, 1 edge short
   * - M2 to M5 adjustment 0.10 in place of 0.15
     - fails, 71 edges short across the west edge strip
   * - West SRAM columns 1.296 um east of the bar's middle
     - 0 to 2 edges short; worst area 145% at group 0's south-west corner
   * - Port registers fixed beside their pins during global placement
     - fails, 52 edges short; worst area 164% on M6 between the west
       columns and group 0
   * - West SRAM columns 1.296 um west of the bar's middle
     - 0 edges short, 1,180 tracks over the adjusted capacity; worst area
       154% at group 0's west edge

While the placer chose the port registers' places, the strip between the
west edge and the SRAM columns was the limit, because it carried the wires
from the pins to registers anywhere in the bar (1,800 nets over 1,807 tracks
at its middle with the columns centred). With the registers at their pins
those wires are short, and the logic between them and group 0 gathers east of
the columns instead. The columns therefore stand 1.3 um west of the bar's
middle (x = 12.528 um), which leaves 14.8 um between them and group 0, where
12.2 um overflowed. The port registers and their inverters fill x = 1.08 to
6.8 um, and the rest of the strip holds the port buffers and the inputs'
hold buffers.

The slivers above and below the groups (2.98 um) carry no rows. With rows
there, repair and hold buffers filled them (5,561 cells), and global routing
overflowed in them under group 0.

Sensor keep-out
---------------

A placement blockage covers the sensor and its 4 um halo (20 x 24 um), so
no cell, filler or tap stands there. After the power grid is built, routing
obstructions cover the same area on M1 to M6 for every net. They leave a
corridor over the sensor's pin row for its own 18 signal nets, because an
obstruction binds the sensor's nets too. The corridor spans the signal pins
and 1 um on each side (12.0 um).

.. list-table::
   :header-rows: 1

   * - Layer
     - Open inside the keep-out
   * - M1 to M3, M6
     - nothing
   * - M5
     - the corridor, from 0.2 um below the pins to the halo's north edge
   * - M4
     - the corridor along the pin row only, from 0.2 um below the pins to
       0.2 um above them

The sensor's wires come down on M5 through the corridor onto their pins.
M4 is closed above the pin row because the router used it for other nets.
In the routed top of ``runs/09_full_pass.rst`` the corridor was open on M4
up to the halo's edge, and the hand-off sensor check found 12 other nets on
M4 and M5 between y = 99.76 and 100.76 um, inside the halo, whose edge is at
100.83 um (``runs/10_handoff.rst``). The obstructions stop 0.2 um short of
the pins, because one that abutted them broke M4 spacing and shorted the via
enclosures on M5 at every pin. The script is ``flow/sfu/keepout.tcl``. A
top routed with the closed corridor has not yet been checked.

Supply straps on M5 to M9 are built before the obstructions, so they still
cross the sensor and reach its M5 supply pins.

The sensor's signal pins are M4 shapes of the layer's width (0.024 um) and
0.24 um long, on the M4 track 0.04 um below the north edge, with their
middles on M5 tracks 0.576 um apart, like the pins of the kit's SRAMs. The
macro is placed with its origin on the 0.048 um grid, where these offsets
meet the top's tracks. With pins 0.072 um deep at the edge, a wire that ended
on a pin formed a shape that was not a rectangle, which M4 forbids, and the
router left one violation there.

Power grid
----------

The specification allows a static drop of 2% of the 0.7 V supply on each
rail, counted from the bumps. The drops of the two levels add, so the limit
is shared as 0.4% inside a group (2.8 mV) and 1.6% at the top (11.2 mV).
The sensor's supply pins must see at most 1% (7 mV).

Load
~~~~

The grid is sized for the load that the sign-off analysis puts on it. Every
cell draws its power on the testbench workload at the typical corner. Every
SRAM draws its own Liberty power at the workload plus the specification's
fixed figure, and every group instance draws the power of the group's own
sign-off run.

.. list-table::
   :header-rows: 1

   * - Load
     - Count
     - Power each
     - Current each
   * - Queue SRAM (``fakeregfile_64x64``)
     - 17
     - 7.7 mW from its Liberty at the workload plus the specification's
       2 mW, 9.7 mW in all
     - 13.9 mA
   * - ``lane_group`` instance
     - 4
     - 131.6 mW, of which 103.9 mW are its SRAMs
     - 188 mA
   * - Sensor
     - 1
     - 0.3 mW from its Liberty plus 0.3 mW added by the configuration,
       0.6 mW in all
     - 0.9 mA
   * - Top, groups included
     - 1
     - 769 mW
     - 1.10 A

The Liberty of the queue SRAM gives 1.345 pJ for every edge at each of its
two clock pins, which is about 3.8 mW a pin at 1.41 GHz. The group's and the
top's power come from the sign-off runs of ``runs/09_full_pass.rst``. The
top draws 769 mW on 0.110 mm\ :sup:`2`, about 7 W/mm\ :sup:`2` or
10 A/mm\ :sup:`2` on each rail. These figures rest on the SRAMs' typical
views and are estimates.

The first top grid was sized from the placement estimate of
``runs/06_top_placement.rst``, which gave a group 60.3 mW and each SRAM the
specification's figure alone. Under the sign-off load it failed at 11.6% on
VDD and 8.3% on VSS (``runs/09_full_pass.rst``). The resistor network of
that layout, solved again with the check's own loads, showed two causes
(``runs/10_top_power_grid.rst``):

* The check draws a hard block's current at the middle of each of its pin
  shapes. The group's supply pins were M5 straps of the group's full height,
  so a group's 188 mA entered on the one row across its middle and ran
  lengthwise along 0.12 um straps. That was 24 mV of the 56.7 mV at group 0.
* The west bar had no VDD bump. Its nine queue SRAMs and the port registers
  drew their current over 30 um of M8 from the first bump column, which was
  40 mV of the 81.3 mV at the worst SRAM.

Layers
~~~~~~

The grid is built in four parts by ``flow/sfu/pdn.tcl``: the core grid over
the whole die, and one grid each over the groups, the queue SRAMs and the
sensor, which take the place of the core grid's straps over their macros.

.. list-table::
   :header-rows: 1

   * - Layer
     - Where
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - both levels
     - 0.018
     - 0.54
     - Rails along the rows
   * - M5
     - both levels
     - 0.12
     - 2.16
     - Straps over the cells. The group's straps are its supply pins, and
       the top's have the same pitch and offset.
   * - M5
     - over each queue SRAM
     - 0.216
     - 4.18
     - Three pairs, one astride the macro's middle, joined to its M4 supply
       stripes
   * - M6
     - outside the groups, and over the queue SRAMs
     - 0.16
     - 4.32
     - Straps to M7
   * - M6
     - over the groups
     - 0.16
     - 8.64
     - Straps joining the groups' M5 supply pins
   * - M7
     - outside the groups and the queue SRAMs
     - 0.544
     - 5.4
     - Straps to M8, both rails in every channel
   * - M7
     - over the groups
     - 0.544
     - 10.8
     - Straps to M8
   * - M7
     - over the queue SRAMs
     - 0.544
     - 2.176
     - Pairs side by side, up to M8
   * - M8, M9
     - everywhere
     - 2.0
     - 6.0
     - Main grid under the bumps, M9 north to south

A pitch is that of one VDD and VSS pair. The sizes follow from the layers'
other uses and from the two causes above.

* M8 and M9 carry power only. Their straps take the layers' largest width
  (2.0 um) at the wide-wire spacing (1.0 um), so each rail holds a third of
  each layer, twice the metal of the first grid (1.6 um straps every
  9.6 um).
* M6 is the only east-west signal layer over the groups, where M1 to M5
  are closed, and over the queue SRAMs, and it carries the buses. Its straps
  are therefore narrow. Over a group they take 160 of the 2,683 M6 tracks.
  Outside the groups they stand at 4.32 um, half the pitch over the
  groups, because the repeater columns in the channels, bars and hub draw
  their current there.
* A queue SRAM draws 13.9 mA on 8.36 x 28 um, the densest load on the
  top's grid. The M5 pair astride each macro's middle lies where
  the check draws the macro's current from its M4 stripes, and the two other
  pairs stand clear of the pins at either edge. The M7 pairs at 2.176 um
  bring that current up to M8 over short M6 runs.
* The cut pitch of the vias from M6 to M7 (0.078 um) and from M8 to M9
  (0.114 um) is wider than the generator's default, which breaks via
  spacing.

The grid was chosen from trials taken through placement, global routing and
detailed routing with the project's IR estimate (see below). Wider M6
straps met the drop at placement but failed routing, and lighter ones
routed but missed the drop in the channels. The trials and their figures
are in ``runs/10_top_power_grid.rst``.

Bumps
~~~~~

The tile feeds both rails from a checkerboard of bumps with 16 um pads at a
pitch of 23.09 um, 8 rows of 27, which gives 108 bumps to each rail. The
pitch is the largest that fits eight rows of pads into the die height,
(177.66 - 16) / 7 = 23.09 um. The rows are placed so that two of them lie
half a pitch north and south of the die center, and the columns so that one
stands over the die center (x = 310.905 um). That column holds a VDD bump
over the sensor's south end (y = 77.29 um) and a VSS bump over its north end
(y = 100.38 um). At this pitch a column also falls over channel A
(x = 172.37 um) and the first column over the west bar's port registers
(x = 10.74 um).

The average bump carries 1.10 A / 108 = 10.2 mA. A checkerboard gives each
rail one bump per 2 x 23.09\ :sup:`2` = 1,066 um\ :sup:`2`, so about 20 of
each rail stand over a group, about 9.4 mA each for its 188 mA. The grid of
``runs/09_full_pass.rst`` had an array for each rail on a 50 um pitch, three
rows of twelve, with each pad fed at four points on each strap under it.

For sign-off, each pad feeds every M9 strap of its rail under it at points
one micron apart along the strap, which is two or three straps and 16 points
a strap. ``scripts/bump_sources.py`` writes these points from the M9
straps of the top's floorplan into ``signoff/sfu_bumps.toml`` (``make bump-sources``),
so the file must be written again whenever the straps or the die move.

Partition supply pins
~~~~~~~~~~~~~~~~~~~~~

The group's supply pins are its M5 straps, 0.12 um wide and the group's
full height. The partition's abstract gives each strap as segments of about
4.32 um, half the pitch of the top's M6 straps over the groups
(``flow/scripts/abstract.tcl``). The segments cover the same metal, and the
sign-off check then draws a group's current along the straps, where its
cells draw it, and no longer on one row. The partition's layout and its own
sign-off are unchanged. Its own analysis draws each cell's current where
the cell stands and gives 0.23% (1.61 mV) against 0.4%
(``runs/09_full_pass.rst``).

Static IR estimate
~~~~~~~~~~~~~~~~~~

``make ir`` loads the grid as sign-off does. Each cell takes its power from
the last sign-off run's ``power/instances.tsv``, or from the timer at the
default activity before any run, and a new cell takes the mean power of its
master. Each macro adds the specification's power, each group takes its own
sign-off run's power, and the bump points of ``signoff/sfu_bumps.toml`` are
the only feed. On the layout of ``runs/09_full_pass.rst`` it read 81.5 mV on
VDD and 57.8 mV on VSS, the check's own figures to 0.1 mV
(``runs/10_top_power_grid.rst``). On a new layout it predicts sign-off within
the change in power between runs. The estimate runs on the open solver,
because the place-and-route tool's solver spreads a block's current over
all of its pin metal and reads the rail stubs at the block's edges as
loaded.

Top-level timing
----------------

The top's port paths were limited by where the placer put the port
registers, not by the clock. Result registers stood up to 150 um from their
pins, and the wire to the pin, with its repeaters, used up the 300 ps output
budget. With the registers fixed at their pins during global placement (see
Regions), the long wire moved to the path from the return stage to the port
register, which has the full cycle. The select decode of the result registers
(``field_pass`` to the enables of ``res_data``) was the worst path after the
tree in the run before, at -178 ps, and is no longer among the worst.

The clock port stays at the north edge center. The top's registers are
balanced to the groups' clock pins plus the view's insertion, so the
insertion at the port registers (about 510 ps at the slow corner) is set by
the groups and by the trunk to the farthest group pin. A clock port above the
west bar lengthens the trunk to groups 2 and 3 by about 200 um. The derates
also cost less than the whole insertion, because the timer credits the clock
path shared with the reference register (see the constraints page).

The table compares the routed and extracted top before and after the port
registers were placed at their pins (slow corner for setup, fast corner for
hold).

.. list-table::
   :header-rows: 1

   * - Figure
     - Registers placed freely
     - Registers at their pins
   * - Setup WNS (ps)
     - -73.6 (``res_data[654]`` to its pin)
     - -16.2 (``issue_data[266]`` to ``u_group1/in_data[10]``)
   * - Setup TNS (ps)
     - -213.6
     - -16.2
   * - Worst output port (ps)
     - -73.6
     - +44.9 (``scan_out[4]``)
   * - Worst input port (ps)
     - not recorded
     - +16.2 (``op_valid``)
   * - Hold WNS (ps)
     - -4.5
     - -8.4 (scan shift, ``res_mask[19]`` to ``res_mask[20]``)
   * - Hold buffers after the tree
     - 2,967
     - 2,883
   * - Router violations
     - 0
     - 0
   * - Port registers from the mean arrival, slow corner (ps)
     - 22 to 24 (the run before)
     - up to 34.0

Nine scan shift paths between port registers that stand side by side miss
hold at the fast corner by 0.3 to 8.4 ps after extraction, where the repair's
estimate gave them the 10 ps margin. A hold margin of 20 ps took 5,343 hold
buffers in place of 2,883, and the router then left 59 violations, mostly
shorts on M6 over the west SRAM columns, so that layout was not extracted. The setup
path left is the top's half of the group input budget, from the west bar's
issue register across group 0 and channel A.

The port registers at the edge are also clocked late. ``make clock-report
LEVEL=sfu`` finds them within 28.8 ps of the mean at the typical corner and
25.6 ps at the fast corner, but up to 34.0 ps at the slow corner, where 322
of the 2,151 port registers exceed the 30 ps limit (the latest is
``u_port_in.port_data[655]``). The mean there is 511.4 ps, with registers
from 497.3 to 549.5 ps. The clock pin slew is at most 36.2 ps at the typical
corner. The tree builder's own estimate put every register
between 526.3 and 530.2 ps, so the spread comes after the tree, with the
legalized cells and the routed clock wires. The leaves of the port registers
must be brought nearer the mean before the top is signed off.

Post-route repair
-----------------

The top is repaired once more after detailed routing, against its own
extracted parasitics (``flow/scripts/eco.tcl``, settings in
``flow/sfu/eco.mk``). The repair after global routing is skipped at the top,
because it had not finished one pass in 15 minutes, so the routed top first
misses setup on the longest return paths from the hub to the west edge
(-36.0 ps in the flow's extraction, on ``u_port_out.res_data[715]``), 5% of
the period.

About 1,820 nets cross group 0, all on M6. The pin order puts the far lanes'
nets in the outer thirds of group 0 and the west bar's SRAM columns leave
them a path on every horizontal layer, so M6 over group 0 is used about
evenly, 138 to 237 wires in each 20 um band (``runs/15_west_bar.rst``). With
the near lanes in the north half of the edge and SRAM columns 141 um high,
the south half ran at 75 to 90% and the north half at 40%, and the routed top
missed by 92.8 ps before this repair (``runs/12_top_eco.rst``).

The ECO times the layout against OpenROAD's extraction of its DEF, written
after each change (``flow/scripts/extract.tcl``), with the platform's rules
and via resistances, as the sign-off timing does. It first routes again the
nets of any violation that detailed routing left, because extraction keeps
no parasitics of a layout with shorts. Up to
four rounds then repair setup (5 ps in hand), and hold (5 ps) only where it
misses, followed by setup again, and route again the nets that the repair
changed, every net over 305 ps of slew and the nets of any router violation.
The repair values 1% of the period at 20% of area, since cell area counts
for little at the top. Detour rounds follow when a net is still over the
slew limit or a failing path has a net routed 1.5 times its span or more:
those nets are routed again with the M6 and M7 margin lifted, which gives
them the direct path. A net still over the slew limit after them gets a
repeater halfway to its loads beyond 100 um of its driver. A router
violation that four passes do not clear stops the ECO. On the layout of
``runs/24_long_resets.rst`` the routed top meets setup at +5.6 ps and
misses the hold margin at three endpoints (+2.1 ps), and one round ends at
+4.4 ps of setup and +8.8 ps of hold, with 521 hold buffers; no detour or
repeater round is needed.
A last round routes again any net other than the sensor's that
detailed routing took onto M1 to M6 over the sensor or its halo, with the
free M5 tracks of the corridor over the pin row blocked for that round
(three nets, ``runs/17_top_signoff.rst``).
