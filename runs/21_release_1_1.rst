Release 1.1 from a clean checkout
=================================

``make signoff SIGNOFF_RUN_ARGS=--record THREADS=8`` ran on a fresh clone of
commit ``ac332fb`` with an empty home folder, from 20:00:02 to 21:50:26 UTC
(6,624 s). The commit's layout inputs (RTL, constraints, flow scripts and
settings, sign-off configuration but the pending list) equal those of
release 1.0, commit ``8e05af8``, because the partition budgets derived in
``20_partition_budgets.rst`` were returned to the 400 ps ones. The run
rebuilt the same layouts: the group's final netlist and the top's final DEF
equal those of ``18_release_1_0.rst``, and the figures written by
``--record`` equal those already in ``runs/signoff.csv``.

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

The failed step is the top's run, open on the die area goal alone:

.. code-block:: text

    fail die_area_um2: 1.1047e+05 (at most 93340)
    flat-timing: PASS setup func slow: WNS 4.3 ps, TNS 0.0 ps
    flat-timing: PASS hold func fast: WNS 9.7 ps, TNS 0.0 ps
    budget-report: PASS with 6 pending rows: budget_in_data, budget_in_mask, budget_out_data, budget_out_valid, budget_scan_in, budget_scan_out
    sensor-drop: PASS sensor supply drop: worst 0.269% against 1.0%

Release run of the group
------------------------

Nothing is open at ``lane_group``, so ``signoff run signoff/lane_group.toml
--release --out build/signoff-release/lane_group`` ran in the same checkout
on the group that the run above built, from 20:04:12 to 20:42:58 UTC
(2,326 s), beside it:

.. code-block:: text

    figures: ... setup_slack_ns=0.021832 hold_slack_ns=0.009613 ...
    SIGNOFF PASS lane_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top has its area goal open, so no release run was made of it.

Figures
-------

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
   * - Static IR drop, worst rail
     - 0.23%
     - 1.30%
   * - Power, TT
     - 131.6 mW
     - 764.9 mW
   * - Cell area without macros
     - 5,218 um\ :sup:`2`
     - 6,931 um\ :sup:`2`

A clean clone of ``7cbc248``, whose layout inputs are the same, passed CI
(``.ci/run`` with an empty home folder) with 35 of 35 steps in 1,799 s,
beside this run.
