Top closure by rerouting the detoured buses
===========================================

The routed top of ``11_clean_signoff`` missed setup by 11.4 ps and the slew
limit on 7 pins at sign-off. Both came from five long nets that cross group 0
and that detailed routing took on a detour of 2.2 to 3 times their span. This
record gives where the detours come from, what was tried against the cause,
and the ECO step that now closes the top.

Where the detours come from
---------------------------

At placement 1,819 signal nets have loads on both sides of group 0. Traced
through their repeaters, they are the far half of the operand queue and of the
return path (512 nets from ``u_port_in.port_data`` to the far transport
register in the hub, 512 from the far return stages back to the west edge),
group 1's buses (256 ``out_data`` and 252 ``in_data``), 64 nets of ring table
data, 58 command nets to the far table word and about 175 others. Over group 0
they can only use M6, because the group takes M1 to M5, M7 runs north to south
and M8 is closed by the supply straps.

M6 over group 0 is not used evenly. Counted from the final DEF (horizontal M6
wires that cross x = 60, 100 and 140 um, in 20 um bands of y; about 290 tracks
a band are free of supply straps):

.. list-table::
   :header-rows: 1

   * - Band (y, um)
     - x = 60
     - x = 100
     - x = 140
   * - 0 to 20
     - 264
     - 251
     - 249
   * - 20 to 40
     - 243
     - 229
     - 232
   * - 40 to 60
     - 247
     - 221
     - 217
   * - 60 to 80
     - 250
     - 199
     - 208
   * - 80 to 100
     - 224
     - 173
     - 172
   * - 100 to 120
     - 177
     - 180
     - 180
   * - 120 to 140
     - 111
     - 133
     - 134
   * - 140 to 160
     - 101
     - 124
     - 124
   * - 160 to 178
     - 102
     - 134
     - 137

The south half runs at 75 to 90% of its tracks and the north half at about
40%. Both ends of nearly every crossing net lie below y = 120 um. The cause is
the west edge's pin order: lanes 0 to 15 (the near half, for groups 0 and 1)
stand in the north half and lanes 16 to 31 (the far half) in the south half,
so all 1,024 far nets leave and enter the west bar south of the middle, and
group 1's buses join them near the middle at its pins (y = 64 to 114 um). The
detoured nets climb north on M7 in steps to find free M6 and come back down.

Attempts at the cause
---------------------

Each was judged at global routing of the top on the same synthesized netlist
and partition views, 4 threads, against the flow's global route of
``11_clean_signoff`` (1,538 tracks of overflow, of which 382 gcell edges at
x = 0 to 25 um, 883 at x = 25 to 50 um, 60 over group 0's west edge and 39 in
channel A; setup -160.0 ps at global routing).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Why
     - Global route overflow
     - Outcome
   * - Signal routing up to M8
     - A second east-west layer over the groups
     - 2,063 tracks
     - The straps (2.0 um at a 6.0 um pitch) leave M8 a capacity of 8,712
       against 2.45 million on M6. Thinner M8 straps would cost the IR margin.
   * - West edge with near and far lanes interleaved (0, 16, 1, 17, ...)
     - Spread the far nets over the whole height
     - 12,375 tracks, 7,575 gcell edges in the west bar
     - The near lanes' port data then runs north and south through the bar
       to the queue SRAMs (M3, M5 and M7 over capacity). Rejected.
   * - Far lanes 16 to 23 at the north end and 24 to 31 at the south end,
       near lanes in the middle
     - Far nets in both outer bands, group 1's buses in the middle
     - 2,253 tracks, 1,857 gcell edges at x = 10 to 20 um, 1 over group 0
     - Group 0's west edge and channel A clear, but the far nets now cross
       the west queue SRAM column on M6 between y = 30 and 150 um, where
       the global router stopped with congestion (GRT-0116). Rejected.

The third attempt shows the pin order working over the groups. What it needs
in addition is a west bar whose queue SRAMs do not stand across the far lanes'
path, which changes the bar's floorplan and was not done in this pass.

ECO detour rounds
-----------------

The post-route ECO (``flow/scripts/eco.tcl``) now ends with detour rounds. A
round takes the nets over the slew limit and the nets of failing setup paths
that span over 60 um and are routed 1.5 times that or more, removes their
wires and routes them again with the M6 and M7 capacity margin lifted and
congestion allowed. Global routing then gives them the direct path, and
detailed routing moves their neighbours aside. A neighbour pushed over the
limit goes into the next round. No timing repair runs in these rounds: a
repair removes the wires of every net that it tries, whether or not it keeps
the change, and in the first trial 1,095 such nets crowded the band again.

The flow's ECO log of the layout signed off below, setup at SS:

