Top sign-off with the sensor corridor kept clear
================================================

The top of ``16_clean_signoff.rst`` was repaired by the ECO of commit
``4b31b61``, which routes again any net other than the sensor's that runs
on M1 to M6 over the sensor or its halo, and signed off whole. The layout
inputs are those of ``9791d0e``. The partition is that of
``11_clean_signoff.rst``, unchanged.

Runs
----

On the layout build of the working copy, 8 threads, from 12:45 to
13:49 UTC:

.. code-block:: text

    make finish LEVEL=sfu THREADS=8
    make signoff SIGNOFF_STEPS="run checks" SIGNOFF_LEVELS=sfu SIGNOFF_RUN_ARGS=--record THREADS=8

The ECO's log for the new round:

.. code-block:: text

    eco: 3 other nets over the sensor or its halo
    eco: 0 router violations
    eco: sensor round slow setup WNS 4.3 ps, TNS 0.0 ps; hold WNS 20.0 ps, TNS 0.0 ps
    eco: sensor round 0 slew and 0 capacitance violations

On the first try the round only closed the region to global routing, and
detailed routing still took two of the three nets into the corridor; the ECO
stopped with ``eco: 2 other nets still over the sensor: net3130 net27846``.
Blocking the corridor's M5 tracks outside the sensor's own wires for the
round kept all three on M7.

Verdict
-------

.. code-block:: text

    PASS  slack        42 of 42 items passed, 171 s
    PASS  electrical   13 of 13 items passed, 170 s
    PASS  clocks       16 of 16 items passed, 647 s
    PASS  drc          3 of 3 items passed, 2318 s
    PASS  ir           2 of 2 items passed, 2887 s
    OPEN  goals        3 of 4 items passed, 0 s
    figures: ... cell_area_um2=6931.3 wire_length_um=1.1101e+06 power_mw=764.91 period_ns=0.709 setup_slack_ns=0.004997 hold_slack_ns=0.008035 ...
    SIGNOFF OPEN sfu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

.. code-block:: text

    pass setup/func/SS: 0.004997 ns (at least 0), u_return.gen_group[2].gen_far.u_hub.out_data[5]$_DFFE_PP_/QN to u_port_out.res_data[517]$_DFFE_PP_/D
    pass output_setup/func/SS: 0.060267 ns (at least 0), u_group1/scan_out[5] to scan_out[13]
    pass hold/func/FF: 0.008035 ns (at least 0), u_port_in.port_data[166]$_DFF_P_/QN to u_return.gen_group[0].gen_near.u_west_second.out_data[150]$_DFFE_PP_/SI
    pass slew/func/SS: 0 pins over; worst rebuffer5114/A 0.2886 ns (at most 0.32)
    pass port_skew/func/SS/clk: 0.010691 ns (at most 0.03545); 0 of 2151 port registers over
    pass drop/VDD: 1.1539 % (at most 1.6), 8.08 mV at rebuffer4329 (170.478, 15.93)
    pass drop/VSS: 1.3033 % (at most 1.6), 9.12 mV at u_queue.u_fields.u_macro (23.34, 88.656)

The figures equal those of ``16_clean_signoff.rst`` but the wire length,
which the three rerouted nets shorten by 45 um.

Own checks
----------

All eleven of the top's own checks passed (``build/signoff-all``); the
run's one failed step is the command's ``SIGNOFF OPEN`` verdict.

.. code-block:: text

    check_sensor: PASS only the sensor's nets on M1 to M6 over the sensor and halo: 0 other nets of 51935 routed
    sensor-drop: PASS sensor supply drop: worst 0.269% against 1.0%
    flat-timing: PASS setup func slow: WNS 4.3 ps, TNS 0.0 ps
    handoff-timing: PASS sfu, every endpoint of 6 modes and corners within 1 ps
    budget-report: PASS with 6 pending rows: budget_in_data, budget_in_mask, budget_out_data, budget_out_valid, budget_scan_in, budget_scan_out
    clock-report: port registers: 2151, furthest 6.1 ps from the mean at u_port_in.port_data[433]$_DFF_P_/CLK, 0 over 30 ps
    check_vt_share: PASS SLVT share 10.98% (limit 25%)
    scan-shift: 41 passed, 0 failed

The sensor's pins have at least 17.3 ps of hold (``enable``, fast corner)
and 1,667.7 ps of setup. Flat timing meets setup and hold in both modes at
both corners, with 0 unconstrained endpoints, so its pending row is gone.
The budget report finds the top's share over the partition's 400 ps on six
groups of pins, most of all ``scan_out`` (532.6 ps at SS) and ``out_valid``
(526.3 ps), and ``out_data`` must be held up to 47.7 ps past the 0 ps
minimum; the rows in ``signoff/pending`` carry these figures.

Not run
-------

The partition was not signed off again, since its layout is that of
``11_clean_signoff.rst``. The whole ``make signoff`` from a clean checkout
was last run on ``9791d0e`` (``16_clean_signoff.rst``), before this ECO
round, and was not run on ``4b31b61``. The continuous integration run on a
clean clone of ``4b31b61`` (35 steps passed, 2,061 s) built the top again,
and its final netlist and DEF equal those signed off here, so the figures
above are those of the layout that a clean checkout builds.
