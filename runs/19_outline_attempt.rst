Fourth outline attempt: table columns in the group, group 1 through the hub
============================================================================

The die goal is 93,340 um2, which at the ratio of 3.5 allows at most
571.6 x 163.3 um. The three earlier attempts (``03_outline_resize.rst``,
``10_utilization_attempts.rst``) each found one cause. This attempt fixes
them together, as "Outline at 62%" in the floorplan document and "Pipeline
at the specification's outline" in the specification describe: a group of
112.32 x 157.14 um with its tables in columns, one column of group 0's
queue in the west bar, and group 1 fed through the transport register from
the hub. The die is 570.78 x 163.08 um (93,083 um2). Both levels were taken
through global routing and no further. The first top arrangement failed
global routing, and a fourth round, with group 1 mirrored so that its pins
face the hub, routed globally with timing near closure.

The attempt's changes are kept as patches against commit ``6f8b02f``,
written by ``git diff`` from the attempt's branches:
``attempts/19_outline_group.patch`` (the group's floorplan, selected by
``TABLE_ARRANGEMENT=spread_columns``) and ``attempts/19_outline_top.patch``
(the RTL, its proof and unit test, and the top's floorplan of round 4b
below). Both apply together to a checkout of ``6f8b02f`` with ``git
apply``.

RTL change
----------

The near queue bank keeps only group 0's four slices, and the transport
register carries ``port_data[1023:256]`` and the queue control into the hub,
whose bank of twelve slices issues to groups 1 to 3 at edge 4. Group 1
returns through one hub stage. The top's ports and every lane's 16 cycles
are unchanged. On the changed RTL:

.. code-block:: text

    signoff run signoff/sfu.toml --only lock,design,bench
    PASS  design  14 of 14 items passed, 12 s
    PASS  bench   15 of 15 items passed, 1129 s
    figures: bench_latency_cycles=16 bench_droop_stall_cycles=4 bench_vectors_per_cycle=1

The four-state check passed (and failed on its bad input), the control unit
tests passed 14 of 14 at ``LANES`` 8 and 4, the transport reset proof and
the surviving-mutant proofs passed, and the synthesized netlist was proved
equal to the RTL. Synthesis gave 21,174 cells against 21,434 (7,437
registers against 7,430). Coverage, mutants and gate-level simulation were
not run.

Group
-----

Attempt B's columns were built again from the record's description. The
placed figure matched (-253.9 against -254.1 ps), while the figure at
global route did not (-85.2 against -142.8 ps), because the port budgets
had changed since (commit ``6f8b02f``, ``20_partition_budgets.rst``). The
placement showed every lane spread over the whole group, and lane 2's sum to
normalize path running from x = 56 to x = 21 um:

.. code-block:: text

    u_sum.total[1] (56.1,94.6) -> rebuffer9602 (43.7,147.0) -> XNOR (27.6,83.8)
      -> ... -> u_normalize.sticky (21.3,88.7)                               -31.1 ps
    in_mask[4] (0,35.5) -> AND (18.1,101.4) -> OR (9.3,123.0) -> INV (19.7,107.1)
      -> INV (20.1,64.7) -> gen_input[4] ICG/ENA (20.7,17.7)                  -86.3 ps

Four causes were fixed in the floorplan, and the RTL was left as it is:

* Each lane owns one third of a pair of table columns, and its cells are
  held in a region over that slot during global placement (lane regions).
  No register path fails after the tree's repair.
* The registers behind the west pins and each lane's input clock gate are
  fixed beside the pins during global placement, as the top does with its
  port registers. ``in_mask`` to the input clock gates then reads +6.6 to
  +37.8 ps, so neither per-band register copies nor an enable without a
  clock gate were needed.
* The tables stand flush with the north and south edges, which leaves
  15.6 um gaps that open straight into the pin slot (overflow 1,960 to 294
  tracks).
* The clock pin stands 25 um north of the port registers and the tree is
  built of SLVT buffers, so the port registers are clocked 15 ps early at
  the fast corner in place of 33 ps.