.. code-block:: text

    eco: before slow setup WNS -92.8 ps, TNS -999.3 ps; hold WNS -8.6 ps, TNS -11.3 ps
    eco: round 4 slow setup WNS -15.0 ps, TNS -399.5 ps; hold WNS 10.9 ps, TNS 0.0 ps
    eco: round 4 8 slew and 0 capacitance violations
    eco: detour round 0, 8 nets over the slew limit or detoured on failing paths
    eco: detour round 0 slow setup WNS -72.1 ps, TNS -547.1 ps; hold WNS 10.8 ps, TNS 0.0 ps
    eco: detour round 1, 10 nets over the slew limit or detoured on failing paths
    eco: detour round 1 slow setup WNS -10.7 ps, TNS -358.3 ps; hold WNS 10.8 ps, TNS 0.0 ps
    eco: detour round 1 0 slew and 0 capacitance violations
    eco: after slow setup WNS -10.7 ps, TNS -358.3 ps; hold WNS 10.8 ps, TNS 0.0 ps

The five nets over the limit before went from 289 to 390 um of wire to 145 to
160 um. The flow's last miss of -10.7 ps is on input port registers
(``u_port_in.port_data``), which the sign-off command's timing meets. Over
the whole top, ``flow/scripts/detour_report.tcl`` counts 649 of 3,834 nets
over 60 um routed 1.5 times their half-perimeter or more, the worst 2.38
times (656 and 2.76 times after the old ECO). The routed top before the ECO is
unchanged at -92.8 ps, 13% of the period, so the cause stays open.

Sign-off
--------

``signoff run signoff/sfu.toml --only slack,electrical`` on the new layout:

.. code-block:: text

    pass setup/func/SS 0.000809 ns (at least 0), u_sequencer.credit_return$_SDFF_PP0_/QN to u_sequencer.held_count[6]$_DFF_P_/D
    pass output_setup/func/SS 0.025565 ns (at least 0), u_group0/scan_out[3] to scan_out[3]
    pass slew/func/SS 0 pins over; worst rebuffer26558/A 0.2961 ns (at most 0.32)
    figures: period_ns=0.709 setup_slack_ns=0.000809 hold_slack_ns=0.006177

Both checks failed only on their pending rows, which were then removed. The
whole run of the top follows in ``13_top_signoff.rst``.

Flat timing
-----------

``make flat-timing`` on the new layouts: func slow setup -12.6 ps (TNS
-80.9 ps), fast 176.7 ps, shift slow 186.2 ps, shift fast 436.9 ps, with
0 unconstrained endpoints in every session. The paths into group 1's
``in_data`` pins now meet. The worst are the func-mode ``scan_out`` outputs
of groups 0 and 2 (-12.6 and -11.7 ps), which passed through three hold
buffers of the top each. They were -12.3 ps in ``11_clean_signoff`` already,
below the -15.1 ps paths. The top's sign-off timing, which reads the group's
timing view, gives +25.6 ps on the same output.

The 38 ps between the two lie in how each timer reads the output budget's
reference register (``at_mean_arrival clk`` puts a ``-reference_pin`` on a
register near the mean clock arrival). The sign-off command's timer takes
that register's late clock arrival for the setup check and gives no
reconvergence credit; the timer of flat timing takes its early arrival and
adds the credit. On scan_out[3] at SS:

.. list-table::
   :header-rows: 1

   * - Part
     - Sign-off timing
     - Flat timing
     - Effect on sign-off slack (ps)
   * - Capture clock at the reference register
     - 1,175.35 ps, late
     - 1,117.39 ps, early
     - +57.96
   * - Reconvergence credit
     - 0
     - 15.25 ps
     - -15.25
   * - Clock arrival at ``u_group0/clk``
     - 166.97 ps
     - 161.78 ps
     - -5.19 (extraction of the clock root net)
   * - Group clock pin to the first top load
     - 448.79 ps (view arc and wire)
     - 448.84 ps
     - +0.05
   * - First top load to the port
     - 213.03 ps
     - 213.59 ps
     - +0.56

The partition's view agrees with the flat netlist within 1.1 ps on every
output pin compared (``scan_out``, ``out_data`` and ``out_valid`` of groups 0
and 1), so the view is not the cause. Over all 1,124 output ports of the top,
the sign-off timing reads 18 to 50 ps more slack than the other timer on the
same netlist, parasitics and views (median 40 ps), for setup and hold alike.
Input ports are read alike. These comparisons ran in separate sessions of the
two timers on the sign-off run's own netlist and parasitics; the fast corner
and shift mode were not compared. Flat timing keeps the stricter reading, and
its miss on the outputs stays listed.
