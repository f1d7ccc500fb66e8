Integration
===========

Julgoldite-SFU is delivered as one hardened block for the compute tile,
621.81 x 177.66 um (0.110 mm\ :sup:`2`), a rectangle 3.5 times as long as
it is high. You place it with the matrix engine to its north, the
scratchpad to its south and its west edge facing the vector register file.
The ports and registers are specified in :doc:`interface`, the targets in
:doc:`specification`, and the layout inside the block in :doc:`floorplan`.

Pins
----

Every signal pin is on the block's edge. Operands, results and credits face
the register file on the west edge, ordered by vector lane from north to
south so that each operand bit sits beside its result bit.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge and layer
     - Place
   * - ``op_*``, ``res_*``, ``credit_return``
     - 2,133
     - west, M4 and M6 in turn
     - 0.081 um apart, centred on the edge. For each lane ``op_mask`` and
       ``res_mask`` come first, then ``op_data`` and ``res_data`` bit by
       bit. The valid, function, tag and credit pins stand between lanes
       15 and 16.
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - 36
     - north, M5
     - 0.48 um apart, ending about 8 um from the east end
   * - ``clk``
     - 1
     - north, M5
     - at the center of the edge (x = 310.905 um), above the hub
   * - ``rst_n``
     - 1
     - north, M5
     - above the middle of the west bar (x = 22.032 um)
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - 64
     - south, M5
     - each group's eight chains just west of the group
   * - ``scan_in[39:32]``, ``scan_out[39:32]``
     - 16
     - south, M5
     - under the west bar and the hub, at the ends of each chain
   * - ``scan_in[40]``, ``scan_out[40]``
     - 2
     - south, M5
     - under the east bar, 4 um from the east end
   * - ``scan_en``
     - 1
     - south, M5
     - at the center of the edge

The pins are placed by ``flow/sfu/pins.tcl`` and ``flow/sfu/scan_pins.tcl``.
The hand-off LEF gives their exact shapes.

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

``clk`` enters at the north edge center. The top's tree reaches the groups'
clock pins and the top's own registers, which it balances to the groups'
insertion delay. The mean arrival at the
port registers is 372.1 ps after the pin at the typical corner (the sign-off
clocks check in the record "Table write under long resets, and the top laid out again"), and the
block's Liberty view carries this insertion delay. ``ring_clk`` enters with the ring pins at
the east end and clocks the ring node, the ring registers, the sensor
control and the sensor.

Both resets are active low and synchronous, and the block does not
synchronize them. ``rst_n`` must be asserted and released on ``clk`` and held
for at least 32 ``clk`` cycles. ``ring_rst_n`` must be asserted and released
on ``ring_clk`` and held for at least 8 ``ring_clk`` cycles. Either can be
asserted alone, and the effect of each is given in :doc:`interface`. At
power-up, both resets at these minimum lengths suffice, in any order. The
register file must reset its credit count to 64 with the same ``rst_n``.

The tables survive both resets but have no defined content at power-up. Load
them over the ring after the first reset and before the first operation.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no power domains. Its
power was measured by the sign-off command on the testbench workload at the
typical corner only:

.. list-table::
   :header-rows: 1

   * - Corner
     - Block, groups included
     - Each lane group
     - Run
   * - TT, 0.70 V, 25 C
     - 764.4 mW (1.09 A)
     - 131.6 mW, of which 103.9 mW are its SRAMs
     - ``runs/24_long_resets.rst``
   * - SS, 0.63 V, 100 C
     - not measured
     - not measured
     -
   * - FF, 0.77 V, 0 C
     - not measured
     - not measured
     -

These figures are estimates, because the SRAMs have typical views only and
draw most of a group's power. For the static IR analysis each SRAM also
carries the specification's fixed figure (3 mW for a main table, 2 mW for an
offset table or a queue SRAM), and the sensor 0.6 mW.

The block's static drop is at most 2% on each rail, counted from its bumps
(0.4% inside a group and 1.6% at the top). The drop ahead of the bumps is
the tile's.

Bumps
-----

The block is fed from a checkerboard of ``VDD`` and ``VSS`` bumps over its
whole outline, and its drop was analysed only for this array:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Array
     - 8 rows of 27, ``VDD`` and ``VSS`` in turn along each row and column
   * - Pitch, both ways
     - 23.09 um
   * - Pad
     - 16 um
   * - Bumps on each rail
     - 108
   * - First bump (south-west), centre
     - ``VDD`` at x = 10.735 um, y = 8.015 um
   * - Bumps over the sensor, centres
     - ``VDD`` at (310.905, 77.285) um and ``VSS`` at (310.905, 100.375) um

The column at x = 310.905 um stands over the die center, and its ``VDD``
and ``VSS`` bumps lie over the sensor's south and north ends, to keep its
supply pins within 1%. Each pad joins the ``M9`` straps of its rail under it,
which run north to south, 2.0 um wide, one pair every 6.0 um.
``signoff/sfu_bumps.toml`` gives the feed points that sign-off uses, every
micron along each strap under a pad. It is generated by
``scripts/bump_sources.py`` from the block's floorplan (``make
bump-sources``). If the tile's bumps stand elsewhere, the block's drop must
be analysed again with their places.

Keep-outs
---------

The block routes its signals on M1 to M7 and its supply grid on M8 and M9
over its whole outline. Leave no tile wiring over it.

