Hand-off views, budgets and sensor checks
=========================================

The hand-off targets were run once on the layouts that the record "First
full pass at both levels" describes (``lane_group`` from 15:46, the top's ECO
from 17:29), against the sign-off runs of those layouts. No layout stage was
run again. The figures are preliminary, since the top's power grid is being
redesigned and both levels will be routed again.

Hand-off views
--------------

``make handoff`` wrote 14 files for ``lane_group`` and 20 for the top,
sensor views included. The extracted SPEF of each level is the same, line for
line but the date, as the sign-off run's. The top's GDS holds the partition
four times with its 441,003 instances and 304,892 shapes, and 258 of the
kit's cells, each with its layout.

The first timing run of the hand-off views disagreed with sign-off in two
places, and the constraints' writer was changed for both:

* Output port delays were first written from the reference register's early
  arrival for setup. Every output then read 51.3 ps worse than sign-off at
  the top's slow corner (49.3 ps on ``ring_clk``), exactly the spread between
  that register's late and early arrival. The timer takes the late arrival for
  a maximum delay at an output too, so the figures now do the same.
* In the partition's scan shift mode only 924 endpoints were timed, against
  26,688 at sign-off, because a clock gate whose ``SE`` is held at 1 passes
  no clock edge in the timer. With the scan flops' ``SE`` pins held instead
  of ``scan_en``, the endpoints matched, and the reference register became
  sign-off's one (the other one's late arrival had been 13.3 ps earlier).

``make handoff-timing`` then agreed with sign-off at every endpoint:

.. list-table::
   :header-rows: 1

   * - Level
     - Modes and corners
     - Endpoints each
     - Largest difference (ps)
     - Worst setup / hold, hand-off and sign-off (ps)
   * - ``sfu``
     - func and shift, SS TT FF
     - 36,793
     - 0.0014
     - 17.646 / 8.034 and 17.646 / 8.034
   * - ``lane_group``
     - func and shift, SS TT FF
     - 26,688
     - 0.0069
     - 21.832 / 9.613 and 21.832 / 9.613

Sensor
------

``make check-sensor`` on the final top:

.. code-block:: text

    check_sensor: PASS no cell in the 4 um halo: 0 cells
    check_sensor: PASS sensor signal nets: 18 nets on 18 pins (plan 18)
    check_sensor: PENDING only the sensor's nets on M1 to M6 over the sensor and halo (sensor_keepout_routing_sfu): 12 other nets of 51648 routed: _02342_ (M4 M5), clknet_7_1_0_ring_clk (M4 M5), ...
    check_sensor: PASS u_sensor/trim[3] hold: slack 21.6 ps (func, fast; 25 ps hold)
    check_sensor: PASS u_sensor/temperature[1] hold: slack 59.1 ps (func, fast; 60 to 180 ps after ring_clk)

The 12 nets run on M4 between y = 99.76 and 100.76 um, with stubs on M5,
inside the 4 um halo (its edge is at 100.83 um). The keep-out leaves M4 and
M5 open over the sensor's pin row for its own pins, and the router used that
corridor for other nets too. The floorplan check looks at the placed layout,
which has no wires, so this was not seen before. The miss is pending. The
corridor must be closed to other nets in the rebuilt top.

Budgets
-------

``make budget-report`` ran flat timing at SS and FF in both modes. Flat setup
and hold pass everywhere (9.1 ps and 7.6 ps worst), and every path through a
group pin meets the flat check. Against the partition's budgets, 50 rows of
the four tables missed:

.. list-table::
   :header-rows: 1

   * - Pins
     - Worst top share, max at SS (ps)
     - Worst top share, min (ps)
     - Budget (ps)
   * - ``out_valid``
     - 538.3
     - -3.2 (FF)
     - 400 / 0
   * - ``scan_out``
     - 533.9
     - -14.6 (FF)
     - 400 / 0
   * - ``out_data``
     - 488.3
     - -24.8 (FF)
     - 400 / 0
   * - ``in_data``
     - 448.9
     - 56.4
     - 400 / 20
   * - ``scan_in``
     - 428.4
     - 22.8
     - 400 / 20
   * - ``rst_n``
     - 400.8
     - 62.1
     - 400 / 20

Six pending rows (``budget_*``) list them. The report's last table gives
the budgets that the layout allows. No single maximum fits ``scan_out`` and
no single minimum fits ``scan_in``, and the ``in_data`` maximum must lie
between 448.9 and 451.9 ps. The budgets were not changed, because a new
budget redoes both layouts, and the report of the rebuilt top is the one to
derive them from.

Failing inputs
--------------

``tests/faults/handoff.sh`` ran each new check on a known-bad input. All
five were caught:

.. code-block:: text

    faults: group_shape_missing caught, exit 1: handoff-gds: FAIL lane_group in .../sfu_group_short.gds differs from ...: 304891 against ...
    faults: sdc_figure_2ps caught, exit 2: handoff-timing: FAIL sfu func slow: 36793 endpoints, largest difference 2.0005 ps at u_port_in.port_data[183]$_DFF_P_/D; ...; 1115 endpoints off by more than 1 ps
    faults: cell_in_halo caught, exit 2: check_sensor: FAIL no cell in the 4 um halo (sensor_halo_cells_sfu): 1 cells: FILLER_0_11428
    faults: trim_hold_negative caught, exit 2: check_sensor: FAIL u_sensor/trim[0] hold (sensor_pin_timing_sfu): slack -5.0 ps (func, slow; 25 ps hold)
    faults: in_mask_budget_100ps caught, exit 1:   u_group0     8      100    334.9  -234.9    114.9       20    141.3   121.3    153.9  FAIL budget max

The 2 ps shift of the top's ``clk`` input figure left the worst setup and
hold slack unchanged, so only the comparison at each endpoint finds it.

Not run
-------

``make signoff`` was not run with the new targets in it. The hand-off Liberty
views were not read back into a top, and the sensor's setup slack at
``temperature`` is a lower bound taken from the capture registers' worst
paths, which start elsewhere.
