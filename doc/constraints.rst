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

The timer removes the clock path that the reference register shares with the
port register (clock reconvergence pessimism), so the 5% derates apply only
below the buffer where their clock paths part. At the top's slow corner that
buffer is about 290 ps into a 570 ps insertion, and the credit was 42 ps on a
result port. A port register clocked on the reference register's own
branch therefore loses least to the derates.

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
group 1, and one in the hub feeds group 3, across 141 um of another group and
an 8.4 um channel on M6. With clock-to-output of the launching register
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
