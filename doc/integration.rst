Integration
===========

Julgoldite-SFU is delivered as one hardened block for the compute tile. It is
a rectangle 3.5 times as long as it is high, about 680 x 194 um until the
first synthesis fixes it (see :doc:`floorplan`). It is placed with the matrix
engine to its north, the scratchpad to its south and its west edge facing the
vector register file. The ports and registers are specified in
:doc:`interface`, and the targets in :doc:`specification`.

What you receive
----------------

``make handoff`` writes the views of the top (``build/handoff/sfu``) and of
the lane-group partition (``build/handoff/lane_group``) from the last routed
layout of each level, with a ``SHA256SUMS`` list in each folder. None of them
is committed. Each level's files are named after the level:

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is made
     - Corner
     - What it leaves out
   * - GDS
     - ``LEVEL.gds``
     - The flow's final GDS. The top's holds the partition's GDS and the
       kit's cells, and ``make handoff`` checks that its ``lane_group`` cell
       has exactly the partition's own shapes and instances.
     - -
     - The SRAMs and the sensor, which have no layout (outline only, from
       their LEF).
   * - LEF
     - ``LEVEL.lef``
     - Abstract of the final database by the router, with its occupied
       layers blocked.
     - -
     - Antenna figures.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing model of the routed level, each corner in a session of its
       own, from the functional constraints without ``set_driving_cell``.
       The partition's are the views that the top was built and signed off
       with. The top's are timed with the partition's views and the hand-off
       parasitics.
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
     - Scan shift mode. Exceptions with ``-through`` or ``-to``. Paths that
       rest on the SRAMs are estimates (see below).
   * - Netlist
     - ``LEVEL.v``, ``LEVEL.pg.v``
     - Written from the final DEF, without and with supply pins. The top
       instantiates ``lane_group`` as a module.
     - -
     - ``LEVEL.v`` leaves out the cells with supply pins only (fill, decap,
       taps), which ``LEVEL.pg.v`` keeps.
   * - SPEF
     - ``LEVEL.spef``
     - Extracted from the final DEF with the kit's rules and the via
       resistance of its wire settings, as sign-off extracts it.
     - All three: the kit has one rule set
     - The partition's nets, at the top. Read each level's SPEF into its own
       instances.
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc``, modes ``func`` and ``shift``
     - The level's constraints as read after the tree, with every port budget
       written as a figure (see :doc:`constraints`).
     - One file a corner, since the figures hold the clock arrivals
     - Nothing that sign-off reads. They hold for this layout only.
   * - Sensor views
     - ``sfu/sensor/``: LEF, Liberty at three corners, simulation model and
       ``generate.tcl``
     - Written by ``generate.tcl`` from the figures below, not
       characterized
     - SS, TT, FF
     - The droop alert has no timing arc.

The SRAMs have typical views only. Every timing and power figure that rests
on them, the SRAM paths of every Liberty view included, is an estimate and
carries a 10% derate. RTL and testbench are in the repository.

Hand-off timing
~~~~~~~~~~~~~~~

``make handoff-timing`` times each level from its hand-off views alone, in
every mode at the three corners, and compares every endpoint with the last
sign-off run of the same layout. On the layouts of the record "First full
pass at both levels" every endpoint agreed within 0.002 ps at the top
(36,793 endpoints in each mode and corner) and within 0.007 ps in the
partition (26,688). The top's worst setup slack, 17.6 ps at SS, and its worst
hold slack, 8.0 ps at FF, came out as sign-off gave them. These figures are
preliminary, because the top's power grid is being redesigned and both
levels will be routed again.

Partition budgets
~~~~~~~~~~~~~~~~~

The lane-group partition's ports are registered inside it. Its budgets, set
in ``constraints/lane_group_func.sdc`` and ``constraints/lane_group_shift.sdc``
and counted from the mean clock arrival at its registers, leave 400 ps of
each cycle to the top on either side:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay, max / min
     - Output delay, max / min
   * - ``in_*``, ``rst_n``, ``scan_en``, ``scan_in``
     - 400 / 20 ps
     -
   * - ``out_*``, ``scan_out``
     -
     - 400 / 0 ps

The partition's timing views are written for each corner in a session of its
own, from constraints without a driving cell, and the top's clock tree
balances the partitions' clock pins by the insertion that the views give.

``make budget-report`` holds these budgets against flat timing of both
levels, as :doc:`constraints` describes. On the current layouts every path
through a group pin meets the flat check. Every input stays within its
budget but ``in_data`` and ``rst_n`` of ``u_group1`` and ``scan_in`` of
every group. The top takes up to 538 ps of the output paths at SS
(``out_valid`` of ``u_group1``), and at FF it needs ``out_data`` of
``u_group2`` held 25 ps longer than the 0 ps minimum provides. The budgets
are therefore not yet derived from the top's paths. They must be set again
from the report of the rebuilt layout, whose last table gives the range that
the layout allows for each group of pins. These figures are preliminary.

Placement and routing
---------------------

Operations, results and ``credit_return`` are on the west edge, ordered by
lane. ``clk`` is on the north edge above the block's center and ``rst_n`` on
the north edge above the west bar, and the ring ports, ``ring_clk`` and ``ring_rst_n`` on the north edge near the
east end. The scan ports are on the south edge, each chain near its group.

The block routes its signals on M1 to M7 and its supply grid on M8 and M9 over
its whole outline. Leave no tile wiring over it.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget outside the block
   * - ``op_valid``, ``op_data``, ``op_func``, ``op_mask``, ``op_tag``
     - west
     - input 320 ps
   * - ``res_valid``, ``res_data``, ``res_mask``, ``res_tag``
     - west
     - output 300 ps
   * - ``credit_return``
     - west
     - output 350 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``
     - north, east end
     - input and output 1.6 ns
   * - ``rst_n``
     - north
     - input 320 ps
   * - ``ring_rst_n``
     - north, east end
     - input 1.6 ns
   * - ``scan_in``, ``scan_out``
     - south
     - input and output 5.0 ns, shift mode