.. list-table:: Group at 112.32 x 157.14 um, constraints of ``6f8b02f``
   :header-rows: 1

   * - Run
     - Global route (tracks over, % above 100%, tightest)
     - WNS placed / after the tree's repair / global route (ps)
     - Cells (taps)
   * - Rows, the chosen group (125.28 x 171.72 um)
     - 3, 0.0%, 98%
     - -77.7 / -17.9 / -13.1
     - 37,049 (1,391)
   * - B, stacked columns
     - 216, 1.1%, 113%
     - -253.9 / -98.5 / -85.2
     - 38,426 (3,378)
   * - Lane regions, pins north and south, gaps at the table ends
     - failed, 3,997, 5.9%, 204%
     - -485.9 / - / -
     - -
   * - Pins in the middle slot
     - 1,216, 2.5%, 118%
     - -429.4 / -37.0 / -34.0
     - 35,186
   * - Tables flush with both edges
     - 360, 0.5%, 110%
     - -377.7 / -41.8 / -39.9
     - 37,375 (3,420)
   * - SLVT tree buffers
     - 304, 0.5%, 110%
     - -377.7 / -34.0 / -36.9
     - 36,832
   * - Clock pin north (chosen)
     - 234, 0.5%, 109%
     - -378.9 / -20.6 / -20.8
     - 35,892 (3,420)

The placed figure of the spread runs counts unbuffered wires of about
100 um from the pins to the lanes, which the tree's repair buffers. In the
chosen run the remaining misses are port paths (``out_data``, ``scan_out``,
``out_valid``), under the first budgets' output minimums that commit
``ec1c766`` took back to 0, and hold at the fast corner reads -17.4 ps at
global route (-30.2 ps for the chosen group). Five more single rounds
(bands of 8.28 um, the clock pin beside lane 0's table, the edge strip split
at ``in_valid``, edge registers out of the region votes, no SLVT list) were
not better, and both lines stopped after two rounds.

Built again with the constraints and stitch script of ``2175de8`` (output
minimums at 0 and a buffer at each scan input), the chosen group read
-25.0 ps after the tree's repair and -19.6 ps at global route (TNS
-45.4 ps), with 459 tracks over and 177 edges short, 0.7% of the group
above 100% and the tightest spot (109%) at (19.4, 114.0) um in the west
band. The edges short were not read further.

.. image:: images/lane_group_spread_columns_placed.png
   :width: 250
   :alt: Placed group of the fourth attempt, 112.32 x 157.14 um, tables in spread columns

Top
---

The top read an abstract of the chosen group written from its database
after the tree, and the timing views of the group of ``ec1c766``. The west
bar holds group 0's four slices and the fields SRAM in three columns two
high, and the west edge carries group 0's lanes and the controls in its
middle, lanes 8 to 11 and 12 to 15 on either side of them and lanes 16 to
31 at the ends. The hub holds groups 2 and 3's eight slices east of the
sensor as before, and group 1's four two high north and south of the
keep-out.

.. code-block:: text

    [INFO GRT-9038] Overflow: 7900 tracks on 7842 gcell edges, 3145 edges short of tracks.
    [INFO GRT-9011] Tightest area (275.9, 69.5) (278.2, 71.8) um: 166% of what
        detailed routing can fill; 28.8% of the die is above 100%.
    [ERROR GRT-0116] Global routing finished with congestion.

The west bar routed: none of the congestion report's overflow lies there,
so three columns two high carry lanes 8 to 15 past the queue as the review
asked. 7,268 of the report's 7,500 overflow units lie over group 1, 7,034 of
them horizontal, where M6 is the only layer. This is the review's finding
O1. Group 1's pins stay on its west edge, so its own operands from the hub
and its results to the hub cross it on M6, besides the operands and results
of groups 2 and 3, and the tightest spot is where those buses meet the
keep-out, 0.656 um east of group 1. The repair after the tree ended at
-115.7 ps, at ``u_port_out.res_data[389]``, a lane-12 result from group 1's
hub stage.

Two more rounds moved what crosses group 1:

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Global route
     - WNS after the tree's repair (ps)
   * - 1
     - as above
     - 7,900 tracks over, 3,145 edges short, 28.8% above 100%
     - -115.7
   * - 2
     - group 1's return stage in the west bar, and its four slices as a
       third hub column east of the others
     - 70,128 over, 20,170 short, 44.0%
     - -436.6 (``u_group1/scan_in[7]``)
   * - 3
     - round 1 with group 1's return stage in the west bar
     - 65,348 over, 17,831 short, 42.6%
     - -146.6 (group 1's return stage)

Both rounds made group 1's M6 worse (21,362 and 23,393 overflow units over
it), and that line was stopped. Round 1 was built again at the same thread
count and gave the same figures.

.. image:: images/sfu_outline_attempt_placed.png
   :width: 650
   :alt: Macros of round 1, 570.78 x 163.08 um, group 1's four queue slices north and south of the sensor

Group 1 mirrored
~~~~~~~~~~~~~~~~

