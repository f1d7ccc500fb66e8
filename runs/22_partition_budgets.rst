Partition budgets with hold minimums by corner, tried on both levels
===================================================================

``20_partition_budgets.rst`` derived the partition's port budgets from the
routed top, closed the group against their maximums, and found two causes
that kept them out of the release: the output hold minimums that the top
needs could not be given as one figure for both corners, and the top built on
the rebuilt group did not route clean at channel A's south end. This record
gives the budgets a minimum for each corner, carries both levels through the
post-route ECO on them, and reads the result with the sign-off command's
timing checks, flat timing and the budget report. The top then closed, but
flat timing and the budget report on it did not, so the layout inputs went
back to those of release 1.1 (commit ``3a35d9c``) and the change is kept as
``runs/attempts/22_budgets_adopted.patch`` (against ``ac332fb``). All runs
here are ``make`` at ``THREADS=8`` in working trees, on the commits named.

Hold minimums by corner
-----------------------

The group's result registers stand behind their own clock gate and are
clocked after the group's mean at SS and before it at FF, and the top's
return registers need the results held about twice as long at SS as at FF
(``doc/constraints.rst``, "Hold budgets by corner"). The constraints
(commit ``302ed0c``) give the outputs -60, -40 and -12 ps at SS and -35, -20
and -18 ps at FF and TT on ``out_data``, ``out_valid`` and ``scan_out``. A
one-corner session takes its corner's figures: in the sign-off command's
sessions the corner's role, elsewhere the loaded libraries. The flow, which
loads both corners, takes the fast corner's.

The sign-off command's constraints as read show the two figures, for example
at ``out_data[147]``:

.. code-block:: text

    timing/func/SS/effective.sdc: set_output_delay -0.060000 -clock [get_clocks {clk}] -min ... [get_ports {out_data[147]}]
    timing/func/FF/effective.sdc: set_output_delay -0.035000 -clock [get_clocks {clk}] -min ... [get_ports {out_data[147]}]
    timing/func/TT/effective.sdc: set_output_delay -0.035000 -clock [get_clocks {clk}] -min ... [get_ports {out_data[147]}]

The group
---------

The group built from ``302ed0c`` (with the derived maximums and a buffer at
each scan input) took 91 s to its views. Its flow's final report read
-10.8 ps of setup at ``out_data[113]`` behind a hold buffer. The sign-off
command's slack and electrical checks
(``signoff run signoff/lane_group.toml --only slack,electrical``, 67 s)
passed:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 66 s
    PASS  slack        36 of 36 items passed, 66 s
    figures: period_ns=0.709 setup_slack_ns=0.001056 hold_slack_ns=0.008724

The worst setup paths run from ``in_mask[5]`` to its lane's input clock gate
(+1.1 ps) and from ``in_data[102]`` (+2.3 ps); the worst hold is inside lane 5
(+8.7 ps) and at ``out_data[147]`` at FF (+9.1 ps). The whole sign-off of that
group failed on ``record`` alone, because its figures differ from those
recorded for release 1.0:

.. code-block:: text

    FAIL  record       18 of 20 items passed, 0 s
            fail setup_slack_ns: 0.001056, recorded as 0.021832 (within 0.0142)
            fail wire_length_um: 2.1213e+05, recorded as 2.0555e+05 (within 4.11e+03)
    SIGNOFF FAIL lane_group (not signed off): 27 passed; failed: record; ...

The top
-------

The top on that group routed clean where the trial of
``20_partition_budgets.rst`` had not:

.. list-table::
   :header-rows: 1

   * - Top
     - Congestion at global route
     - WNS at global route (ps)
     - Detailed route
   * - Release 1.0 (group with 400 ps budgets)
     - 301
     - -113.4
     - clean
   * - Trial of ``20_partition_budgets.rst`` (``f1ede24``)
     - 975
     - -97.2
     - 30 violations at channel A's edges, on M6
   * - This group
     - 858
     - -146.1
     - clean in 374 s

The congestion figure is the sum over the global router's report; most of it
lies at the west bar's north end (672 of 858), and channel A's south end
holds 9 (40 in the trial). The trial's violations were shorts and end-of-line
spacing between M6 wire ends at x = 169.4 to 170.0 um and 175.2 to 175.5 um,
where the buses across group 0 drop into the repeaters of channel A's west
column.

