Constraints
===========

Each level has one SDC file for each mode, in ps and fF. The functional mode
runs ``clk`` at 709 ps and ``ring_clk`` at 4.0 ns. The scan shift mode runs
both at 10 ns and holds ``scan_en`` high. Every file sets an uncertainty of
21 ps for setup and 8 ps for hold, derates of 5% early and late on cells and
nets, and 10% on the SRAMs, whose views are typical only.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Mode
   * - ``constraints/sfu_func.sdc``
     - ``sfu``
     - func
   * - ``constraints/sfu_shift.sdc``
     - ``sfu``
     - shift
   * - ``constraints/lane_group_func.sdc``
     - ``lane_group``
     - func
   * - ``constraints/lane_group_shift.sdc``
     - ``lane_group``
     - shift

Port delays count from the mean clock arrival at the registers. Each file
sources the sign-off helper (``/opt/signoff/sdc.tcl``) and applies
``at_mean_arrival`` to every port delay. Before the clock tree that is the
ideal clock, and after it the delay is referred to the register whose arrival
is nearest the mean. The flow therefore reads the SDC again after the clock
tree, before timing repair, and once more before a last hold repair, because
the repair moves the mean and with it the reference register. At the top a
port's hold slack moved by 20 ps with that choice.

The timer takes the reference register's late clock arrival for a maximum
delay and its early arrival for a minimum delay, at an output as at an input.
At an input that is the pessimistic choice. At an output the external
capture is taken as late as the reference's late arrival for setup, so every
output gains the derated spread of that register's clock path: 51 ps for
``clk`` and 49 ps for ``ring_clk`` at the top's slow corner. Sign-off counts
that gain, and the hand-off constraints below keep it. The timer of the flow
and of flat timing takes the early arrival with reconvergence credit instead,
so it reads every output of the top 18 to 50 ps worse than sign-off does (the
record "Top closure by rerouting the detoured buses").

Top-level budgets
-----------------

Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay (ps)
   * - ``op_*``, ``rst_n``
     - ``clk``
     - input 320
   * - ``res_*``
     - ``clk``
     - output 300
   * - ``credit_return``
     - ``clk``
     - output 350
   * - ``ring_in_*``, ``ring_rst_n``
     - ``ring_clk``
     - input 1,600
   * - ``ring_out_*``
     - ``ring_clk``
     - output 1,600
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - ``clk``
     - input 320, output 300
   * - ``scan_in[40]``, ``scan_out[40]`` (the ``ring_clk`` chain)
     - ``ring_clk``
     - input 1,600, output 1,600

The minimum delays are 0. The crossings between ``clk`` and ``ring_clk`` carry
held data under a four-phase request, so they are bounded by a
``set_max_delay`` of 709 ps with the clock latency ignored, and their hold
checks are cut. The sensor's ``droop_alert`` has no timing arc, and the wire
from it to the capture stage has the same 709 ps bound.

``rst_n`` reaches the ``ring_clk`` domain through a ``clk`` register
(``u_ring_registers.clk_reset_copy_n``, in the west bar) ahead of the ring
side's reset synchronizer, so that crossing starts at a ``clk`` register and
falls under the clock-to-clock bound above. The port itself has only its
``clk`` budget.

Lane-group budgets
------------------

Every port of the group is registered inside it, and every port connects to a
register at the top. A path across the group's edge therefore has two halves:
the top's register and wires on one side, and the group's port wiring and
register on the other. The 709 ps period, less 21 ps of uncertainty, is split
between them.

The top's half is the longer one. An issue register in the west bar feeds
group 1, and one in the hub feeds group 3, across another group (125.28 um)
and a channel of 5 to 6 um on M6. With clock-to-output of the launching register
(about 60 ps at the slow corner with derates), about 150 um of buffered wire
and a transport buffer in the channel, that half needs about 300 ps. The
group's half is a port buffer and the wire to the input register, which the
placer keeps near the west edge.

On the output side the group's output registers drive pins whose receiving
return registers stand in the adjacent channel, hub or bar. That half is
short at the top, but the group's output registers must sit near the west
edge, while the lanes fill the whole width.