The cause is that group 1's pins face away from the hub that now feeds it.
Mirrored (``MY``), the group presents its pins to the hub, and its own
buses no longer cross it. The mirrored pins need a channel beside the
keep-out, because about 230 of them stand level with it. The west bar,
which holds only five queue SRAMs, is narrowed to 35.424 um with the SRAMs
in two columns back to back (three and two high), which moves groups 0 and
1 west by 8.64 um and leaves 9.28 um between group 1's pins and the
keep-out (about 250 M3 and 190 M5 tracks for the pins level with it). All
twelve hub slices stand east of the sensor in three columns of four, the
third facing the second across a 4 um pin channel, so that the channel
north and south of the keep-out stays open. In round 4b the scan pins of
the mirrored group also stand beside its pin edge, because round 4 left
them on its west side and the repair ended at ``u_group1/scan_in[0]``.

.. list-table::
   :header-rows: 1

   * - Round
     - Global route
     - WNS after the tree's repair / global route (ps)
   * - 4, group 1 mirrored
     - 183 tracks over, 0 edges short, 19.0% above 100%, tightest 147%
     - -53.4 (``u_group1/scan_in[0]``) / -85.8 (TNS -1.56 ns)
   * - 4b, with its scan pins beside its pin edge
     - 896 tracks over, 0 edges short, 18.0% above 100%, tightest 150%
     - -35.1 / -112.8 (TNS -0.41 ns)

In round 4b, 598 of the congestion report's 896 overflow units lie in the
hub and 188 in channel A, and only 22 over group 1. The worst path at global
route in round 4 runs from group 3's hub return stage to the port output
register (``u_port_out.res_data[824]``), the path that the chosen layout's
post-route ECO closes from -113.4 ps at the same stage. In round 4b it lies
inside the hub, from a copy of the transport's bypass select to the bank's
issue register (``u_queue.u_far.issue_data[576]``), where the hub's twelve
slices and 768 issue registers now crowd the logic. The worst hold path
is group 1's output into its hub return stage (-17.5 ps), which hold repair
after the tree had not yet met. The two rounds differ by more than their one
change, so the global route's figures vary by a few hundred tracks and
tens of picoseconds from one placement to the next.

.. image:: images/sfu_outline_mirrored_placed.png
   :width: 650
   :alt: Placed top of round 4b, 570.78 x 163.08 um, group 1 mirrored, the hub's twelve queue slices in three columns

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Chosen (``15_west_bar.rst``)
     - Fourth attempt, round 1
     - Fourth attempt, round 4b
   * - Die (um)
     - 621.81 x 177.66
     - 570.78 x 163.08
     - 570.78 x 163.08
   * - Die area (um2)
     - 110,471
     - 93,083
     - 93,083
   * - Group (um)
     - 125.28 x 171.72, tables in rows
     - 112.32 x 157.14, tables in spread columns
     - the same, group 1 mirrored
   * - West bar (um)
     - 44.064, nine queue SRAMs
     - 44.064, five queue SRAMs
     - 35.424, five queue SRAMs
   * - Group global route
     - 1 track over
     - 234 over, 0 edges short, 0.5% above 100%
     - the same group
   * - Group WNS after the tree's repair / global route (ps), constraints
       of ``6f8b02f``
     - -17.9 / -13.1 (rebuilt here)
     - -20.6 / -20.8
     - the same group
   * - Top WNS after the tree's repair (ps)
     - +3.5 (``10_utilization_attempts.rst``, before the west bar of
       ``15_west_bar.rst``)
     - -115.7
     - -35.1
   * - Top global route
     - 301 tracks over
     - failed, 7,900 over, 28.8% above 100%
     - 896 over, 0 edges short, 18.0% above 100%
   * - Top WNS at global route (ps)
     - -113.4
     - not reached
     - -112.8

Verdict
-------

The group fits the outline and routes globally at 157.14 um with its timing
near closure, which removes the cause of the second and third attempts'
group misses. With group 1 fed from the hub, its pins facing the hub and
the west bar narrowed, the top routes globally at 570.78 x 163.08 um
(93,083 um2, under the 93,340 um2 goal), with a worst slack at global route
like the chosen layout's at that stage and its overflow in the hub. Both levels
therefore route globally with timing near closure. The outline is still not
reached in a signed-off layout, because the group's detailed routing, its
own sign-off and timing views, and the top's detailed routing, ECO, grid
refit and sign-off were not run. The goal stays listed with the chosen
outline's 110,471 um2, and the attempt's patches are the starting point for
that work.

Not run: detailed routing, extraction and sign-off of either level, the
group's own timing views (the top used those of the group of ``ec1c766``),
hold after routing, ``make ir`` and the sensor-pin drop on the attempt
(review row O5), the floorplan check, the power grid's refit to the new
group height and bumps, and coverage and mutants on the changed RTL.
