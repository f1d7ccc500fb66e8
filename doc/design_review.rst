Design review
=============

The architecture in :doc:`specification` was reviewed against the
requirements before design work, by working concrete cases through it: area
and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Every
finding below came with a failing case, and its fix is part of the
specification. Rows S1 to S3 were raised later against the same architecture,
and rows O1 to O5 against the change for the specification's outline
("Pipeline at the specification's outline" in :doc:`specification`).
A row stays open until the test or run that covers it exists. A bench entry
names the testbench run that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - At one operation a cycle the queue stays empty and every operation
       takes the bypass register. Credits came back only for queue entries, so
       the register file ran out after 64 operations and the unit hung.
     - high
     - One credit for every operation that leaves the queue or the bypass
       register on its last pass.
     - bench workload (one operation a cycle from reset, over 64 operations),
       bench droop (stall with the queue empty)
     - closed: workload and droop runs pass
   * - R2
     - rsqrt(1 + 2\ :sup:`-6`) gave 1.0 against 0.99228, an error near
       2\ :sup:`-7`, because fraction bit 17 reached neither the segment index
       nor the slope multiply.
     - high
     - The slope multiplies every fraction bit below the segment index
       (28 x 18), and the offset index is the segment index and the next two
       bits.
     - reference model error proof over every fraction and both exponent
       parities, bench special (segment boundaries)
     - closed: error proof 2\ :sup:`-14.87` worst, special run passes
   * - R3
     - At 6 lanes a vector takes two passes, so issue is capped at 0.5 a cycle
       and a fixed throughput goal of 0.98 fails at an accepted size.
     - medium
     - Goals on ``vectors_per_cycle x passes_per_vector`` and
       ``latency_cycles - passes_per_vector``.
     - bench workload (FIGURE lines), goals of the top's sign-off
     - closed: figures printed (1.0 at 8 lanes, 1.0008 at 4), and both goals passed in the top's whole sign-off of release 1.0 (``runs/18_release_1_0.rst``), where only the die area goal was open
   * - R4
     - A 200 ns droop alert during the boot load held one table write pending
       while about 24 more arrived on a ring without a ready signal. Each was
       dropped or overwrote the held data, and ``rst_n`` alone did the same.
     - high
     - The stall blocks only issue from the queue, and table-write slots have
       priority. A write that finds the handshake busy or ``rst_n`` low is
       refused, and every request gets a response with its status.
     - bench tables (loads during droop alerts and during a ``rst_n`` of the
       minimum length, every response and entry checked)
     - closed: tables and droop runs pass
   * - R5
     - A table write issued at edge 3 was acknowledged, then ``rst_n`` was
       sampled low at edge 5, before the table-read stage. The ring side moved
       on and the entry was never written.
     - medium
     - Acknowledge only at the table-read stage. A reset before then leaves
       the request standing, and the write is issued again.
     - bench resets (``rst_n`` in each cycle of a table-write transfer)
     - closed: reset_write run passes (rst_n at each of 81 offsets)
   * - R6
     - ``ring_rst_n`` ended between a header and its data flit. The node took
       the data flit for a header, made false writes and forwarded headers one
       hop too far.
     - high
     - Packets are delimited by idle slots, a cut packet is dropped, and after
       ``ring_rst_n`` the node waits for an idle slot.
     - bench resets and ring (``ring_rst_n`` ending at each flit of a passing
       packet, then a read and a write)
     - closed: ring_reset run passes
   * - R7
     - An alert from 1.0 to 3.0 ns stalled issue but fell between two
       ``ring_clk`` edges, so the droop count did not move.
     - medium
     - The count counts rising edges of the synchronized alert in the ``clk``
       domain and reaches the ring side in the status snapshot.
     - bench droop (stalls against the count, ``droop_stall_cycles``)
     - closed: droop run passes, stall 4 cycles
   * - R8
     - With the whole queue in the hub, about 2,130 to 2,670 wires crossed
       groups 0 and 1, against about 2,600 free M6 tracks over a group.
     - high
     - Queue split between the west bar and the hub, every group facing west,
       so the buses taper to about 1,600, 1,050 and 530 wires.
     - placed top global route report (M6 use over each group)
     - closed: the routed top has 0 router violations, with M6 use of 62%, 46%, 25% and 4% over groups 0 to 3 at global route (``runs/09_full_pass.rst``). The far lanes' nets first all crossed the south half of group 0 (75 to 90% of its M6 against about 40% in the north half), and the routed top missed by 92.8 ps before its ECO (``runs/12_top_eco.rst``). With the far lanes at both ends of the west edge and the west SRAMs in columns three high, global routing overflows by 301 tracks instead of 1,538 and the routed top misses by 36.0 ps before its ECO (``runs/15_west_bar.rst``)
   * - R9
     - The SRAMs alone draw 194 mW on 0.133 mm\ :sup:`2`. At that density,
       one feed point a bump on a 50 um pitch gives about 3% of drop. The
       first top grid then read 11.6% on VDD and 8.3% on VSS at sign-off
       (``runs/09_full_pass.rst``). The check draws a hard block's current
       at the middle of each of its pin shapes, so the group's supply
       straps, each the group's full height, put a group's 188 mA on one row
       across its middle, and the west bar had no VDD bump
       (``runs/10_top_power_grid.rst``).
     - high
     - The drop is shared as 0.4% in a group and 1.6% at the top, and each
       bump is fed over its pad. The group's abstract gives its supply pins
       as 4.32 um segments, so that its current enters along the straps. The
       bumps form a checkerboard of both rails at 23.09 um, with a column
       over the sensor, over channel A and over the west bar's port
       registers. M8 and M9 straps take their largest width, M6 stands at
       4.32 um outside the groups, and M7 pairs cover the queue SRAMs.
     - ir check at both levels, sensor supply pins from the top's voltage
       report
     - closed: the top's ir check passes at 1.37% on VDD and 1.36% on VSS against 1.6%, the group's at 0.23% against 0.4%, in the run from a clean checkout (``runs/11_clean_signoff.rst``); the project's estimate read 1.37% and 1.40% on the same layout
   * - R10
     - Four 42 um macros side by side in a 48 um lane-pair slice, with all
       pins on one M4 edge. Three faced a neighbour's back, and their 289
       wires had about 270 tracks in the gaps.
     - high
     - Table SRAMs in rows along the group's north and south edges, each pin
       edge facing a channel into the lane logic, with a track budget.
     - lane group global route without overflow, project floorplan check
       (macro orientation)
     - closed: group global route 0% over capacity, floorplan check passes
   * - R11
     - Groups at 64% and the top's strips at 46% averaged 62% only by chance,
       and three queue columns across the sensor needed 192 of 194 um of
       height.
     - medium
     - Utilization counted flat over both levels, and the queue split with
       its columns beside the sensor.
     - project floorplan check (utilization), legal macro placement at both
       levels, and three outlines tried against 62%
       (``runs/03_outline_resize.rst``,
       ``runs/10_utilization_attempts.rst``)
     - open: 52.6% flat on the synthesized netlists and 54.9% at placement,
       listed as pending. At 62% the group's pin channels fail global
       routing. Of the two later attempts, balanced halves fail the top's
       global route, and tables in columns reach 61.9% at placement
       (98,419 um\ :sup:`2`) but miss the group's setup by 86.4 ps at global
       route.
   * - R12
     - A routing blockage on M1 to M6 binds every net, so the sensor's own 18
       signal pins on M4 could not be reached. With a corridor open on M4
       and M5 over the pin row, the hand-off sensor check found 12 other
       nets on M4 and M5 in the corridor of the routed top of
       ``runs/09_full_pass.rst`` (``runs/10_handoff.rst``).
     - medium
     - A corridor on M5 through the north halo over the pin row, open on M4
       only along the pin row and closed above it
       (``flow/sfu/keepout.tcl``), and a check after routing that only the
       sensor's nets have wires in the halo or over the sensor.
     - routed top without opens on those nets, halo check after routing
       (``make check-sensor``, which found the 12 nets)
     - closed: in the routed top of ``runs/11_clean_signoff.rst`` no net
       but the sensor's 18 crosses the keep-out (``make check-sensor``)
   * - S1
     - The ``clk`` port is at the north edge center, about 300 um from the
       west-bar port registers, which hang at the far end of the trunk. Their
       spread along the 194 um edge and the late derate on that insertion
       count against the result (300 ps) and credit (350 ps) output budgets,
       counted from the mean arrival at the port registers, and against the
       bound of 5% of the period or 30 ps on their skew to that mean.
     - medium
     - The budgets count from the mean arrival, so the insertion itself is
       not charged, and the timer credits the clock path shared with the
       reference register. The port registers are held beside their pins
       during placement. ``clk`` stays at the center, because a port above
       the west bar lengthens the trunk to groups 2 and 3 by about 200 um.
     - routed top: port registers within 5.1, 8.2 and 4.9 ps of their
       mean at TT, SS and FF in the build of ``runs/09_full_pass.rst``;
       28.8, 34.0 and 25.6 ps in that of ``runs/08_top_routed.rst``; the
       sign-off clocks check
     - closed
   * - S2
     - The top's IR analysis had no stated load for the four groups or the
       sensor, so the 1.6% share and the 1% at the sensor's pins could be
       judged on a light load. The first grid was sized on a placement
       estimate of 60.3 mW a group. Under each group's own 131.6 mW it read
       11.6% at the top, and 1.45% on VDD and 1.20% on VSS at the sensor's
       pins (``runs/09_full_pass.rst``). The check draws a hard block's
       current at the middle of each of its pin shapes, so the group's
       whole-height straps put its 188 mA on one row, and the west bar had
       no VDD bump (``runs/10_top_power_grid.rst``).
     - high
     - The sign-off command loads each group instance with the power of the
       group's own run (131.6 mW), each SRAM with its Liberty power at the
       workload plus the specification's figure (9.7 mW a queue SRAM), and
       the sensor with 0.6 mW. The project's estimate (``make ir``) loads the
       grid the same way and feeds it at the same bump points. The grid was
       sized again for the top's 769 mW with the fixes of R9, which put a
       VDD and a VSS bump over the sensor.
     - ir check at both levels with these loads, and the sensor's supply
       pins from the top's voltage report (``make check-sensor-drop``)
     - closed: the sensor's supply pins see 0.21% on VDD and 0.28% on VSS against 1% in the top's ir report of the run from a clean checkout (``runs/11_clean_signoff.rst``)
   * - S3
     - A droop alert shorter than one ``clk`` period can fall between two
       edges, and a plain synchronizer misses it, with no stall and no count.
     - high
     - Set-dominant capture ahead of the synchronizer, which catches any pulse
       of 50 ps or more.
     - bench droop (short pulses)
     - closed: droop run passes with pulses shorter than a clk period
   * - O1
     - Group 1 keeps its pins on its west edge, so with its issue register
       and return stage in the hub its own 525 port nets cross it on M6,
       besides the operands and results that pass over it between the west
       bar and the hub. Nets on M6 over group 1 rise from 1,088 to about
       2,134 of about 2,309 free tracks at 157.14 um (92%), and the keep-out
       closes M6 over 24 um of the hub's end of that band, where only a
       0.656 um strip lies between group 1 and the keep-out.
     - high
     - None in this arrangement. Group 1 faces the hub once it is mirrored
       and the west bar is narrowed to 35.424 um, which leaves 9.28 um
       between its pins and the keep-out.
     - top global route of the attempt (``runs/19_outline_attempt.rst``)
     - closed at global routing: the first arrangement failed with 7,900
       tracks over, 7,034 of the report's 7,500 overflow units horizontal
       over group 1; mirrored, the top routes globally with 896 tracks over
       and 22 of the units over group 1. Not yet carried through detailed
       routing
   * - O2
     - Five queue SRAMs in two columns stand 84.7 um high, while group 0's
       lanes and the controls take 40.6 um of the west edge, so about 580
       nets of lanes 8 to 15 would cross the columns on M6 alone, as in the
       arrangement that overflowed by 2,528 tracks in
       ``runs/15_west_bar.rst``.
     - high
     - Three columns two high (56.4 um), as wide as today's three columns.
     - top global route of the attempt
     - closed: no overflow over the west bar in the attempt's global route
   * - O3
     - The change names no band plan for the group. The same group outline
       missed setup by 142.8 ps at global routing (lane 2's sum to
       normalize) and, 4.6 um taller, by 86.4 ps (``in_valid`` to lane 3's
       input clock gate).
     - medium
     - The attempt reads the group's placed paths and sets the bands from
       them, and the change enters the built design only with the group
       closing at global routing.
     - group global route of the attempt
     - closed: lane regions over each lane's table slot and the west pins'
       registers and input clock gates beside their pins; the group routes
       globally with 234 tracks over and -20.8 ps
   * - O4
     - Figures of the change disagreed with the scripts: group y, the room
       east of the keep-out, the pin pitch, the east regions and a record
       that did not yet exist.
     - low
     - The figures are those of the macro and pin scripts (2.976 um,
       40.3 um, 0.074 um, the east bar of 5.292 um).
     - :doc:`floorplan`, "Outline at 62%"
     - closed
   * - O5
     - The same 108 bumps a rail carry the same current on 16% less area, so
       the grid's own drop rises to about 1.26% on VDD by scaling, and four
       queue SRAMs (55.6 mA) move into the sensor's bump column, for which
       no figure was given.
     - low
     - The attempt runs the IR estimate and the sensor-pin figure.
     - ``make ir`` and ``make check-sensor-drop`` of the attempt
     - open: not run, because the attempt's top did not route