A budget is counted from the mean clock arrival at the block's port
registers, not from its clock pin. The Liberty view carries the insertion
delay from ``clk`` to those registers, so balance your own registers on these
paths against the arrival that the view gives. For hold, an input may change
and an output may be taken right at that arrival (a minimum delay of 0). The
block was timed with every input driven by ``BUFx2_ASAP7_75t_R`` and every
output loaded with 4 fF.

Clocks and resets
-----------------

You provide two clocks with no phase relation between them:

* ``clk``, 709 ps (1.41 GHz) in functional mode, 10 ns in scan shift.
* ``ring_clk``, 4.0 ns (250 MHz) in functional mode, 10 ns in scan shift.

The block is closed at SS, 0.63 V and 100 C for setup, and at the slow and the
fast corner for hold, with a clock uncertainty of 21 ps for setup and 8 ps for
hold. The jitter of your clocks must fit within that uncertainty.

Both resets are active low and synchronous, and the block does not
synchronize them. ``rst_n`` must be asserted and released on ``clk`` and held
for at least 32 ``clk`` cycles. ``ring_rst_n`` must be asserted and released
on ``ring_clk`` and held for at least 8 ``ring_clk`` cycles. Either can be
asserted alone, and the effect of each is given in :doc:`interface`. The
register file must reset its credit count to 64 with the same ``rst_n``.

The tables survive both resets but have no defined content at power-up. Load
them over the ring after the first reset and before the first operation.

Scan
----

The block has 41 scan chains, ``scan_in[40:0]`` to ``scan_out[40:0]``, with
``scan_en`` common to all. Chains 0 to 31 run inside the lane groups, 32 to 39
hold the top's ``clk`` registers and chain 40 its ``ring_clk`` registers. No
chain crosses a clock domain. ``scan_en`` is low in functional mode, and in
shift mode both clocks run at 100 MHz. ``scan_en`` also opens every clock
gate. The chains are stitched after placement, so their lengths and order
come with the netlist. The droop capture is set asynchronously and is not on
a chain.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. It is fed from the tile's bumps
on a 50 um pitch for each rail, each with a 16 um pad, over the block's M9
straps under the pad. One ``VDD`` and one ``VSS`` bump must stand directly over
the sensor at the block's center.

The block's static drop is at most 2% on each rail, counted from its bumps
(0.4% inside a group and 1.6% at the top). The drop ahead of the bumps is the
tile's. The analysis loads the SRAMs with 194 mW together, from the figure
given for each macro. The logic's power comes from the workload run and is
given in the README.

Sensor
------

The sensor draws 0.3 mW from the block's own ``VDD`` and ``VSS``, through pins
on M5. Its supply pins must see at most 1% of drop, which is why the bump pair
stands over it. Around it the block keeps a 20 x 24 um keep-out (the sensor
and a 4 um halo) free of cells and of all signal wiring but the sensor's own on
M1 to M6. Only supply straps cross it. Its temperature and droop count are
read over the ring, and its droop alert stalls issue inside the block. No
sensor pin is a port of the block.

The sensor's views are written by ``views/sensor/generate.tcl`` from these
figures. Outline, pins, checks, output delays and power are the
specification's, while the pin load, slew and load limit are the project's
own choice. None of them is characterized:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Outline
     - 12 x 16 um
   * - Signal pins
     - 18 on M4 along the north edge, 0.576 um apart: ``clk``, ``enable``,
       ``trim[3:0]``, ``temperature_valid``, ``temperature[9:0]``,
       ``droop_alert``
   * - Supply pins
     - ``VDD`` and ``VSS`` on M5, 1 um wide
   * - ``enable``, ``trim``
     - 80 ps setup and 25 ps hold to the rising edge of ``clk``, 0.6 fF
   * - ``temperature``, ``temperature_valid``
     - 60 to 180 ps after the rising edge of ``clk``: 180 ps in the slow view,
       120 ps in the typical and 60 ps in the fast, with a 20 ps slew and at
       most 30 fF of load
   * - ``droop_alert``
     - Asynchronous, no arc
   * - Power
     - 0.3 mW

``clk`` is ``ring_clk`` at the block. ``make check-sensor`` checks the final
top: no cell in the 4 um halo, no signal but the sensor's 18 nets on M1 to
M6 over the sensor and its halo, the views against the figures above, and the
slack at each sensor pin from the last sign-off run of that layout. On the
layouts of the record "First full pass at both levels" the halo holds no
cell, and the worst slacks over both modes at the slow and fast corner are
21.6 ps of hold at ``trim[3]`` and 59.1 ps of hold at ``temperature[1]``
(fast corner), with more than 1.6 ns of setup at every pin. The keep-out
check fails there: 12 other nets run on M4 and M5 through the top 1.1 um of
the halo, where the blockage leaves a corridor open over the sensor's pin
row. That corridor must be closed to other nets before the block is signed
off. These figures are preliminary, like the layouts.

Not signed off
--------------

The lane-group partition is signed off by a whole sign-off run in both
modes. The top passes every check of the sign-off command but its static IR
drop (11.6% against 1.6%), and its timing across both levels, flat, meets
setup and hold. The block is therefore not signed off: its power grid must
carry about 769 mW, and the sensor's supply pins see 1.45% of drop against
1%. Other signal wires cross the sensor's halo, and the partition's budgets
do not yet hold the top's paths, as given above. The open rows of :doc:`design_review` name what is left.
The README gives the sign-off status.
