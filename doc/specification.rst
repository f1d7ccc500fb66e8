Julgoldite-SFU specification
============================

Julgoldite-SFU is the FP32 vector special-function unit of a compute tile. It
computes exp2, log2, reciprocal and reciprocal square root on vectors of 32
operands and takes one operation per ``clk`` cycle at 1.41 GHz. It is built in
ASAP7. The vector register file sends operations under credit flow control.
The unit holds them in a 64-entry operand queue and issues them to four copies
of one hardened lane-group partition, and the results return in issue order
after a fixed latency. Each lane reads a main-value table and an offset table,
evaluates a linear segment with a small offset, and rounds the result to FP32.
The relative error is at most 2\ :sup:`-14` (absolute for log2), and denormal
inputs and outputs are flushed to zero. The table formats, the algorithm and
the error analysis are in :doc:`arithmetic`.

Tables are loaded at boot over a 16-bit register ring on its own 250 MHz clock.
The ring also carries configuration and the readout of the tile's thermal and
droop sensor, which is placed at the die center. A droop alert from the sensor
stops issue from the queue within five ``clk`` cycles. Everything that you can
see at the ports and in the ring registers is specified in :doc:`interface`.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contains
   * - Top
     - ``sfu``
     - 1
     - Ports, operand queue, sequencer, transport stages, ring node and
       registers, sensor control, droop capture, the sensor
   * - Partition
     - ``lane_group``
     - 4 (``u_group0`` to ``u_group3``, west to east)
     - ``LANES`` lanes, boundary registers, table-write decode

The lane group is hardened once and placed four times. It is instantiated with
no parameter override, so every copy is the same layout.

The sizing parameter ``LANES`` in the package ``sfu_pkg`` gives the lanes in one
group. It is 8, and you can set it from 4 to 8. The four groups take
``4 x LANES`` operands in one pass, so a vector takes ``ceil(8 / LANES)``
passes of one cycle each. That is one pass at 8 lanes and two at 4 to 7 lanes.
A group's data ports are ``LANES`` operands wide, and the sequencer splits each
vector into its passes.

Size
~~~~

The first estimate of the block was about 300,000 cells: 68,000 in each
group and 28,000 at the top. At ``LANES`` = 8 the block synthesized to about
137,000 cells (136,631 flat, 28,737 in a group and 21,683 at the top,
``runs/01_first_synthesis.rst``). The current netlists synthesize to 134,540
(4 x 28,282 + 21,412, ``runs/09_full_pass.rst``), and the final netlists of both levels hold
about 189,000 (188,778 flat, without taps, fill and decap cells,
``runs/09_full_pass.rst``). The difference to the synthesized count is the
buffers that the layout adds: the clock trees, the port buffers, and timing
and hold repair.

The difference to the estimate is in the lanes. A lane synthesizes to about
3,500 cells, of which 689 are registers, against the 7,000 to 8,000 that the
estimate assumed (``runs/01_first_synthesis.rst``). The function values are
held in the main and offset tables, which are SRAMs, so a lane's logic is a
28 x 18 slope multiply with ten radix-4 partial products, their reduction
to three carry-save rows, one 44-bit add, normalization and rounding (see
:doc:`arithmetic`). ``LANES`` is already at the top of its range, so no
setting brings the block nearer the estimate, and no logic was added to
reach a size. Every size in :doc:`floorplan` is derived from the synthesized
netlists.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift mode
     - Reaches
   * - ``clk``
     - 709 ps (1.41 GHz)
     - 10 ns
     - every register but those of the ring side
   * - ``ring_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - 10 ns
     - ring node, ring side of the ring registers, sensor control, the sensor

The modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high, both
clocks at 100 MHz). Setup is closed at SS, 0.63 V and 100 C, and hold at both
the slow and the fast corner. Both clocks carry an uncertainty of 21 ps for
setup and 8 ps for hold, and every cell and net a 5% early and late derate.

A masked lane is clock gated. Every clock gate is a ``clock_gate`` wrapper on
an ICG cell, with its test enable driven by ``scan_en`` so that every gate is
open in shift mode.

