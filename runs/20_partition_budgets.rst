Partition budgets from the routed top
=====================================

The lane group had been closed against 400 ps on every port, set before the
top's layout. On the top of ``17_top_signoff.rst`` the budget report (``make
budget-report``) found the top taking more than that on six groups of pins,
and needing three groups of outputs held after the group's clock:

.. code-block:: text

    in_data[*] (input)
      Instance  Pins   Budget  Top max  Margin    Setup   Budget  Top min  Margin     Hold  Verdict
      u_group1   256      400    480.5   -80.5      6.2       20    259.0   239.0    299.3  PENDING budget_in_data
    out_data[*] (output)
      u_group0   256      400    363.2    36.8    159.7        0    -47.7   -47.7     65.5  PENDING budget_out_data
      u_group1   256      400    501.5  -101.5     24.8        0    115.3   115.3    237.5  PENDING budget_out_data

Each pin group got the top's largest share at SS over the four instances
plus margin, and the group was built again against it. Every group layout
below was checked with a timing script on the routed database (the flow's
own parasitics, the functional constraints read after them, both corners),
which reports the worst setup and hold slack through each group of pins.

First budgets: hold minimums on the outputs
-------------------------------------------

Commit ``6f8b02f`` set 500, 445 and 495 ps on ``in_data``, ``in_mask`` and
``scan_in`` (``scan_in`` with a 15 ps minimum), and 520 / -60, 545 / -40 and
550 / -20 ps on ``out_data``, ``out_valid`` and ``scan_out``. A clean
checkout of it, built by ``make signoff`` at 8 threads, gave a group that
missed setup in the flow's final report, and the run was stopped before
its sign-off:

.. code-block:: text

    wns max -14.98
    Startpoint: out_data[254]$_DFF_P_
      288.50 ^ out_data[254]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)   <- behind u_output_gate
      375.48 v hold8583/Y (BUFx2_ASAP7_75t_SL)
      405.35 v hold17462/Y (BUFx2_ASAP7_75t_R)
      428.31 v out_data[254] (out)
      943.76 ^ gen_lane[2].u_lane.u_tree.first_row[4]$_DFF_P_/CLK   <- reference register
     -520.00  output external delay
      -14.98  slack (VIOLATED)

.. list-table:: Worst slack through each group of pins (ps)
   :header-rows: 1

   * - Pins
     - Setup
     - Hold
   * - ``in_data``, ``in_mask``, ``in_valid``, ``scan_in``
     - +9.0 or more
     - +13.5 or more
   * - ``out_data``
     - -14.2
     - -29.3 (FF)
   * - ``out_valid``
     - +12.9
     - -16.2 (FF)
   * - ``scan_out``
     - -2.5
     - -4.6 (FF)

The inputs closed. The outputs could not, for one cause. The result
registers stand behind their own clock gate (``u_output_gate``) and its two
buffer levels, and are clocked 54 ps after the reference register at SS
(288.5 against 234.8 ps) but 18 ps before it at FF (131.1 against
149.5 ps). A minimum of -60 ps therefore needs about 43 ps of hold delay at
FF, which the flow inserted and which costs about 50 ps at SS, where the
520 ps budget leaves the group 168 ps from its clock to the pin. The top
itself needs 47.7 ps at SS but only 22.8 ps at FF, and one minimum serves
both corners. The output minimums went back to 0, and ``budget_out_data``,
``budget_out_valid`` and ``budget_scan_out`` stay in ``signoff/pending`` for
hold only.

Maximums trimmed to what the group closes
-----------------------------------------

The group was then built in the working tree with the output minimums at 0,
each time with the same script reading it:

