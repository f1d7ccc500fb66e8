West edge pin order and west bar columns
========================================

The routed top of ``12_top_eco.rst`` missed setup by 92.8 ps before its ECO,
13% of the period, because the far lanes' nets and group 1's buses all
crossed the south half of group 0. This record gives the fix at the cause:
a new pin order for the west edge and a new arrangement of the west bar's
queue SRAMs, judged at global routing and then routed.

Cause
-----

Over group 0 the top can only run east to west on M6. With lanes 0 to 15 in
the north half of the west edge and lanes 16 to 31 in the south half, all
1,056 far-lane nets (operands to the hub and results back) left the west bar
south of the middle, and group 1's buses joined them near the middle at its
pins. M6 over group 0 ran at 75 to 90% of its tracks in the south half and
at about 40% in the north half, and detailed routing sent 667 long nets on
detours of 1.5 to 2.6 times their span.

Spreading the far lanes over both ends of the edge clears group 0 but moves
the overflow onto the west bar (``12_top_eco.rst``, 2,253 tracks): the
queue SRAMs stood in two columns of five and four, 141 um high, and the far
nets could cross them only on M6.

Fix
---

``flow/sfu/pins.tcl`` orders the west edge from north to south as lanes 16
to 23, lanes 0 to 7, the controls, lanes 8 to 15 and lanes 24 to 31. The far
lanes take both ends, about 43 um each, and the near lanes the middle.

``flow/sfu/macros.tcl`` stands the nine west SRAMs in three columns of three,
85 um high, only as high as the near lanes' band, so that the far nets pass
north and south of them on M2, M4 and M6. Each row holds the slices of the
lanes whose pins face it. The first column faces the port registers, the
second stands back to back with it, and the third faces the second across a
4 um pin channel, with its back 4.2 um from group 0. Both pin edges keep the
4 um clearance of the floorplan check.

.. image:: images/sfu_west_bar.png
   :width: 240
   :alt: West bar of the routed top, port registers at the west edge, the
         three SRAM columns in the middle band and group 0's west edge

Attempts
--------

Each was taken to global routing from the same synthesized netlist and
partition views; the routed ones went on to detailed routing. Overflow is
the global router's final count of tracks over capacity, and WNS is setup
at SS after global routing.

.. list-table::
   :header-rows: 1

   * - West bar, pin order
     - Overflow
     - Peak demand
     - WNS at global route (ps)
     - Detailed route
   * - Two columns of five and four, near lanes north (layout of
       ``12_top_eco``)
     - 1,538
     - 177%
     - -160.0
     - clean in 15 min
   * - Same columns, far lanes at both ends (``12_top_eco``)
     - 2,253
     - failed (GRT-0116)
     - -
     - -
   * - Three columns of three, third column's pins east, 2.6 um pin channel
     - 513
     - 161%
     - -65.4
     - clean in 3 min; -10.5 ps before the ECO
   * - Three columns of three, third column's pins east, 4 um pin channel
     - 183
     - 159%
     - -75.6
     - 61 violations left, at group 0's east edge and channel A south of
       y = 55 um
   * - Two columns of four and the fields SRAM alone east of them
     - 2,528
     - 143%
     - -92.2
     - not run
   * - Three columns of three, 4 um pin channel, near issue registers
       held in the strip beside group 0
     - 14,188
     - failed (GRT-0116)
     - -
     - -
   * - Three columns of three, third column facing the second (adopted)
     - 301
     - 158%
     - -113.4
     - clean in 4.4 min

The first three-column layout routed best but its second column faced the
third's back across 2.6 um, under the floorplan check's 4 um. With 4 um and
the third column's pins facing group 0, the strip beside group 0 was left
4.2 um wide and held the third column's pin wiring. The near issue registers
then sat north and south of the SRAMs, group 1's buses took their repeaters
in channel A's outer bands, and detailed routing did not close there.
Holding those registers in the strip instead left the port registers' band
with 2,463 nets to pass the SRAMs on 1,991 tracks. Columns four SRAMs high
stood 13 um into each far band and overflowed over them. Turning the third
column to face the second leaves the strip beside group 0 to logic alone,
and that layout routed clean.

Results
-------