Resets
------

Both resets are active low and synchronous to their own clock, because no
ASAP7 scan flop has an asynchronous reset. Only control state is reset. Data
registers, the queue's contents and the tables are not, and the tables survive
both resets. What a reset does at the ports, alone and in mid-traffic, is
specified in :doc:`interface` (Resets). This section gives the reasoning
behind the minimum lengths.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Clears inside the block
   * - ``rst_n``
     - ``clk``
     - 32 ``clk`` cycles (22.7 ns)
     - Queue pointers and occupancy, bypass and issue valid bits, every
       pipeline valid bit in the top and the groups, credit logic, droop
       capture and stall, the sticky overflow, the droop count, the ``clk``
       side of both handshakes but for a command that it has taken (see
       Table writes)
   * - ``ring_rst_n``
     - ``ring_clk``
     - 8 ``ring_clk`` cycles (32 ns)
     - Ring node and its packet framing, ring registers (sensor disabled,
       trim 0), sensor control, the status snapshot, the ring side of both
       handshakes

Reset distribution
~~~~~~~~~~~~~~~~~~

``rst_n`` enters at the north edge above the west bar, where its raw users
are. The top registers it beside the pin and sends registered copies to the
west bar, the hub, the channels and the groups, and each group registers its own ``rst_n`` port once
more. The copies let the reset cross the die at one stage a cycle, but they
make it a pipeline, which must lag neither the data nor the ports. Two rules
follow.

* A register loaded at edge *k* of an operation's path (see Pipeline) takes a
  copy of ``rst_n`` that has passed at most *k* - 1 registers. An operation
  accepted at the first edge after the reset then finds every stage out of
  reset, which lets the block accept an operation in the first cycle after
  ``rst_n`` ends. The port input register (edge 1) would need ``rst_n``
  itself, so it holds no reset, and the stages at edge 2 drop what it holds
  while their copy is low. A group's input register is edge 4, so the group's
  internal copy passes at most three registers, two in the top and the
  group's own.
* The registers that drive ``res_valid`` and ``credit_return`` take ``rst_n``
  itself, so that both are low from the first edge at which ``rst_n`` is
  sampled low. The wire from the ``rst_n`` pin to the west bar is then a
  one-cycle path under the ``rst_n`` input budget.

``ring_rst_n`` is distributed the same way in the ring domain, through at most
two registers, and the register that drives ``ring_out_valid`` takes it
directly.

Length of ``rst_n``
~~~~~~~~~~~~~~~~~~~

The ring side of each handshake sees the ``clk`` side's acknowledge and its
in-reset flag through a two-flop synchronizer, which takes up to three
``ring_clk`` edges to pass a change. Both must be seen before ``rst_n`` ends.
Otherwise the ring side can miss the reset altogether, and a table write that
reaches the node during it is not refused.

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk`` cycles
   * - Deepest reset copy (three registers) clears its state
     - 4
   * - Ring side sees the cleared handshake, 3 x 4.0 ns = 12.0 ns
     - 17
   * - Margin
     - 11
   * - Minimum length of ``rst_n``
     - 32

Clearing the pipeline needs nothing beyond the deepest copy, because every
valid bit is reset directly. In shift mode both clocks run at 10 ns, so 32
cycles are 32 ``ring_clk`` cycles.

The ``clk`` side keeps a table write or error clear that it has taken
through a ``rst_n`` of any length, with or without a ``ring_rst_n``, since no
reset can be told from one that meets an accepted write. Power-up needs no
longer reset. From an unknown start state the copy holds an unknown command,
which the sequencer takes in its first slot after ``rst_n`` like any held
command; an unknown table write then lands ahead of the table loads. The
sequencer's ``held_command_done`` rises six edges after that slot, with the
held write's ``command_done``, and from then on the crossing drops a command
that it has held since the reset. From a known state this changes nothing,
and from an unknown one it makes the copy known nine ``clk`` edges after
``rst_n`` ends. In a four-state simulation from an unknown start, the
sequencer's first slot after the reset, ``command_busy`` and each issue
decision depend on the unknown ``command_valid`` until the copy is known, so
an operation in those cycles makes ``credit_return`` unknown, and the held
credit count and the queue stay unknown until the next ``rst_n``. At gate
level the ring side's request is unknown until ``ring_rst_n``, so with
``ring_rst_n`` after ``rst_n`` the crossing's ``start`` term is unknown after
``rst_n`` ends; ``started`` then becomes unknown and ``held_clear`` does not
make the copy known. The limits that follow are given in :doc:`interface`,
Resets.

