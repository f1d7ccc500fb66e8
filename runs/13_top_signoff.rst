Top sign-off after the detour ECO
=================================

The top was laid out again from its routed database with the ECO of
``12_top_eco.rst`` (commit ``d422d8d``; the layout inputs are those of
``4d0c71b``) and signed off whole. The partition's layout, views and sign-off
are those of ``11_clean_signoff.rst``, unchanged.

Runs
----

On the layout build of the working copy, 8 threads, from 04:16 to 05:13 UTC:

.. code-block:: text

    make eco LEVEL=sfu THREADS=8 && make finish LEVEL=sfu THREADS=8
    make signoff SIGNOFF_STEPS="run checks" SIGNOFF_LEVELS=sfu SIGNOFF_RUN_ARGS=--record THREADS=8

The second command ran ``signoff run signoff/sfu.toml --record`` (41 minutes;
``runs/signoff.csv`` holds its figures) and then the project's own checks of
the top and across both levels (16 minutes). The scan shift check of the top
failed in that run because the copied build held no scan shift run of the
partition since its layout; ``make scan-shift LEVEL=lane_group`` and then
``make scan-shift LEVEL=sfu`` were run after it and passed (8 and 41 chains).

Verdict
-------

.. code-block:: text

    PASS  slack        42 of 42 items passed, 108 s
    PASS  electrical   13 of 13 items passed, 108 s
    PASS  clocks       16 of 16 items passed, 483 s
    PASS  ir           2 of 2 items passed, 1580 s
    PASS  drc          3 of 3 items passed, 1874 s
            note: the deck ran on 227 of the die's 1134 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2456 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 1.1047e+05 (at most 93340) [open: 110,471 um2 ...]
    figures: ... die_area_um2=1.1047e+05 ... power_mw=770.32 period_ns=0.709 setup_slack_ns=0.000809 hold_slack_ns=0.006177 timed_endpoints=36800 ...
    SIGNOFF OPEN sfu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every check of the top passes except the die area goal, which stays open
with its three attempts. The top is not signed off for that reason alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``11_clean_signoff``
     - This run
   * - Setup at SS (func)
     - -11.4 ps, 3 endpoints
     - +0.8 ps (``u_sequencer.credit_return`` to ``held_count[6]``)
   * - Output setup at SS (func)
     - +26.0 ps
     - +25.6 ps (``scan_out[3]``)
   * - Hold at FF (func)
     - +6.2 ps
     - +6.2 ps (``op_data[377]`` to its port register)
   * - Slew at SS
     - 0.731 ns on 7 pins
     - 0.296 ns worst, 0 pins over 0.32 ns
   * - Port registers from their mean clock arrival
     - 18.2 ps at SS
     - 15.1 ps at SS, 14.0 at TT, 20.0 at FF
   * - Static IR drop, VDD and VSS
     - 1.37% and 1.36%
     - 1.37% and 1.36%
   * - Power at TT, workload
     - 770.3 mW
     - 770.3 mW
   * - Mutants, whole and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (the same two survivors)
   * - Branch coverage
     - 99.6%
     - 99.6% (234 of 235)

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``, ``check-vt-share``, ``check-flow`` (top)
     - pass
   * - ``scan-shift`` (top)
     - fail in the run (no partition shift run in that build), then pass:
       41 chains
   * - ``clock-report`` (top)
     - pass: clock pin slew 31.2 ps at TT, port registers within 12.4 ps of
       their mean
   * - ``check-sensor-drop``
     - pass: 0.206% on VDD and 0.275% on VSS at the sensor's pins
   * - ``flat-timing``
     - pass with one pending row: func slow setup -12.6 ps (TNS -80.9 ps) on
       the ``scan_out`` outputs, 0 unconstrained endpoints in all four
       sessions
   * - ``handoff``, ``handoff-timing``
     - pass: every endpoint of both levels, in both modes at all three
       corners, within 1 ps of the sign-off timing (top func slow setup
       0.809 against 0.809 ps)
   * - ``check-sensor``
     - pass: no cell in the halo, 0 other nets over the sensor, pin timing
       met (the closest is the hold slack of ``trim[3]``, 19.7 ps at FF)
   * - ``budget-report``
     - pass with eight pending rows, the top's share of the group paths up
       to 579.5 ps (``scan_out``) against 400 ps, and 19.2 ps below the 0 ps
       minimum on ``out_data`` at FF

What is left
------------

- The die area goal (110,471 against 93,340 um\ :sup:`2`).
- The routed top before its ECO is 92.8 ps short of setup; the cause, the
  far lanes' nets crossing the south half of group 0, is not fixed
  (``12_top_eco.rst``).
- Flat timing misses by 12.6 ps on the func-mode ``scan_out`` outputs, which
  the sign-off command reads at +25.6 ps (``12_top_eco.rst``).
- The partition's 400 ps port budgets, exceeded on eight pin groups.
- Setup at SS is met by 0.8 ps only.
