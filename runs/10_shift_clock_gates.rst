Shift mode behind the clock gates
=================================

The flow-results check (``make check-flow``) of the routed ``lane_group`` of
``09_full_pass`` passed in functional mode but found 11,608 unconstrained
endpoints in shift mode, listed as pending. The sign-off command's shift
sessions on the same layout found none, and every register clock pin had a
clock there.

.. code-block:: text

    check-flow: FAIL shift constrained endpoints: 11608 unconstrained, first: out_data[0]
    check-flow: PASS shift setup slow (extracted): WNS 9345.3 ps, TNS 0.0 ps,
        worst at gen_input[2].u_clock_gate.u_icg/ENA
    check-flow: PASS shift hold fast (extracted): WNS 13.7 ps, TNS 0.0 ps,
        worst at gen_lane[2].u_lane.valid[4]$_DFF_P_/SI

Cause
-----

The partition has 89 clock gates (``ICGx1_ASAP7_75t_R``) with 5,888
registers behind them. The kit's Liberty gives the CLK to GCLK path three
arcs: a fall arc with the condition ``(ENA) + (!ENA * SE)``, a fall arc with
``(!ENA * !SE)``, and an arc without a condition that carries both the rise
and the fall. The timer switches off an arc without a condition as soon as
another arc between the same pins has a condition that is true. In shift
mode the constraints hold ``scan_en`` at 1, which reaches every gate's SE, so
the first condition is true and the only rising arc is dropped.
``report_disabled_edges`` shows it on every gate:

.. code-block:: text

    gen_input[0].u_clock_gate.u_icg CLK GCLK constant SE=1
    gen_input[0].u_clock_gate.u_icg CLK GCLK when: !ENA*!SE constant SE=1

GCLK then has a falling edge only, and the rising-edge registers behind it
are neither launched nor captured. The same happens in any mode that holds a
gate's ENA at 1. In functional mode SE is 0 and ENA is free, so no condition
is true and the check was clean. The sign-off command times the gated
registers with its own copy of the kit's sequential libraries.

Fix
---

The check session now reads the sequential libraries with the condition of
the first fall arc removed (``clock_gate_view`` in the check's script). The
rising arc then stays on whenever ENA or SE is 1. A gate held shut (ENA and SE
at 0) still loses its rise, because the second condition is then true, so a
closed gate still shows up as unclocked registers. The session fails if a
library has clock gate cells but not exactly one such arc for each of them.

The constraints were not changed. The flow reads only the functional SDC, with
``scan_en`` left free, so its timing and repair were never affected. A change
to ``constraints/lane_group_shift.sdc`` would still have changed the
partition's layout inputs and forced a full layout run.

Results
-------

Both runs are the flow-results check on the same routed ``lane_group``
(``6_final``, extracted), before and after the fix.

.. list-table::
   :header-rows: 1

   * - Figure, shift mode
     - Before
     - After
   * - Unconstrained endpoints
     - 11,608
     - 0
   * - Setup WNS, slow corner
     - +9,345.3 ps (clock gate enable)
     - +9,315.5 ps
   * - Hold WNS, slow corner
     - +15.0 ps
     - +19.5 ps
   * - Hold WNS, fast corner
     - +13.7 ps
     - +9.8 ps
   * - Clock arrival used as the port reference
     - 225.66 ps
     - 231.04 ps
   * - Check verdict
     - 14 passed, 1 pending
     - 15 passed, 0 failed, 0 pending, 0 stale

The port reference moved because the mean clock arrival of the constraints
now covers the gated registers too, as it already did in functional mode.
This added 5.4 ps to the hold slack of the input paths. The fast-corner
hold of +9.8 ps is now a shift path between two gated registers, and it agrees
with the sign-off command's +9.6 ps at FF.

A fault case of ``tests/faults/flow_faults.sh`` holds one gate shut in shift
mode. The check then fails with 326 unconstrained endpoints:

.. code-block:: text

    check-flow: FAIL shift constrained endpoints: 326 unconstrained,
        first: gen_lane[0].u_lane.active[4]$_DFF_P_/SI

Not checked
-----------

The top's flow-results check was not run after the change. The top has no
clock gate outside its partitions, so its figures should not move. Only the
new case of the fault script was run, not the whole script.

Flat timing across both levels
-------------------------------

Flat timing was later made to count unconstrained endpoints in every session
and to fail on any (``scripts/flat_timing.tcl``), and it now reads the same
clock gate view (``scripts/clock_gate_view.tcl``, shared with the flow-results
check). On the layouts of ``11_clean_signoff`` the stock libraries already gave
0 unconstrained endpoints in both modes at both corners, because the timer that
runs flat timing switches off only the arc whose condition is true and keeps
the unconditioned rise. Slack did not change with the clock gate view (func
slow setup -15.1 ps, shift slow setup 186.2 ps, shift fast hold 5.7 ps). With
one clock gate held shut in the shift constraints the check fails as it should:

.. code-block:: text

    flat-timing: FAIL unconstrained shift slow: 370 endpoints, first: u_group0/gen_lane[0].u_lane.active[4]$_DFF_P_/SI (flat_timing_unconstrained_shift_slow)

That case is part of ``tests/faults/run.sh``.
