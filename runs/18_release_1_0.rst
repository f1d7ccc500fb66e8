Release 1.0 from a clean checkout
=================================

``make signoff SIGNOFF_RUN_ARGS=--record THREADS=8`` ran on a fresh clone of
commit ``8e05af8`` with an empty home folder, from 17:09:00 to 19:03:51 UTC
(6,891 s). It built both levels from the committed files, the top with its
post-route ECO and sensor round, ran the sign-off command whole on each level
and then the project's own checks.

.. code-block:: text

    signoff: PASS signoff-lane_group: SIGNOFF PASS lane_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    signoff: FAIL signoff-sfu: SIGNOFF OPEN sfu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: PASS check-floorplan/lane_group: exit 0
    signoff: PASS check-vt-share/lane_group: exit 0
    signoff: PASS check-flow/lane_group: exit 0
    signoff: PASS check-floorplan/sfu: exit 0
    signoff: PASS check-vt-share/sfu: exit 0
    signoff: PASS check-flow/sfu: exit 0
    signoff: PASS scan-shift/lane_group: exit 0
    signoff: PASS clock-report/lane_group: exit 0
    signoff: PASS scan-shift/sfu: exit 0
    signoff: PASS clock-report/sfu: exit 0
    signoff: PASS check-sensor-drop: exit 0
    signoff: PASS flat-timing: exit 0
    signoff: PASS handoff: exit 0
    signoff: PASS handoff-timing: exit 0
    signoff: PASS check-sensor: exit 0
    signoff: PASS budget-report: exit 0
    signoff: 18 steps, 1 failed

The failed step is the top's sign-off run, whose verdict is open on the die
area goal alone (``make signoff`` counts only a pass as passed):

.. code-block:: text

    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 1.1047e+05 (at most 93340)

The figures written by ``--record`` equal those of ``runs/signoff.csv``, so
the layouts are those of ``17_top_signoff.rst`` and ``11_clean_signoff.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane_group``
     - ``sfu``
   * - Setup slack, SS
     - +21.8 ps
     - +5.0 ps
   * - Hold slack
     - +9.6 ps
     - +8.0 ps
   * - Port registers from their mean clock arrival
     - 11.6 ps
     - 15.9 ps
   * - Static IR drop
     - 0.23%
     - 1.30% (worst rail)
   * - Power, TT
     - 131.6 mW
     - 764.9 mW
   * - Cell area without macros
     - 5,218 um\ :sup:`2`
     - 6,931 um\ :sup:`2`
   * - Flat timing, func setup at SS / hold at FF
     -
     - +4.3 / +9.7 ps
   * - Sensor supply pins
     -
     - 0.269% against 1%

The budget report passed with the six pending rows ``budget_in_data``,
``budget_in_mask``, ``budget_out_data``, ``budget_out_valid``,
``budget_scan_in`` and ``budget_scan_out`` of that commit, and the die area
goal and the utilization stayed listed in ``signoff/pending``. Release 1.0
therefore has ``lane_group`` signed off and ``sfu`` open on its area goal.
No ``signoff run --release`` was run on the top, because an open item fails
it.