Length of ``ring_rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~

After ``ring_rst_n`` drops the ring side's request, the ``clk`` side sees it
fall within three ``clk`` edges (2.1 ns). A command that the ``clk`` side has
taken is still made, with no acknowledge, at once or after any ``rst_n`` that
meets it (see Table writes). A table-write slot that it has already issued
runs on to the table-read stage, at most five ``clk`` cycles later, and then
the ``clk`` side drops its acknowledge. The ring side sees that within three
``ring_clk`` edges. Two cycles for the ring copies, two for the ``clk`` side
and three for the synchronizer make seven ``ring_clk`` cycles, so the ring
side of each handshake is idle when an 8-cycle reset ends. A new command then
waits at the ``clk`` side until any command still held there has been made.
After either reset, the ring side raises a new request only once it has seen
the acknowledge low.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level and place
     - Function
   * - ``port_in``, ``port_out``
     - top, west bar
     - Registers at the west pins, result alignment
   * - ``operand_queue``
     - top, west bar and hub
     - 17 two-port SRAMs. The operation fields and the operands of groups 0
       and 1 are in the west bar (9 macros), the operands of groups 2 and 3 in
       the hub (8 macros).
   * - ``sequencer``
     - top, west bar
     - Issue, passes, bypass when the queue is empty, table-write slots, droop
       stall, credits
   * - ``issue_fanout``, ``result_return``
     - top, bars, hub and channels
     - Transport stages to and from the groups
   * - ``droop_capture``
     - top, west bar
     - Set-dominant capture and synchronizer of the droop alert
   * - ``ring_node``
     - top, east bar and hub
     - Flit registers beside the ring pins, ring protocol
   * - ``ring_registers``
     - top, hub
     - Register map, both handshakes, status snapshot
   * - ``sensor_control``
     - top, hub
     - Sensor enable and trim, temperature capture
   * - ``thermal_droop_sensor`` (``u_sensor``)
     - top, hub at the die center
     - The sensor, a black box
   * - ``lane_group``
     - partition
     - ``LANES`` lanes, boundary registers, table-write broadcast
   * - ``lane``
     - partition
     - Unpack, argument reduction, table read, slope multiply, sum,
       normalize, round and pack

The two queue halves share one read pointer. The hub half runs exactly one
cycle behind the west half: a transport register in the hub
(``u_queue.u_far_transport``) takes the operands of groups 2 and 3 and every
control that the west half gets, one edge later. The hub half therefore sees
the same sequence of writes and reads, and its contents and order are the
same. Its controls are registers beside it, not gates 300 um away in the west
bar, and every issue control is a registered copy that drives one 64-bit
slice.

The credit logic returns one ``credit_return`` pulse for every operation that
leaves the queue or the bypass register on its last pass. Operations that take
the bypass register while the queue is empty must return a credit too, or the
register file runs out after 64 operations.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Groups 0 and 1
     - Groups 2 and 3
   * - 1
     - Port input register (west bar)
     - Port input register (west bar)
   * - 2
     - Queue write, or bypass register when the queue is empty (west bar)
     - Transport register (hub)
   * - 3
     - Issue register (west bar)
     - Queue write, or bypass register (hub)
   * - 4
     - Group input register
     - Issue register (hub)
   * - 5
     - Lane stages begin
     - Group input register
   * - 7 / 8
     - Table read
     - Table read
   * - 12 / 13
     - Round and pack, last lane stage
     - Round and pack, last lane stage
   * - 13
     - Group output register
     - (lane)
   * - 14
     - Return stage 1 (west bar)
     - Group output register
   * - 15
     - Return stage 2 (west bar)
     - Return stage (hub)
   * - 16
     - Port output register
     - Port output register