The budgets give the top 400 ps on each side and the group the remaining
288 ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay (ps)
     - Left to the group (ps)
   * - Inputs (``in_*``, ``rst_n``, ``scan_in``)
     - input 400, minimum 20
     - 288 from the pin to the register's setup
   * - Outputs (``out_*``, ``scan_out``)
     - output 400, minimum 0
     - 288 from the clock to the pin

The input minimum of 20 ps is the fastest clock-to-output of a top register at
the fast corner, with no wire. The ports are driven by ``BUFx2_ASAP7_75t_R``
and loaded with 4 fF, as at the top.

Measured on the routed layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make budget-report`` checks each budget against flat timing of both levels
at the slow and fast corner in both modes. For every pin of every group it
takes the group's reference register, the one nearest the mean clock arrival
at that group's own registers in the flat layout. The top's share of an input
path is the arrival at the cell behind the pin, counted from the reference's
late arrival (early for the minimum). The top's share of an output path is
the period, less the uncertainty, from the reference's late arrival to the
time by which the top needs the data at the group's output buffer. At the
minimum it is how long after the reference's early arrival, plus the hold
uncertainty, the top lets the output change. A negative figure means that
the top needs the output held longer than the 0 ps minimum provides. The report (``build/budgets/budgets.rpt``) gives a table for
each group of pins, with a row for each instance.

On the layouts of the record "First full pass at both levels" every path
through a group pin meets the flat check, but the top takes more than its
share on several pins. The worst instance of each group of pins, in
functional mode:

.. list-table::
   :header-rows: 1

   * - Pins
     - Budget, max / min (ps)
     - Top's share at SS, max (ps)
     - Top's share, min over SS and FF (ps)
     - Flat slack, setup at SS / hold (ps)
   * - ``in_data``
     - 400 / 20
     - 448.9 (``u_group1``)
     - 56.4
     - 68.5 / 55.8
   * - ``in_func``, ``in_mask``
     - 400 / 20
     - 385.4
     - 88.1
     - 55.5 / 90.5
   * - ``in_valid``, ``in_table_write``
     - 400 / 20
     - 341.6
     - 128.7
     - 99.5 / 129.9
   * - ``rst_n``
     - 400 / 20
     - 400.8 (``u_group1``)
     - 62.1
     - 118.9 / 66.3
   * - ``scan_in``
     - 400 / 20
     - 428.4 (``u_group1``)
     - 22.8
     - 99.3 / 32.2
   * - ``out_data``
     - 400 / 0
     - 488.3 (``u_group1``)
     - -24.8 (``u_group2``, FF)
     - 45.5 / 30.0
   * - ``out_valid``
     - 400 / 0
     - 538.3 (``u_group1``)
     - -3.2 (``u_group2``, FF)
     - 12.0 / 45.3
   * - ``scan_out``
     - 400 / 0
     - 533.9 (``u_group2``)
     - -14.6 (``u_group2``, FF)
     - 9.1 / 38.1

The report ends with the budgets that the layout allows for each group of
pins, over every instance, mode and corner. A maximum must be at least the
top's largest share and at most what the group's own half leaves, which is
the share plus the flat slack of the same pin. A minimum must be at most the
top's smallest share and at least what the group's own hold needs:

.. list-table::
   :header-rows: 1

   * - Pins
     - Maximum allowed (ps)
     - Minimum allowed (ps)
   * - ``in_data``
     - 448.9 to 451.9
     - 7.3 to 56.4
   * - ``in_func``
     - 378.8 to 500.6
     - 5.9 to 102.8
   * - ``in_mask``
     - 385.4 to 427.2
     - 7.7 to 88.1
   * - ``in_valid``, ``in_table_write``
     - 341.6 to 437.5
     - 3.9 to 128.7
   * - ``rst_n``
     - 400.8 to 518.2
     - -2.5 to 62.1
   * - ``scan_in``
     - 428.4 to 499.9
     - none
   * - ``out_data``
     - 488.3 to 505.5
     - -46.7 to -24.8
   * - ``out_valid``
     - 538.3 to 546.3
     - -47.8 to -3.2
   * - ``scan_out``
     - none
     - -42.1 to -14.6

