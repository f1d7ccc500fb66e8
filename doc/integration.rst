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

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The block with both levels merged
   * - LEF
     - Abstract of the outline, pins and obstructions
   * - Liberty
     - Timing at the block's pins, at the slow and the fast corner
   * - Netlist
     - Verilog of both levels, with the scan chains stitched
   * - SPEF
     - Extracted parasitics of each level, for flat timing
   * - SDC
     - Constraints of the functional and the scan shift mode
   * - Sensor views
     - LEF, Liberty (slow, typical, fast) and simulation model of
       ``thermal_droop_sensor``
   * - Budgets and reports
     - Port budgets of the lane-group partition, and flat timing reports of
       both levels with extracted parasitics
   * - RTL
     - SystemVerilog of both levels with the testbench and the SRAM models,
       for simulation at the tile

The views are built by make from a clean checkout, as the README describes.

The sensor's views are written from the analog team's figures, not
characterized. The SRAMs have typical views only, so every timing and power
figure that rests on them is an estimate and carries a 10% derate.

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

Not signed off
--------------

The lane-group partition is signed off by a whole sign-off run in both
modes. The top passes every check of the sign-off command but its static IR
drop (11.6% against 1.6%), and its timing across both levels, flat, meets
setup and hold. The block is therefore not signed off: its power grid must
carry about 769 mW, and the sensor's supply pins see 1.45% of drop against
1%. The open rows of :doc:`design_review` name what is left.
The README gives the sign-off status.