The post-route ECO then left setup 60.9 ps short. The worst path runs from
group 2's hub return register to the west bar's output register
(``u_port_out.res_data[637]``): the ECO's hold repair, which found no hold
miss, had padded 1,552 endpoints that meet hold narrowly, adding 823 buffers
and sizing 714 cells, and one of them turned a repeater of that path from a
BUFx2 into a delay cell (HB1xp67). Release 1.0's ECO had padded 409 endpoints
with 257 buffers. Each change below was run on the same routed top, ECO
stage only:

.. list-table::
   :header-rows: 1

   * - ECO
     - Setup WNS at SS, repair's estimate (ps)
     - Setup WNS at SS after routing (ps)
     - Result
   * - As in release 1.0: one round
     - -5.4
     - -60.4
     - routed clean; hold +9.3 ps
   * - Setup repaired again after hold, one round
     - +0.9
     - -5.3
     - stopped: one net routed over the sensor after the keep-out round
   * - The same, two rounds, up to three keep-out tries
     - +0.9
     - not reached
     - stopped by hand in the second round's last routing pass, after 4, 7
       and 6 router violations in the ones before, at the west bar's north
       end (x = 0 to 14 um, y = 120 to 133 um) and channel A's west edge
   * - Hold repair only where hold misses its 5 ps margin, two rounds
     - -5.4, then -45.4
     - -45.3, then -45.4
     - routed clean; worst path ``op_valid`` to ``u_port_in.port_valid``
       through a BUFx2 driving 27 fF at 181 ps of slew
   * - The same, with the repair valuing 1% of the period at 20% of area
     - -5.4, then +5.0
     - -53.6, then -33.5
     - routed clean; five output registers of the far groups' return path
       miss, -33.5 ps worst (``u_port_out.res_data[689]``)
   * - The same, four rounds
     - -5.4, +5.0, +4.9, then +4.8
     - -53.6, -34.6, -10.5, then -2.4
     - routed clean, the sensor's keep-out after a second try; one output
       register of the far groups' return path misses by 2.4 ps

Each round's repair meets its estimate, and routing the nets that it changed
takes 30 to 50 ps back on other paths into the west bar. The west bar's
north end is where the global router's congestion lies on this top (672 of
858, against 188 of 301 on release 1.0's top), and the return path from the
hub to the west bar's output registers starts 99 ps after its end is
clocked at SS (546.7 against 447.7 ps), as on release 1.0's top, where it
closed with 4.3 ps.

Two causes, and the top that closed
-----------------------------------

Every routing pass that left violations on these tops left them at channel
A's west edge, on M6 at x = 169.4 to 170.0 um, between the ends of wires
that cross group 0 from the west bar and drop into channel A's repeaters.
The core grid's M5 straps (2.16 um pitch) stand as a VDD and VSS pair at
x = 169.56 to 169.87 um, 0.22 to 0.53 um east of group 0's edge, so those
wires had a single M5 track column, east of the pair, to drop onto. The
trial's hook after the power grid removes the straps and their vias within
0.7 um of group 0's east edge (84 shapes); the channel keeps the pairs at
171.72 and 173.88 um.

The return path's late start is the tree's: the far groups' hub return
stage hangs on leaves about 100 ps later than the west bar's registers. The
trial clocks those 514 registers one buffer level early, each leaf's share
from a BUFx12 on the input net of the leaf's driver (40 buffers), before the
repair after the tree.