A lane has eight stages: unpack and shift planning, the exp2 shift, the table
read, two stages of slope multiply, the sum, normalize, and round and pack
(see :doc:`arithmetic`). A group presents a slot at its outputs nine cycles
after it took it at its inputs.

The operation path has 16 registers for every lane. An operation sampled at
edge 1 is at the pins after edge 16, and the register file samples it at the
next edge, 16 cycles after edge 1. The limit is 20 cycles with the queue
empty, so 4 cycles are spare. The issue edge is the edge at which an
operation enters the west-bar issue register (3 with the queue empty), and 13
cycles run from it to the port output register, whatever the queue did
before. The far groups make up their extra cycle at the input with one return
stage fewer. Their hub return register drives the port output register 300 um
away in one cycle, with repeaters only in channel A.

With *p* passes, the last pass issues *p* - 1 cycles after the first and the
result leaves with it, so the latency is 15 + *p* cycles. The goal on latency
minus passes (at most 19) therefore holds with the same 4 cycles spare at
every accepted ``LANES``.

The slope multiply (28 x 18 bits) and the adder tree ahead of rounding are the
deepest logic. They have two stages and one stage, to keep the SLVT share under
its cap of 25% of cells.

Pipeline at the specification's outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline at the specification's utilization (see :doc:`floorplan`,
"Outline at 62%") needs a pipeline in which group 1 takes the far groups'
path. Only group 0's quarter of the operand queue stays in the west bar.
The transport register carries the operands of groups 1, 2 and 3 and the
queue control into the hub one cycle later, where one bank of twelve slices
issues to those three groups at edge 4, and group 1 returns through one hub
stage, as groups 2 and 3 do. This pipeline is built only in the outline
attempt of ``runs/19_outline_attempt.rst``, which was taken through global
routing, and not in the released design.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group 0
     - Groups 1, 2 and 3
   * - 1
     - Port input register (west bar)
     - Port input register (west bar)
   * - 2
     - Queue write, or bypass register (west bar)
     - Transport register (hub)
   * - 3
     - Issue register (west bar)
     - Queue write, or bypass register (hub)
   * - 4
     - Group input register
     - Issue register (hub)
   * - 5
     - Lane stages begin
     - Group input register
   * - 13
     - Group output register
     - (lane)
   * - 14
     - Return stage 1 (west bar)
     - Group output register
   * - 15
     - Return stage 2 (west bar)
     - Return stage (hub)
   * - 16
     - Port output register
     - Port output register

Every lane keeps 16 registers from pin to pin, and the ports, the credit
count and every outcome at the ports stay as :doc:`interface` gives them. A
droop stall, a full queue and a table write act on the issue edge of the
west bar as before, and the hub bank repeats every write, read and load one
cycle later, as the far bank does now, so that all banks hold the same
entries. Table writes reach the table-read stage at edge 7 in group 0 and
edge 8 in groups 1 to 3, so the acknowledgement still comes five edges after
the west-bar issue register. Group 1's return stage is reset by the hub's
copy of ``rst_n``. The lane group's ports and its nine cycles from input to
output register do not change.

Table writes
~~~~~~~~~~~~

A table write is a pseudo-operation. The sequencer gives it an issue slot of
its own, with priority over the queue and regardless of a droop stall. It
travels on the operand bus to every lane of every group (``in_table_write``
high, the 64-bit word, the 8-bit index and the table select in
``in_data[72:0]``) and writes at the table-read stage, edge 7 of its path in
groups 0 and 1 and edge 8 in groups 2 and 3.
Every operation therefore uses exactly the tables written in slots issued
before its own.