The adopted layout, made by ``make`` at 8 threads from commit ``9791d0e``,
against the layout of ``12_top_eco.rst``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Global route overflow, tracks
     - 1,538
     - 301
   * - Peak global route demand
     - 177% at (45.6, 66.1) um
     - 158% at (45.6, 123.1) um
   * - Share of the die over 100%
     - 16.0%
     - 8.4%
   * - Tracks asked for over 115% of capacity
     - 16,155
     - 5,190
   * - Setup WNS at global route, SS
     - -160.0 ps
     - -113.4 ps
   * - Detailed routing
     - 15.2 min, 0 violations
     - 5.0 min, 0 violations
   * - Nets over 60 um routed 1.5 times their span or more, before the ECO
     - 667 of 3,834, worst 2.60
     - 327 of 3,850, worst 2.12
   * - Setup WNS of the routed top before the ECO, SS (flow)
     - -92.8 ps (13.1% of the period), TNS -999.3 ps
     - -36.0 ps (5.1%), TNS -148.6 ps
   * - Setup WNS after the ECO, SS (flow)
     - -10.7 ps
     - +4.3 ps
   * - Nets over 60 um routed 1.5 times their span or more, final
     - 649, worst 2.38
     - 324, worst 2.12

M6 over group 0 in the final DEF, horizontal signal wires that cross
x = 60, 100 and 140 um in 20 um bands of y (about 290 tracks a band are
free of supply straps):

.. list-table::
   :header-rows: 1

   * - Band (y, um)
     - Before, x = 60 / 100 / 140
     - After, x = 60 / 100 / 140
   * - 0 to 20
     - 258 / 251 / 249
     - 231 / 221 / 237
   * - 20 to 40
     - 242 / 229 / 232
     - 185 / 173 / 185
   * - 40 to 60
     - 247 / 222 / 218
     - 170 / 169 / 176
   * - 60 to 80
     - 252 / 201 / 209
     - 153 / 178 / 168
   * - 80 to 100
     - 223 / 174 / 174
     - 138 / 159 / 148
   * - 100 to 120
     - 177 / 179 / 178
     - 149 / 173 / 167
   * - 120 to 140
     - 110 / 130 / 132
     - 197 / 173 / 172
   * - 140 to 160
     - 101 / 124 / 124
     - 191 / 165 / 164
   * - 160 to 178
     - 102 / 134 / 137
     - 209 / 198 / 205

The worst paths before the ECO are now the longest return paths from the
hub to the port output registers of lanes 16 to 22, at the north end of the
edge. The ECO's log:

.. code-block:: text

    eco: before slow setup WNS -36.0 ps, TNS -148.6 ps; hold WNS 20.0 ps, TNS 0.0 ps
    eco: before fast setup WNS 184.7 ps, TNS 0.0 ps; hold WNS 8.3 ps, TNS 0.0 ps
    eco: before 1 slew and 0 capacitance violations
    eco: repair changed 685 nets, 257 instances added
    eco: round 0 slow setup WNS 4.3 ps, TNS 0.0 ps; hold WNS 20.0 ps, TNS 0.0 ps
    eco: detour round 0, 0 nets over the slew limit or detoured on failing paths
    eco: after 0 slew and 0 capacitance violations

The ECO settings were judged on the same routed layout. With no setup margin
the flow ended at -0.6 ps and the sign-off command's timing at -0.3 ps on
one far return path; a second round with no margin ended at +1.3 ps in the
flow and -0.4 ps at sign-off. With 5 ps in hand and one round,
``signoff run signoff/sfu.toml --only slack,electrical`` passed:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 114 s
    PASS  slack        42 of 42 items passed, 114 s
    figures: period_ns=0.709 setup_slack_ns=0.004992 hold_slack_ns=0.008035

On the trial layouts two faults of the ECO showed. Its second round with
10 ps in hand routed one net on a detour (-66.6 ps) and then left router
violations, which stopped the extraction. The ECO now stops with an error
when four passes leave violations, and routes the nets of any violation that
detailed routing left before it extracts; on the layout with 61 violations
left, four passes still left 48, and the ECO stopped.

Sign-off
--------

``make signoff`` from a clean checkout of ``9791d0e`` rebuilt this layout
exactly and gave ``SIGNOFF OPEN sfu`` with only the die area goal open:
setup +5.0 ps at SS, hold +8.0 ps at FF and flat timing +4.3 ps
(``16_clean_signoff.rst``). The project's sensor check found three other
nets in the sensor's pin corridor there, which the ECO now routes again
(``17_top_signoff.rst``).

Not checked
-----------

The attempts were judged on one placement each, at 8 threads, and the
three-column layouts differ in more than one setting, so the cause of the
61 violations of the 4 um channel layout is inferred from where they lay.