With both, and the ECO of the last row above (commit ``41ffd11``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global route
     - 566 congestion (359 at the west bar's north end), WNS -96.5 ps
   * - Detailed route
     - clean in 114 s
   * - ECO
     - -60.3 ps before, -6.5 ps after the first round, +14.5 ps after the
       second; hold +6.1 ps at FF; no router violation; 2 minutes
   * - Sign-off command, ``--only slack,electrical,clocks``
     - all pass: setup +13.7 ps, hold +5.4 ps

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 130 s
    PASS  slack        42 of 42 items passed, 131 s
    PASS  clocks       16 of 16 items passed, 546 s
    figures: period_ns=0.709 setup_slack_ns=0.013731 hold_slack_ns=0.005387

Flat timing and the budget report on it
---------------------------------------

``make budget-report`` on those layouts (flat timing of both levels, then
the budgets) failed:

.. code-block:: text

    flat-timing: func slow: setup WNS -7.4 TNS -19.7, hold WNS 21.0 TNS 0.0, ...
    flat-timing: func fast: setup WNS 180.2 TNS 0.0, hold WNS 6.1 TNS 0.0, ...
    u_group2/gen_lane[7].u_lane.u_table.u_main.u_macro/addr_in[0] (fakeram_256x64) 1167.75 1175.13   -7.38 (VIOLATED)
    u_group0/gen_lane[4].u_lane.u_table.u_main.u_macro/addr_in[0] (fakeram_256x64) 1139.95 1146.56   -6.62 (VIOLATED)

    in_func[*] (input)
      u_group3     2      400    418.6   -18.6     85.0       20    346.2   326.2    362.4  FAIL budget max
    out_data[*] (output), slow
      u_group0   256      520    277.4   242.6    278.4      -60    -76.5   -16.5     29.3  PENDING budget_out_data
    out_data[*] (output), fast
      u_group0   256      520    139.3   380.7    481.5      -35    -44.1    -9.1      8.7  PENDING budget_out_data
    scan_out[*] (output), slow
      u_group1     8      545    571.6   -26.6     44.0      -12    -17.7    -5.7     59.4  PENDING budget_scan_out
    budget-report: FAIL, 6 rows miss a budget or the flat check

The misses inside the groups are table SRAM address paths, which the
group's own sign-off met (its worst setup path anywhere was +1.1 ps; the
address paths' own figure there was not read). On the pins, the top built on the rebuilt group takes shares
that differ from those of release 1.0's top, from which the budgets were
derived: group 3's ``in_func`` 418.6 ps against 400, group 1's ``scan_out``
571.6 ps against 545, and group 0's results held 76.5 ps at SS and 44.1 ps
at FF against 60 and 35. For ``out_data`` at FF and ``scan_in`` at SS the
report finds no single figure that fits every instance. The inputs, masks
and ``out_valid`` now meet their budgets, so four of the six pending rows
would have gone, and two new misses (``in_func``, and the flat check) come.

The report's last table gives the budgets that this pair of layouts would
allow, over every instance and both modes (ps):

.. code-block:: text

    Pins             Direction Corner     Max           Allowed    Min           Allowed
    in_data[*]       input     slow       495    459.9 to 474.8     20      5.4 to 138.4
    in_func[*]       input     slow       400    418.6 to 499.3     20     -9.4 to 205.4
    out_data[*]      output    fast       520    290.7 to 609.1    -35              none
    out_data[*]      output    slow       520    518.2 to 529.7    -60    -85.5 to -76.5
    scan_in[*]       input     slow       495              none     20     40.4 to  59.7
    scan_out[*]      output    slow       545    571.6 to 583.1    -12    -53.9 to -17.7

``in_func``, ``scan_out`` and the slow ``out_data`` minimum have room. The
fast ``out_data`` minimum has none: group 0's results must be held 44.1 ps
at FF, and the group holds another instance's for less, while at SS the
``out_data`` maximum leaves the group only 11.5 ps over the top's share. Hold
delay at FF costs about as much again at SS, so the two meet only if the
result registers, now clocked after the group's mean at SS and before it at
FF behind their own clock gate, are clocked at the mean at both corners.

The layout inputs were therefore returned to those of release 1.1. The next
step is that change to the group's output clocking, then budgets derived
again from the top that the rebuilt group gives, with setup margin on the
group's SRAM address paths (its flow repairs to 0 ps), iterated until the
group and the top agree.

Not run
-------

No whole sign-off of either level ran on these layouts, nor the own checks
besides the budget report and flat timing. The early clock and the strap
removal were judged only on the top built on the rebuilt group, not on
release 1.1's.

Release 1.1's layouts again
---------------------------

Commit ``1e2f7c3`` has release 1.1's layout inputs, with the budget report
reading each corner's constraints as read and its fault test copying both
corners' files. ``make signoff SIGNOFF_RUN_ARGS=--record THREADS=8`` on a
fresh clone of it, with an empty home folder, ran from 02:26:30 to 04:33:14
UTC (7,604 s), beside CI. It rebuilt the same layouts (the top's final DEF
and the group's final netlist equal those of ``21_release_1_1.rst``), and
``--record`` left ``runs/signoff.csv`` as it was:

.. code-block:: text

    signoff: PASS signoff-lane_group: SIGNOFF PASS lane_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    signoff: FAIL signoff-sfu: SIGNOFF OPEN sfu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    flat-timing: PASS setup func slow: WNS 4.3 ps, TNS 0.0 ps
    flat-timing: PASS hold func fast: WNS 9.7 ps, TNS 0.0 ps
    budget-report: PASS with 6 pending rows: budget_in_data, budget_in_mask, budget_out_data, budget_out_valid, budget_scan_in, budget_scan_out
    signoff: 18 steps, 1 failed

The 16 other steps (the project's own checks) passed. CI on a fresh clone of
the same commit (``.ci/run``, empty home folder) passed 35 of 35 steps in
1,939 s (02:26:32 to 02:58:51 UTC), the fault checks among them.