The ``clk`` side keeps its copy of the write until the write has reached the
table-read stage of every group, five edges after the west-bar issue
register, and only then acknowledges it. A ``rst_n`` before then cancels the
slot but not the copy, so the write is issued again, whole, after the reset.
This holds whatever the length of ``rst_n`` and whatever ``ring_rst_n``
does meanwhile, because no reset clears the copy (see Length of ``rst_n``). A ``rst_n`` between the table-read stage and the acknowledge
reaching the ring side leaves the ring side's request standing, so the write
is issued once more. A repeated write puts the same word into the same entry,
so it is harmless.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Kit macro
     - Size (um)
     - Wrapper
     - Count
   * - Operand queue
     - ``fakeregfile_64x64`` (two-port)
     - 8.36 x 28.0
     - ``sram_queue``
     - 17 at the top
   * - Main table
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - ``sram_main``
     - 8 per group, one per lane
   * - Offset table
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - ``sram_offset``
     - 8 per group, one per lane

At 8 lanes the block holds 17 + 4 x 16 = 81 macros. One queue entry is 17 x 64 =
1,088 bits wide and needs 1,066 (1,024 operand bits, 32 mask bits, 8 tag bits,
2 function bits).

The kit gives the macros a typical view only. Every timing or power figure
that rests on them is an estimate, and their cells carry a 10% derate in every
corner. The kit's read delay is about 0.23 ns, or 0.25 ns derated. At the
table-read stage that leaves about 0.44 ns of the cycle for the wire to the
capturing register, its setup and the uncertainty (estimate).

The kit's simulation model of ``fakeregfile_64x64`` has the wrong ports, so the
project writes its own. It has a write port on ``wclk`` with a bit mask and a
read port on ``rclk`` whose data are registered after the edge. Clock gates
(``clock_gate``) and synchronizers (``sync_cell``) stand behind wrappers like
the SRAMs.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - ``ring_clk``
     - ``clk``
     - Table write or error clear: kind, select, index, 64-bit word
     - Held data under a four-phase request, request through ``sync_cell``
   * - ``clk``
     - ``ring_clk``
     - Acknowledge of the table write or error clear
     - ``sync_cell``
   * - ``clk``
     - ``ring_clk``
     - Status snapshot: queue empty and occupancy, droop stalled, table write
       pending, overflow, droop count
     - Held data under a four-phase request and while ``rst_n`` is low,
       request through ``sync_cell``
   * - ``clk``
     - ``ring_clk``
     - In-reset flag of the ``clk`` domain
     - ``sync_cell``
   * - ``ring_clk``
     - ``clk``
     - ``droop_stall_enable`` (``CONTROL[0]``)
     - ``sync_cell``, level that changes only by a ring write
   * - sensor (asynchronous)
     - ``clk``
     - ``droop_alert``
     - Set-dominant capture, then ``sync_cell``

The sensor's temperature and valid are timed to ``ring_clk``, which also clocks
the sensor, so they need no synchronizer.

Every crossing is bounded by a ``set_max_delay`` of one ``clk`` period
(709 ps), with the clock latency ignored and no hold check. A synchronized
request is seen at least one full destination period after it arrives, so
held data bounded to 709 ps have settled before they are sampled in either
domain. No bit of held data changes while its request is up.

Droop path
----------

``droop_alert`` leaves the sensor at the die center and runs to
``droop_capture`` beside the sequencer in the west bar. The capture is set by
any alert pulse of 50 ps or more and holds it until a two-stage synchronizer
has taken it, so a pulse shorter than one ``clk`` period still stalls issue and
is counted. It clears synchronously once the synchronized alert has been seen
high and the alert is low again. The synchronized alert sets a stall register,
which blocks issue from the queue while ``droop_stall_enable`` is high. Table-write slots
still issue. The droop count counts rising edges of the same synchronized
alert, so stalls and counts agree.

The wire and the capture's set arc, up to the first synchronizer stage, are
bounded by one ``clk`` period including that stage's setup. Counting edges
from the rise of the alert at the sensor pin:

.. list-table::
   :header-rows: 1

   * - Edge
     - Worst case
   * - 1
     - The first stage misses the alert or goes metastable
   * - 2
     - The first stage is high, because the alert has arrived at least its
       setup time before this edge
   * - 3
     - The second stage is high (synchronized alert)
   * - 4
     - The stall register is set
   * - 5
     - The issue register loads no operation from the queue

The bound of five edges has no spare edge, so no register may be added between
the synchronizer and the issue enable beyond the stall register.

Sensor
------

The sensor ``thermal_droop_sensor`` is a black box from the analog team,
12 x 16 um, drawing 0.3 mW. The project writes its LEF, its Liberty (slow,
typical and fast) and its simulation model from the figures below.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Layer
     - Timing
   * - ``clk``
     - in
     - M4, north edge
     - ``ring_clk``
   * - ``enable``, ``trim[3:0]``
     - in
     - M4, north edge
     - setup 80 ps, hold 25 ps to ``clk``
   * - ``temperature[9:0]``, ``temperature_valid``
     - out
     - M4, north edge
     - change 60 to 180 ps after ``clk``
   * - ``droop_alert``
     - out
     - M4, north edge
     - asynchronous
   * - ``VDD``, ``VSS``
     - supply
     - M5
     - 0.3 mW

The sensor is placed at the center of the outline, in the hub, where the lanes
run hottest. A 4 um halo around it holds no cell, which makes a keep-out of
20 x 24 um. A routing blockage on M1 to M6 covers the sensor and its halo,
except for a corridor on M4 and M5 through the north halo over the pin row.
The corridor is needed because a blockage binds every net, the sensor's own
too. On M4 the corridor is open only along the pin row and closed above it.
The sensor's wires come down on M5 onto their pins, and other nets cannot
take M4 through the corridor, as 12 of them did in the routed top of
``runs/09_full_pass.rst`` (:doc:`design_review`, R12). Supply straps may cross the sensor. After
routing, the project checks that only the sensor's own 18 signal nets have
wires in the halo or over the sensor.

Ring
----

The ring node registers every flit in and out, in the east bar beside the
ring pins, and adds one ``ring_clk`` cycle. The packet format, the register
map and the outcome of each request are in :doc:`interface`. The ring
registers and the sensor control stand in the hub, next to the sensor and to
the ``clk`` logic that they exchange data with.

Floorplan
---------

The outline is a rectangle 3.5 times as long as it is high, because the matrix
engine lies to the north and the scratchpad to the south. Utilization is
counted flat, every standard cell and macro of both levels over the core area,
and the specification starts it at 62% on the synthesized netlists. At 62%
the groups' SRAM pin channels are too narrow to route. The outline is
621.81 x 177.66 um, which is 52.6% flat on the synthesized netlists and
54.9% at placement. Three smaller outlines were tried, and none routes and
closes timing at both levels (``runs/03_outline_resize.rst``,
``runs/10_utilization_attempts.rst``). The derivation, the macro placement
and the track budgets are in :doc:`floorplan`.

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Holds
   * - West bar
     - Port registers, sequencer, droop capture, 9 queue SRAMs in three
       columns of three, return stages of groups 0 and 1
   * - ``u_group0``
     - Lane group, data pins on its west edge
   * - Channel A
     - Repeaters
   * - ``u_group1``
     - Lane group
   * - Hub
     - Sensor at the die center, 8 queue SRAMs in two columns beside it, the
       hub transport register, return stage of groups 2 and 3, ring
       registers, sensor control, repeaters
   * - ``u_group2``
     - Lane group
   * - Channel B
     - Repeaters
   * - ``u_group3``
     - Lane group
   * - East bar
     - Ring port buffers and flit registers

The widths of the regions follow from the synthesized netlists and are
derived in :doc:`floorplan`.

Every group faces west, so the buses taper from west to east. A group takes
268 wires (256 operand bits, 8 mask bits, function, valid, table write) and
returns 257. Over ``u_group0`` the top routes those of groups 1 to 3 (about
1,600 wires), over ``u_group1`` about 1,050 and over ``u_group2`` about 530.
M6 is the only east-west layer free over a group and has about 2,500 free
tracks there. The routed top uses 61% of them over ``u_group0``.

