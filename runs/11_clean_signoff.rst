Whole sign-off from a clean checkout
====================================

``make signoff`` ran as one target on a fresh clone of commit ``3772b2d``,
with the locked limits beside it, an empty home folder and
``THREADS=8 SIGNOFF_RUN_ARGS=--record``. It rebuilt both levels from
synthesis to GDS (the top through its post-route ECO), ran the sign-off
command whole on each level, and then the project's own checks. The option
``--record`` wrote each level's figures to ``runs/signoff.csv``, which is
committed from this run. The release run of the partition ran beside it.

.. list-table:: Times (UTC, 26 December)
   :header-rows: 1

   * - Step
     - Start
     - End
   * - Partition flow to GDS and views
     - 00:24
     - 00:26
   * - Top flow to GDS, ECO included
     - 00:26
     - 00:46
   * - ``signoff run signoff/lane_group.toml --record``
     - 00:46
     - 01:30
   * - ``signoff run signoff/sfu.toml --record``
     - 01:30
     - 02:13
   * - The project's own checks
     - 02:13
     - 02:39
   * - ``signoff run signoff/lane_group.toml --release`` (beside the above)
     - 00:28
     - 01:34

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS lane_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL sfu (not signed off): 25 passed; failed: ir, slack, electrical; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lane_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults   (--release)

The top's three failures:

.. code-block:: text

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 7 pins over; worst rebuffer29152/A 0.7309 ns (at most 0.32), rebuffer5740/A 0.6111 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed
        fail setup/func/SS: -0.011351 ns (at least 0), u_queue.u_near.issue_data[362]$_DFFE_PP_/QN to u_group1/in_data[106]; 3 of 17275 endpoints miss, by 0.01655 ns in all
    FAIL  ir           2 of 3 items passed
        fail pending/*: nothing fails under the pending row sfu:ir: remove the row

The static drop now passes, so ``ir`` failed only on its own pending row,
which is removed. The setup and slew misses come from long nets from the
west bar into group 1 that cross group 0 and detour at its west edge and in
channel A (``runs/10_west_congestion.rst``). The ECO took the routed top from
-92.8 ps to -15.0 ps in the flow's timing and stalled there, and it routes
nets over the slew bound again but cannot buffer them. A slew repair over the
whole top inside the ECO was tried afterwards, on a copy of this build: it
changed 12,605 nets and left 12,000 router violations, so it was dropped.
Both misses stand in ``signoff/pending`` with these figures, as does the
outline goal that ``goals`` leaves open. With those rows the top's verdict
would be OPEN, which this run did not show, because the rows were added
after it.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - lane_group
     - sfu
   * - Setup slack, SS / hold slack, FF
     - +21.8 ps / +9.6 ps
     - -11.4 ps / +6.2 ps
   * - Static IR drop, VDD / VSS (limit)
     - 0.23% / 0.16% (0.4%)
     - 1.37% / 1.36% (1.6%)
   * - Sensor supply pins, VDD / VSS (limit 1%)
     - -
     - 0.21% / 0.28% (``make check-sensor-drop``)
   * - Power
     - 131.6 mW
     - 770.3 mW, the groups included
   * - Lines / branches covered
     - 100% / 100%
     - 100% / 99.6%
   * - Mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 30 of 30 / 18 of 20
   * - Bench runs
     - 13 of 13
     - 15 of 15
   * - DRC windows run
     - 47 of 234
     - 227 of 1,134

The DRC deck runs on sampled windows of each die, as its notes say, so DRC
is clean on those windows only.

The project's own checks
------------------------

.. code-block:: text

    signoff: 18 steps, 5 failed

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, Vt share, flow results, scan shift, clock report, both
       levels
     - passed, except the top's floorplan check (below); SLVT 12.0% in a
       group and 10.8% flat over 189,872 cells; 41 top and 8 partition
       chains flushed; clock-pin slew 31.2 ps at TT at the top and 32.4 ps
       in a group; port registers within 12.4, 18.2 and 16.3 ps of their
       mean at TT, SS and FF
   * - Floorplan, top
     - failed on the sensor's M4 corridor, which the check still wanted
       open to the halo's edge while the keep-out now closes it above the
       pin row. The check was brought to the new rule afterwards; it passes
       on this layout and fails on that of ``runs/09_full_pass.rst``.
   * - Sensor supply drop
     - passed: 0.21% on VDD, 0.28% on VSS against 1%
   * - Flat timing across both levels
     - failed: setup -15.1 ps at SS in func (TNS -123.3 ps), the paths of
       the top's slack miss; hold +5.7 ps at FF; shift met. Listed since.
   * - Hand-off views, and their timing alone against sign-off
     - passed: 14 files for the partition, 20 for the top, every endpoint
       within 1 ps of sign-off
   * - Sensor (halo, keep-out routing, views, pin timing)
     - failed only on its own pending row, now stale: no net other than
       the sensor's 18 crosses the keep-out, so the closed M4 corridor
       works. Worst pin slack 69.9 ps of hold at ``temperature[9]``.
   * - Partition budgets against flat timing
     - failed: ``in_func`` (448.3 ps) and ``in_mask`` (417.7 ps) of group 1
       exceed the 400 ps input budget, besides the rows already pending.
       The budget rows were brought to this run's figures and these two
       added. ``rst_n`` of group 1 takes exactly its 400 ps in func.


Not run in this pass: a second whole run of the top with the new pending
rows, and the top's release run, since the top has open items.