No single minimum fits every ``scan_in`` pin, because the group's hold at
``scan_in[7]`` of ``u_group3`` needs 27.3 ps while the top gives
``scan_in[0]`` of ``u_group1`` only 22.8 ps. Each pin meets its flat hold
check with 32 ps or more.

The top's output half is therefore longer than the derivation above
assumed. It holds the spread of the derates between the group's late
reference arrival and the top register's early one, besides the top's own
wires and buffers. The group's own half is correspondingly shorter than its
288 ps, so the flat slack stays positive. The misses stand in
``signoff/pending``. The budgets must be derived again from the rebuilt
top's report. For ``scan_out`` no single figure fits every instance at the
slow corner, because ``u_group2`` has the longest top share (533.9 ps) and
``u_group3`` the longest group half (155.0 ps), which together exceed the
688 ps by 0.9 ps, so there the top's path must be shortened.

Budgets derived from the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget report on the layouts of the record "Top sign-off with the
sensor corridor kept clear" gave the budgets below, each the top's largest
share at SS over the four instances plus 12 to 20 ps, with the group's own
half of each pin checked on a rebuilt group (``runs/20_partition_budgets.rst``):

.. list-table::
   :header-rows: 1

   * - Pins
     - Maximum (ps)
     - Top's share at SS (ps)
   * - ``in_data``
     - 495
     - 480.5 (``u_group1``)
   * - ``in_mask``
     - 445
     - 425.8 (``u_group1``)
   * - ``scan_in``
     - 495
     - 476.8 (``u_group0``)
   * - ``out_data``
     - 520
     - 501.5 (``u_group1``)
   * - ``out_valid``
     - 545
     - 526.3 (``u_group0``)
   * - ``scan_out``
     - 545
     - 532.6 (``u_group0``)

The group closed against these budgets with 0 ps output minimums and a
buffer at each scan input, and passed the sign-off command's slack and
electrical checks at +9.8 ps of setup and +3.3 ps of hold. The top built on
that group kept 30 router violations at channel A's south end
(``runs/20_partition_budgets.rst``). A second trial gave the outputs a hold
minimum for each corner (below), cleared channel A's west edge of M5 straps
and clocked the far return stage early, and the top on it closed, but flat
timing across both levels missed by 7.4 ps inside the groups and the top took
new shares of the pins (``runs/22_partition_budgets.rst``). The budgets in
effect are therefore still the 400 ps of the table above. On the top of
release 1.3 seven groups of pins miss them, six of release 1.1's and
``in_func`` into ``u_group3`` (``runs/24_long_resets.rst``), and the misses
stay in ``signoff/pending``. Adopting derived
budgets needs them derived again from the top that the rebuilt group gives,
until the two agree.

Hold budgets by corner
~~~~~~~~~~~~~~~~~~~~~~

This scheme was tried in ``runs/22_partition_budgets.rst`` and is not in
effect. The top's return registers need the group's results held after the
group's mean clock arrival, about twice as long at SS as at FF (release 1.0's
budget report):

.. list-table::
   :header-rows: 1

   * - Pins
     - Top needs at SS (ps)
     - Minimum tried at SS (ps)
     - Top needs at FF (ps)
     - Minimum tried at FF and TT (ps)
   * - ``out_data``
     - 47.7 (``u_group0``)
     - -60
     - 22.8 (``u_group2``)
     - -35
   * - ``out_valid``
     - 25.3 (``u_group0``)
     - -40
     - 6.5 (``u_group2``)
     - -20
   * - ``scan_out``
     - 0 or less
     - -12
     - 7.9 (``u_group2``)
     - -18

One minimum for both corners does not fit. The group's result registers stand
behind their own clock gate and are clocked 54 ps after the group's mean at SS
but 18 ps before it at FF, so a 60 ps minimum at FF needs about 43 ps of hold
delay there, which costs the 520 ps setup budget more than it leaves at SS
(the trial of ``runs/20_partition_budgets.rst`` missed it by 14.2 ps). At SS
the group holds its results well past 60 ps without any delay.

