Whole sign-off from a clean checkout, with the detour ECO
========================================================

``make signoff SIGNOFF_RUN_ARGS=--record THREADS=8`` ran on a fresh clone of
commit ``cd59f9d`` with an empty home folder, from 06:04 to 08:11 UTC
(7,643 s). It built both levels from the committed files, the top with the
detour ECO of ``12_top_eco.rst``, ran the sign-off command whole on each level
and then the project's own checks.

.. code-block:: text

    signoff-lane_group SIGNOFF PASS lane_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    signoff-sfu SIGNOFF OPEN sfu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The figures that the two runs wrote to ``runs/signoff.csv`` equal those of
``11_clean_signoff.rst`` for ``lane_group`` and those of
``13_top_signoff.rst`` for ``sfu``, digit for digit, so the layouts of those
records are rebuilt exactly by make. The top's only open item is the die
area goal (110,471 against 93,340 um\ :sup:`2`).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Flow, both levels to GDS
     - 06:04 to 06:29
     - done
   * - ``signoff run signoff/lane_group.toml --record``
     - 06:29 to 07:04
     - ``SIGNOFF PASS``, setup +21.8 ps, hold +9.6 ps
   * - ``signoff run signoff/sfu.toml --record``
     - 07:04 to 07:46
     - ``SIGNOFF OPEN``, setup +0.8 ps, hold +6.2 ps
   * - Floorplan, Vt share, flow results, scan shift and clock report of
       each level
     - 07:46 to 07:53
     - all pass; clock pin slew at TT 32.4 ps in the group and 31.2 ps at
       the top
   * - Sensor supply drop
     - 07:53
     - pass, 0.275% worst
   * - Flat timing
     - 07:53
     - pass with ``flat_timing_setup_func_slow`` pending (-12.6 ps)
   * - Hand-off views and their timing, sensor, budget report
     - 07:53 to 08:11
     - all pass; the budget report with its eight pending rows

The target's summary line reads "18 steps, 1 failed", because it counts an
open verdict as a failed step.

The partition's release run was not repeated: its layout and configuration
are those of ``11_clean_signoff.rst``, where ``--release`` passed. The top
cannot be released while its area goal is open.
