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

The first budgets gave the top 400 ps on each side and the group the
remaining 288 ps. Measured on the routed top (below), the top takes more than
400 ps on six groups of pins and needs some outputs held after the clock, so
those pins now have budgets of their own. Each maximum is the top's largest
share at the slow corner over the four instances, from the record "Top
sign-off with the sensor corridor kept clear" (``make budget-report`` on that
layout), with 12 to 20 ps of margin, rounded to 5 ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay, max / min (ps)
     - Top's share, max / min (ps)
     - Margin, setup / hold (ps)
     - Left to the group (ps)
   * - ``in_data``
     - 495 / 20
     - 480.5 (``u_group1``) / 52.6
     - 14.5 / 32.6
     - 193 from the pin to the register's setup
   * - ``in_mask``
     - 445 / 20
     - 425.8 (``u_group1``) / 142.5
     - 19.2 / 122.5
     - 243
   * - ``scan_in``
     - 495 / 20
     - 476.8 (``u_group0``) / 28.4 (FF)
     - 18.2 / 8.4
     - 193
   * - other inputs (``in_func``, ``in_valid``, ``in_table_write``, ``rst_n``)
     - 400 / 20
     - 372.8 (``in_func``, ``u_group1``) / 131.5
     - 27.2 / 111.5
     - 288
   * - ``out_data``
     - 520 / 0
     - 501.5 (``u_group1``) / -47.7 (``u_group0``)
     - 18.5 / missed
     - 168 from the clock to the pin
   * - ``out_valid``
     - 545 / 0
     - 526.3 (``u_group0``) / -25.3 (``u_group0``)
     - 18.7 / missed
     - 143
   * - ``scan_out``
     - 545 / 0
     - 532.6 (``u_group0``) / -7.9 (``u_group2``, FF)
     - 12.4 / missed
     - 143

A negative share at the minimum means that the top needs the group's output
held that long after the group's mean clock arrival, because the top's
capturing register is clocked later. The output minimums stay at 0, so those
three rows stay open in ``signoff/pending``. Minimums of -60, -40 and -20 ps
were tried first (``runs/20_partition_budgets.rst``), and the rebuilt group
missed ``out_data`` by 14.2 ps of setup while its hold at FF was still
29.3 ps short. One minimum serves both corners, and the group's result
registers, behind their own clock gate, are clocked 54 ps after the group's
mean at SS and 18 ps before it at FF. The hold delay that 60 ps needs at FF
therefore costs more at SS than the 520 ps budget leaves. Closing these rows
needs the result registers clocked nearer the mean, or the top's return
registers clocked earlier. The ``in_data`` and ``scan_out`` maximums have
less margin than the others, because the group's own half of those pins
missed by 1.3 ps and 2.1 ps at 500 and 550 ps on the rebuilt layout. The shift mode
keeps the same absolute budgets. The sign-off configuration of the group
(``signoff/lane_group.toml``) lists each of these budgets as a port entry.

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

The report ends with the budgets that the layout allows for each group of
pins, over every instance, mode and corner: a maximum must be at least the
top's largest share and at most what the group's own half leaves (the share
plus the flat slack of the same pin), and a minimum at most the top's
smallest share and at least what the group's own hold needs. A budget that
the top's share exceeds is a miss, listed in ``signoff/pending`` under
``budget_`` and the pin group's name, and a listed miss that the report no
longer finds fails the check.

With the 400 ps budgets on every pin, the routed top of the record "Top
sign-off with the sensor corridor kept clear" took more than 400 ps on
``in_data``, ``in_mask``, ``scan_in``, ``out_data``, ``out_valid`` and
``scan_out``, and needed ``out_data``, ``out_valid`` and ``scan_out`` held
after the clock, while every path through a group pin met the flat check
(setup slack 6.2 ps or more, hold 29.8 ps or more). The partition had been
closed against budgets that the top did not deliver. The budgets of the
table above come from that report, and the group is closed against them.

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