The trial's files gave each corner its own output minimums. A session that
times one corner took that corner's: the sign-off command names the corner's
role (``SIGNOFF_ROLE``), and elsewhere (the timing views, the hand-off and
budget sessions) the cell libraries that are loaded tell it. The flow times
the slow and the fast corner in one session and took the fast corner's
minimums, which are the ones that bind there: at SS the group holds its
results longer than either figure asks. The typical corner took the fast
corner's figures too. The group closed against them (sign-off setup +1.1 ps,
hold +8.7 ps). The budget report reads the constraints as read at each
corner (``build/handoff-work/lane_group/lane_group_MODE_CORNER.read.sdc``) and
compares each corner's minimum with the top's need at that corner, so it
serves such minimums as well as today's single ones.

The timing views for the top are written from the functional file without its
``set_driving_cell`` line, because the model would otherwise count the clock
port's driver into every arc. The flow writes that copy beside the views
(``build/lane_group/results/lane_group_CORNER_views.sdc``).

Scan enable
-----------

``scan_en`` is held low by case analysis in functional mode and high in shift
mode. The flow sets ``FLOW_SCAN_FREE``, under which the functional file leaves
the scan multiplexers free, so that hold repair also sees the shift paths, and
cuts the paths from ``scan_en`` itself, because it only changes while the
clocks are stopped. Sign-off reads the files without that variable.

Hand-off constraints
--------------------

The files above refer every budget to a register of the layout, which only
the sign-off helper can find. The constraints that ``make handoff`` writes
(``build/handoff/LEVEL/LEVEL_MODE_CORNER.sdc``) stand alone and give each
port delay from the ideal clock edge instead, so they hold for one layout and
one corner. They are generated, each with its reference register and its
arrivals in the header, and never committed.

``scripts/handoff_sdc.tcl`` reads the routed layout as sign-off does, with
one corner's Liberty and the hand-off parasitics. It sources the level's
file after the tree, reads the parasitics again and writes the constraints as
read. Each port delay of budget B that names a reference register is then
replaced by a figure D, where A is the arrival of the clock's rising edge at
that register, derates included:

.. list-table::
   :header-rows: 1

   * - Delay
     - Figure
   * - Input, maximum
     - D = B + A (late)
   * - Input, minimum
     - D = B + A (early)
   * - Output, maximum
     - D = B - A (late)
   * - Output, minimum
     - D = B - A (early)

At the top's slow corner in functional mode, on the layouts of the record
"First full pass at both levels", the reference for ``clk`` is
``u_droop_capture.u_capture.q`` with arrivals of 355.6 ps (early) and 406.9
ps (late), and for ``ring_clk`` it is ``u_sensor_control.sensor_pin_trim[3]``
with 290.0 and 339.3 ps. That gives these figures:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ps)
     - Maximum (ps)
     - Minimum (ps)
   * - ``op_*``, ``rst_n``, ``scan_in[39:0]``
     - input 320 / 0
     - 726.9
     - 355.6
   * - ``res_*``, ``scan_out[39:0]``
     - output 300 / 0
     - -106.9
     - -355.6
   * - ``credit_return``
     - output 350 / 0
     - -56.9
     - -355.6
   * - ``ring_in_*``, ``ring_rst_n``, ``scan_in[40]``
     - input 1,600 / 0
     - 1,939.3
     - 290.0
   * - ``ring_out_*``, ``scan_out[40]``
     - output 1,600 / 0
     - 1,260.7
     - -290.0

The arrivals at the other corners stand in the files. The written
constraints also name ``set_operating_conditions -analysis_type
on_chip_variation``, because the 5% derates are early and late ones. A timer
must also time recovery and removal checks to match sign-off.

In scan shift mode the files hold the scan flops' ``SE`` pins at 1 in place
of the ``scan_en`` port. A clock gate whose ``SE`` is held at 1 passes no
clock edge in the timer, so the registers behind the partition's 89 clock
gates would be left unclocked, untimed and out of the mean arrival. Holding
the flops' pins selects the same shift paths and leaves the gates open, as
``scan_en`` does in the layout. With the port held instead, the partition's
shift figures were referred to another register than sign-off's, whose late
arrival was 13 ps earlier.

``make handoff-timing`` checks the result. It reads only the hand-off
netlist, parasitics, Liberty and constraints of each level in the timer, one
mode and corner a session, and compares the worst slack at every endpoint
with the last sign-off run of the same layout. It fails on a difference of
more than 1 ps or on an endpoint that only one side times.