The west edge carries 2,133 signal pins (1,067 in, 1,065 out and
``credit_return``) on M4 and M6, about 0.09 um of edge a pin, ordered by lane
so that an operand bit and its result bit sit together. From north to south
the edge holds lanes 16 to 23, lanes 0 to 7, the controls, lanes 8 to 15 and
lanes 24 to 31: the far groups' lanes take both ends, so that their nets
cross group 0 in its outer thirds and group 1's buses in its middle third
(:doc:`floorplan`). The ring pins are on
the north edge near the east end, ``clk`` on the north edge above the hub,
``rst_n`` on the north edge above the west bar, and the scan ports on the
south edge near their chains.

Channel A is 6.048 um and channel B 5.184 um, under the limit of 12 um for
a plain channel. The hub is wider, but it holds the sensor, 8 macros and the ring
logic, so it is not a plain channel. Its width follows from the west bar's,
because the sensor keep-out must lie at the die center inside it.

Within a group the 16 table SRAMs stand in two rows along its north and south
edges. Each SRAM's pin edge faces a channel into the lane logic between the
rows. No group wire can cross an SRAM east to west, because M1 to M4 are
blocked over it and M5 runs north to south, so the operand path from the west
pins to each lane runs through the logic band.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
     - Use
   * - Group
     - M1, M2
     - Followpin rails
   * - Group
     - M5
     - Straps over the logic and the SRAMs, the group's supply pins
   * - Top
     - M1, M2
     - Followpin rails in the bars, hub and channels
   * - Top
     - M5
     - Straps over the top's own cells, on the group's pitch, and over each
       queue SRAM
   * - Top
     - M6, M7
     - Narrow straps, because M6 carries the buses east to west. Over the
       groups they join the groups' M5 pins.
   * - Top
     - M8, M9
     - Straps of the layers' largest width at a 6 um pitch, the main grid

The tile feeds both rails from a checkerboard of bumps with 16 um pads at a
pitch of 23.09 um, 8 rows of 27, 108 bumps to each rail. One column stands
over the die center, with a VDD bump over the sensor's south end and a VSS
bump over its north end. For sign-off, each pad feeds every M9 strap of its
rail under it at points one micron apart (``signoff/sfu_bumps.toml``, written
by ``make bump-sources``). The partition's abstract gives its supply pins as
segments of about 4.32 um, so that the analysis at the top draws a group's
current along its straps.

The static drop is at most 2% on each rail. It is shared between the levels,
because their drops add: 0.4% inside a group and 1.6% at the top. The
sensor's supply pins must see at most 1% for its reference accuracy, which the
project measures from the top's voltage report.

The analysis loads each SRAM with its own power at the workload plus the
specification's figure of 3 mW (256x64), 2 mW (256x32) or 2 mW (64x64
two-port). The figures alone make 96 + 64 + 34 = 194 mW. At the top, each
group's supply pins carry that group's SRAM and logic power from its own
sign-off run, 131.6 mW, and the sensor is loaded with 0.6 mW (0.3 mW from its
Liberty and 0.3 mW more from the configuration). The top draws 769 mW in all
(``runs/09_full_pass.rst``). A run with a macro that has no power fails.
The grid is sized for these loads, and its derivation is in :doc:`floorplan`.

Clock tree
----------

``clk`` enters at the north edge center, above the hub. The top builds a trunk
along the die's center line to the channels and the bars. Each group's clock
pin is at mid-height on its west edge, and the group's insertion delay comes
from its timing views, so the top balances its own registers to it. The queue
SRAMs hang on the register tree, not on a separate macro tree, so that they are
not clocked far ahead of their registers.

``ring_clk`` enters at the east end with the ring pins and runs to the ring
node, the ring registers and the sensor control in the hub, and the sensor's
``clk`` pin.