Inside the block, the sensor at the die center has a keep-out of
20 x 24 um (x = 300.9 to 320.9 um, y = 76.8 to 100.8 um), the sensor
and a 4 um halo. It holds no cell, filler or tap, and on M1 to M6 no signal
wire but the sensor's own 18 nets, which reach their pins through a corridor
over the pin row on the north side. Supply straps cross it. Nothing at the
tile level may enter it.

Sensor
------

The sensor draws 0.3 mW from the block's own ``VDD`` and ``VSS``, through pins
on M5. Its supply pins must see at most 1% of drop, which is why a bump pair
stands over it. Its temperature and droop count are read over the ring, and
its droop alert stalls issue inside the block. No sensor pin is a port of
the block, and its keep-out is given under Keep-outs.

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
layout of the record "Table write under long resets, and the top laid out again" the halo holds no cell and no other net runs on M1
to M6 over the sensor and its halo. The corridor over the pin row is closed on M4 (``flow/sfu/keepout.tcl``),
and the post-route ECO routes again any other net that detailed routing
takes into it. The worst slacks over both modes at the slow and fast corner
are 29.4 ps of hold at ``enable`` and 62.5 ps of hold at ``temperature[5]``
(fast corner), with more than 1.8 ns of setup at every pin.

Scan
----

The block has 41 scan chains, ``scan_in[40:0]`` to ``scan_out[40:0]``, with
``scan_en`` common to all. Chains 0 to 31 run inside the lane groups, 32 to 39
hold the top's ``clk`` registers and chain 40 its ``ring_clk`` registers. No
chain crosses a clock domain. ``scan_en`` is low in functional mode, and in
shift mode both clocks run at 100 MHz. ``scan_en`` also opens every clock
gate. The chains are stitched after placement, so their lengths and order
come with the netlist. The droop capture is set asynchronously and is not on
a chain. ``make scan-shift`` shifted through all 41 chains of the routed top
with none failing (``runs/24_long_resets.rst``).

``scan_en`` may change only while both clocks are stopped. It must then
settle for at least 1.7 ns before the next rising edge of ``clk`` and 0.9 ns
before the next rising edge of ``ring_clk`` at the block's pins, the time
that it needs on the final layout to reach every scan multiplexer and
clock-gate test pin at the slow corner (1,605 ps and 828 ps, with the
pin driven by a ``BUFx2``). No mode times this transition, because case
analysis holds ``scan_en`` at 0 in functional mode and at 1 in shift mode.
``make scan-en-settle`` measures it on the final layouts
(``runs/24_long_resets.rst``).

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
       layers blocked. The partition's gives each supply strap as segments
       of about 4.32 um, so that an IR analysis at the top draws the
       group's current along its straps (see :doc:`floorplan`).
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
sign-off run of the same layout. On the layouts of the record
"Table write under long resets, and the top laid out again" every endpoint agreed within 0.002 ps at
the top (36,825 endpoints in each mode and corner) and within 0.009 ps in the
partition (26,688). The top's worst setup slack, 0.5 ps at SS, and its worst
hold slack, 9.6 ps at FF (25.2 ps at SS), came out as sign-off gave them.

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
   * - ``in_*``, ``rst_n``, ``scan_in``
     - 400 / 20 ps
     -
   * - ``out_*``, ``scan_out``
     -
     - 400 / 0 ps
   * - ``scan_en``
     - none, held at 0 in functional mode and at 1 in shift mode by case
       analysis
     -

The partition's timing views are written for each corner in a session of its
own, from constraints without a driving cell, and the top's clock tree
balances the partitions' clock pins by the insertion that the views give.

``make budget-report`` holds these budgets against flat timing of both
levels, as :doc:`constraints` describes. On the layouts of the record
"Table write under long resets, and the top laid out again" every path through a group pin meets
flat setup and hold. The top takes more than its 400 ps on seven groups of
pins, most of all on ``out_valid`` (549.7 ps at SS), ``scan_out`` (522.3
ps), ``scan_in`` (507.9 ps), ``out_data`` (487.8 ps), the ``in_data`` pins
of ``u_group1`` (456.3 ps) and ``in_func`` of ``u_group3`` (406.2 ps), and
it needs ``out_data`` of ``u_group0`` held 60.8 ps at SS and 30.2 ps at FF
longer than the 0 ps minimum provides. The budgets are
therefore not derived from the top's paths. Budgets derived from an earlier
top's report closed the group, but the top built on the rebuilt group did
not route clean at channel A's south end (``runs/20_partition_budgets.rst``,
and :doc:`constraints`, "Budgets derived from the routed top"), so the
400 ps budgets stand, and each miss stays in ``signoff/pending``.

Not signed off
--------------

The lane-group partition is signed off by a whole sign-off run in both
modes. On the layout of the record "Table write under long resets, and the top laid out again" the
top passes every check of the sign-off command but the die area goal, so its
verdict is open. Its static IR drop is 1.10% on VDD and 1.30% on VSS against
1.6%, and the sensor's supply pins see 0.20% and 0.27% against 1%. Flat
timing across both levels meets setup (+7.3 ps at SS) and hold (+9.6 ps at
FF) in both modes. The flat utilization (54.9% at placement against 62%),
the die area and the partition's budgets stand in ``signoff/pending``. The open rows of
:doc:`design_review` name what is left, and the README gives the sign-off
status.