.. list-table::
   :header-rows: 1

   * - Change
     - Threads
     - Flow's final WNS (ps)
     - Worst through a pin (ps)
   * - Output minimums at 0
     - 6
     - -2.78
     - ``scan_out[5]`` setup -2.1, read with the constraints ahead of the
       parasitics (an order fixed for the rows below): the chain's last
       register is clocked 63 ps after the reference, behind a table-write
       clock gate
   * - ``scan_out`` 545 ps
     - 8
     - +0.85
     - ``in_data`` setup -1.3
   * - ``in_data`` 495 ps
     - 8
     - +7.45
     - ``scan_in`` hold -5.4 at its 15 ps minimum
   * - ``scan_in`` minimum back to 20 ps (commit ``ec1c766``)
     - 8
     - +4.52
     - ``in_data`` setup +1.2, ``scan_in`` hold +1.1

The sign-off command's slack check on the last layout (``signoff run
signoff/lane_group.toml --only slack``, its own extraction) passed:

.. code-block:: text

    figures: period_ns=0.709 setup_slack_ns=0.004378 hold_slack_ns=0.003043
    setup_slack_func_FF_ns 0.081028, hold_slack_func_FF_ns 0.009065

The budgets of commit ``ec1c766`` are therefore 495, 445 and 495 ps on the
inputs with 20 ps minimums, and 520, 545 and 545 ps on the outputs with 0 ps
minimums. The margins on the top's shares of ``17_top_signoff.rst`` are 14.5,
19.2 and 18.2 ps on the inputs, and 18.5, 18.7 and 12.4 ps on the outputs.
Whether the rebuilt top stays within them was to be read from the budget
report of the next whole sign-off.

Scan inputs without a buffer
----------------------------

``make signoff`` from a clean checkout of ``ec1c766`` rebuilt exactly that
group (same final netlist), and the group's sign-off failed on one item:

.. code-block:: text

    FAIL  electrical   12 of 13 items passed, 89 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[5]
    PASS  slack        36 of 36 items passed, 90 s
    SIGNOFF FAIL lane_group (not signed off): 26 passed; failed: electrical

The flow buffers the ports before the scan chains are wired, so a chain's
``scan_in`` reached its first scan flop straight from the pin unless hold
repair put a buffer there, as it had on every earlier layout. With the new
budgets ``scan_in[5]`` needed none. The stitch script was changed to put a
buffer at each ``scan_in`` pin of the group (``SCAN_IN_BUFFER``, commit
``f1ede24``), and the run was stopped before its top sign-off. The group
built with the buffers passed the sign-off command's slack and electrical
checks:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 68 s
    PASS  slack        36 of 36 items passed, 68 s
    figures: period_ns=0.709 setup_slack_ns=0.009847 hold_slack_ns=0.003291

The top on the rebuilt group
----------------------------

``make signoff`` from a clean checkout of ``f1ede24`` built the group with
its scan-input buffers, and the top on it. Detailed routing of the top
stopped with violations, and the post-route ECO, which routes again the
nets of any violation left, could not clear them:

.. code-block:: text

    [WARNING DRT-9910] 30 violations are left after 25 rounds; this call does not close the route.
    eco: 47 nets of the route's violations to route again
    eco: 26 router violations
    eco: 44 router violations
    eco: 63 router violations
    eco: 57 router violations
    Error: eco.tcl, 183 eco: 57 router violations left after 4 passes

CI on the same layout inputs failed at the same step with the same count.
The violations lie on M6 and its vias at x = 167 to 181 um and y = 41 to
58 um, which is channel A's south end and the edge of group 1 beside it,
the spot whose repeater rows are about 80% full (``15_west_bar.rst``). The
group's new port timing changed the top's repair there. A trial ECO in the
working tree that also routed again every net with wire within a micron of
a violation did worse (822 nets, then 107, 41, 68 and 89 violations), and it
was not kept.

The constraints, the group's sign-off configuration and the stitch script
were therefore returned to those of ``8e05af8`` (commit ``ac332fb``), so the
released layouts are those of release 1.0, and the six budget rows stay in
``signoff/pending``. Adopting the derived budgets needs room at channel A's
south end first.

Not run
-------

The thread count of the first trial (6) differs from that of the others and
of ``make signoff`` (8), so its layout is not one that ``make`` rebuilds.
No top was signed off against a rebuilt group, and the budget report was not
run on one. The hold rows' cause (the result
registers' clock arrival against the mean) was read from two layouts and
not changed.
