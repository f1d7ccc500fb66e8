Whole sign-off from a clean checkout, with the new west bar
===========================================================

``make signoff SIGNOFF_RUN_ARGS=--record THREADS=8`` ran on a fresh clone of
commit ``9791d0e`` with an empty home folder, from 10:41 to 12:40 UTC
(7,119 s). It built both levels from the committed files, the top with the
pin order, west bar and ECO of ``15_west_bar.rst``, ran the sign-off command
whole on each level and then the project's own checks.

.. code-block:: text

    signoff-lane_group SIGNOFF PASS lane_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    signoff-sfu SIGNOFF OPEN sfu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's final netlist and DEF equal those of the working build that
``15_west_bar.rst`` describes. The partition's layout and figures are those
of ``11_clean_signoff.rst``.

Top figures
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of ``13_top_signoff.rst``
     - This run
   * - Setup, SS
     - +0.8 ps
     - +5.0 ps, ``u_return.gen_group[2].gen_far.u_hub.out_data[5]`` to
       ``u_port_out.res_data[517]``
   * - Hold, FF
     - +6.2 ps
     - +8.0 ps
   * - Output setup, SS
     - +25.6 ps
     - +60.3 ps
   * - Worst slew, SS
     - 296 ps
     - 289 ps
   * - Port registers from their mean clock arrival, SS / TT / FF
     - 15.1 / 14.0 / 20.0 ps
     - 10.7 / 6.8 / 8.7 ps
   * - Static IR drop, VDD / VSS
     - 1.37% / 1.36%
     - 1.15% / 1.30%
   * - Sensor supply pins, VDD / VSS (``make check-sensor-drop``)
     - 0.21% / 0.28%
     - 0.20% / 0.27%
   * - Power, TT
     - 770.3 mW
     - 764.9 mW
   * - Cell area without macros
     - 7,168 um\ :sup:`2`
     - 6,931 um\ :sup:`2`
   * - Flat timing, func setup at SS (``make flat-timing``)
     - -12.6 ps on ``scan_out``
     - +4.3 ps

Own checks
----------

Sixteen of the eighteen steps passed. Two failed:

.. code-block:: text

    check_sensor: FAIL only the sensor's nets on M1 to M6 over the sensor and halo (sensor_keepout_routing_sfu): 3 other nets of 51935 routed: net27846 (M4 M5), net28045 (M4 M5), net3130 (M4 M5)
    STALE pending row budget_in_func: nothing fails under it
    STALE pending row budget_rst_n: nothing fails under it
    budget-report: FAIL, 2 rows miss a budget or the flat check

The three nets are repeater nets that cross the sensor on M7, north to south.
Detailed routing brought each down from M7 into the corridor over the
sensor's pin row, moved it one track on M4 beside the pins and took it back
up, where the corridor is open on M4 and M5 for the sensor's own nets. The
specification allows no other signal on M1 to M6 over the sensor or its
halo, so this is a miss of the layout. The post-route ECO now routes such
nets again with the corridor's free M5 tracks blocked for that round
(``flow/scripts/eco.tcl``), and ``17_top_signoff.rst`` signs the repaired
layout off.

Flat timing now passes in every session, so its pending row
``flat_timing_setup_func_slow`` is stale, and the budgets of ``in_func`` and
``rst_n`` are met; the three rows are removed. The other budget rows stand,
with figures from the repaired layout.