Port budgets count from the mean clock arrival at the port registers, and
those registers must stay within 5% of the period or 30 ps of that mean. The
west-bar port registers sit at the far end of the trunk from the ``clk`` pin.
The pin stays at the center, because a pin above the west bar would lengthen
the trunk to groups 2 and 3 by about 200 um, and the port registers are held
beside their pins during placement. In the routed top they lie within 8.2 ps
of their mean at SS (``runs/09_full_pass.rst``).

Scan
----

Every flop but the droop capture is scanned. Flops are swapped for scan flops
after the floorplan, and the chains are stitched by location after the first
global placement. The block has 41 chains, and both clocks shift at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Registers
   * - 0 to 31
     - ``clk``
     - 8 in each group (chain ``8*g + c`` is chain *c* of group *g*), about
       1,300 flops each, ending at the group's edge
   * - 32 to 39
     - ``clk``
     - The top's ``clk`` registers
   * - 40
     - ``ring_clk``
     - The top's ``ring_clk`` registers

No chain crosses a clock domain, and no chain ends on the first stage of a
synchronizer. The droop capture is set asynchronously, and the library has no
scan flop with an asynchronous set or reset, so it stays off the chains.
``scan_en`` gets its own buffer tree. A scan shift simulation through every
chain checks the stitching.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - ``clk`` period, functional mode
     - 709 ps (1.41 GHz) at SS, 0.63 V, 100 C, hold also at FF
   * - ``ring_clk`` period
     - 4.0 ns, asynchronous to ``clk``
   * - Scan shift
     - 100 MHz on both clocks
   * - Clock uncertainty
     - 21 ps setup, 8 ps hold
   * - Operation input delay (``op_*``)
     - 320 ps
   * - Result output delay (``res_*``)
     - 300 ps
   * - Credit output delay (``credit_return``)
     - 350 ps
   * - Ring input and output delay
     - 1.6 ns
   * - ``rst_n`` input delay
     - 320 ps, as the operation inputs on the same clock
   * - ``ring_rst_n`` input delay
     - 1.6 ns, as the ring inputs on the same clock
   * - ``scan_in`` input and ``scan_out`` output delay, shift mode
     - 5.0 ns, half the shift period
   * - Minimum input and output delay (hold), every port
     - 0 ps
   * - Test
     - full scan, clock gating
   * - Crossings
     - ``set_max_delay`` of 709 ps on every path between clocks and from the
       sensor's alert
   * - Throughput
     - ``vectors_per_cycle x passes_per_vector`` at least 0.98
   * - Latency, queue empty
     - at most 20 cycles at one pass, one more for each extra pass, the same
       for every lane (``latency_cycles - passes_per_vector`` at most 19)
   * - Droop alert to issue stall
     - at most 5 ``clk`` cycles (``droop_stall_cycles``)
   * - Result error
     - 2\ :sup:`-14` relative, absolute for log2, denormals flushed
   * - Outline
     - rectangle, 3.5 times as long as high
   * - Utilization at the start
     - 62%, flat over both levels
   * - Plain channels between partitions
     - at most 12 um
   * - Pin edges
     - operands, results and credits west, ring north near the east end
   * - Routing layers
     - partitions M1 to M5, top M1 to M7, M8 and M9 for power
   * - Static IR drop
     - 2% per rail (0.4% in a group, 1.6% at the top), 1% at the sensor's
       supply pins
   * - SRAM power for IR analysis
     - 3 mW per 256x64, 2 mW per 256x32, 2 mW per 64x64 two-port
   * - Sensor
     - at the outline center, 4 um halo free of cells, no other signal routing
       on M1 to M6 over it or its halo
   * - SLVT share
     - at most 25% of cells
   * - Cell count setting for sign-off
     - 56,000 at the top, 136,000 in a group

Measured figures against these targets are kept in the README.

RTL freeze
----------

The RTL is frozen at commit ``81b5f30``, the last commit that changed
``rtl/``. A later change to ``rtl/`` must give its reason in the commit
message: a report, a review row in :doc:`design_review` or a failing test.
