First full pass at both levels
==============================

Both levels were built from the committed flow, given to the sign-off
command whole, and timed flat. The top now ends its flow with a scripted
post-route ECO. The runs below are the last of each kind on the layouts that
this record describes. ``lane_group`` was built at 15:46 and not changed
since, and the top's ECO last ran at 17:29.

Partition
---------

The first whole run of ``lane_group`` (``signoff run
signoff/lane_group.toml``, out folder ``build/signoff-lg-whole``) passed 27
checks and failed only ``record``, because ``runs/signoff.csv`` had no row
for the level yet:

.. code-block:: text

    PASS  gatesim      20 of 20 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
        note: survivor 1 (all): rtl/lane_operands.sv:61: gen_lane[1].u_lane.u_operands.g_booth[3].middle stuck at 0 in 'middle && low'
    PASS  drc          3 of 3 items passed
        note: the deck ran on 47 of the die's 234 windows; --seed draws others
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for lane_group: run once with --record, and commit it
    SIGNOFF FAIL lane_group (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table:: lane_group, whole run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS / hold slack, FF
     - +21.8 ps / +9.6 ps
   * - Lines and branches covered
     - 100% / 100%
   * - Mutants caught, all / control
     - 29 of 30 / 20 of 20
   * - Power (of which SRAMs), static IR drop
     - 131.6 mW (103.9 mW), 0.23% (1.61 mV)
   * - Synthesized cells, placed cells, DRC violations
     - 28,282, 35,101, 0

The run with ``--record`` that followed is given under `Recorded runs`_.

The mutant that survives sets the negative flag of Booth digit 3 on the digit
``111``, which stands for -0. The partial product is then inverted and its one
added, which gives the same sum. ``make check-mutants`` proves this. It
synthesizes the lane's operand, tree and sum stages from the RTL and from a
copy with the mutant, and proves each reference against the other's netlist
in both directions (equivalent, 68 s). A real fault in the same digit (the
single multiple's middle bit stuck at 0) is found different at ``total[0]``,
which is the case that must fail. No test can catch the survivor, so none was
added.

Top: post-route ECO
-------------------

The routed top missed setup by 121.5 ps at SS and hold by 2.6 ps at FF in the
flow's extraction. The worst path runs from the west bar's issue register
into ``u_group1``, over a wire that detailed routing laid 393 um long between
pins 137 um apart. About 1,400 of the top's nets over 60 um run 1.5 to 2.9 times
their half-perimeter, since global routing asks for up to 161% of the
routable capacity at the west edge of group 0. The first whole run of the top,
after an ECO that repaired timing alone, failed ``electrical`` on 15 loads
over the 320 ps slew limit at SS (worst 0.75 ns at ``rebuffer27155/A``) and
``crossings`` on 108 unlisted crossings. A later run found two loads 3.8 ps
over the limit that the flow's own extraction read under it, hence the ECO's
limit of 305 ps.

The crossings were listed from the specification's table (``signoff/sfu.toml``).
The new stage ``make eco`` (``flow/scripts/eco.tcl``) works on the routed
database with its own extraction. Its first round repairs setup and hold and
routes again the changed nets and those over 305 ps of slew, and later rounds
repeat what still misses. Buffering the slow wires with ``repair_design``
instead added 2,561 buffers and left 8,045 router violations, so it is not
used.

.. code-block:: text

    eco: before slow setup WNS -121.5 ps, TNS -533.4 ps; hold WNS 12.9 ps, TNS 0.0 ps
    eco: before fast setup WNS 130.8 ps, TNS 0.0 ps; hold WNS -2.6 ps, TNS -9.5 ps
    eco: repair changed 1047 nets, 341 instances added
    eco: round 0 10 slew and 0 capacitance violations
    eco: round 1 1 slew and 0 capacitance violations
    eco: round 3 0 slew and 0 capacitance violations
    eco: after slow setup WNS 9.6 ps, TNS 0.0 ps; hold WNS 20.6 ps, TNS 0.0 ps
    eco: after fast setup WNS 176.7 ps, TNS 0.0 ps; hold WNS 7.6 ps, TNS 0.0 ps

.. list-table:: Top before and after the ECO
   :header-rows: 1

   * - Figure
     - Routed (``runs/08``, clean build)
     - After the ECO
   * - Setup WNS, SS (flow / flow-results check)
     - -121.5 ps / -26.3 ps
     - +9.6 ps / +29.5 ps
   * - Hold WNS, FF (flow / flow-results check)
     - -2.6 ps / -2.6 ps
     - +7.6 ps / +8.6 ps
   * - Loads over the slew limit (sign-off)
     - 16
     - 0
   * - Router violations
     - 0
     - 0
   * - Port registers from their mean, TT / SS / FF (limit 30 ps)
     - 28.8 / 34.0 / 25.6 ps (run 10)
     - 5.1 / 8.2 / 4.9 ps
   * - Clock-pin slew, TT (limit 60 ps)
     - 36.2 ps (run 10)
     - 27.5 ps

The port-register skew of ``runs/08`` came from a build whose tree was
rebuilt after a hold-margin trial. This build's tree comes straight from the
committed flow, and the ECO leaves the clock nets alone. The pending rows for
top setup, hold and port skew were removed.

Flat timing
-----------

``make flat-timing`` links the top's final netlist with the partition's under
each of the four instances, reads each level's extracted SPEF (the
partition's with ``-path``) and times each mode and corner in a session of
its own. At first it failed hold at FF by 6.3 ps (TNS -1,022.6 ps) on the input paths into the port registers. The
constraints take their port reference from the register nearest the mean
clock arrival, and in the flat netlist that mean covered the partitions'
registers too. The reference register then lay in ``u_group3``, 17 ps later
than the top's own. The flat sessions now count the mean over the top's
registers only, as the top level does.

.. code-block:: text

    Mode   Corner  Setup WNS    Setup TNS   Hold WNS     Hold TNS  Crossing setup  Crossing hold
    func   slow          9.1          0.0       20.6          0.0             9.1           32.5
    func   fast        180.1          0.0        7.6          0.0           180.1           30.0
    shift  slow        234.9          0.0       20.6          0.0          9300.1           32.5
    shift  fast        438.7          0.0        7.6          0.0          9471.1           30.0
    All figures in ps. Crossing: worst slack of a path through a lane_group pin.

The whole report, with the worst paths of each session, is
``runs/09_flat_timing.rpt``. The flat figures equal the top's own within
0.5 ps, and the worst paths through a group's pins keep 9.1 ps of setup
and 30.0 ps of hold.

Recorded runs
-------------

``signoff run signoff/lane_group.toml --record`` (out folder
``build/signoff/lane_group``, 60 minutes on 5 cores) passed every check in
both modes and wrote the level's figures to ``runs/signoff.csv``:

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  bench        13 of 13 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=28282 die_area_um2=21513 cell_area_um2=5218 wire_length_um=2.0555e+05
        power_mw=131.6 period_ns=0.709 setup_slack_ns=0.021832 hold_slack_ns=0.009613 timed_endpoints=26688
    SIGNOFF PASS lane_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``signoff run signoff/sfu.toml --record`` (70 minutes on 6 cores) then ran
on the top after its ECO, with the partition's run above beside it. It
passed 28 checks in both modes and failed ``ir``:

.. code-block:: text

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  crossings    7 of 7 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 11.644 % (at most 1.6), 81.5 mV at u_queue.u_near.gen_slice[1].u_sram.u_macro (16.708, 88.656)
        fail drop/VSS: 8.2556 % (at most 1.6), 57.8 mV at u_group2 (423.36, 88.836)
        note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 252 points of power.sources
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=21412 die_area_um2=1.1047e+05 cell_area_um2=7027.5 wire_length_um=1.1727e+06
        power_mw=768.99 period_ns=0.709 setup_slack_ns=0.017646 hold_slack_ns=0.008034 timed_endpoints=36800
        exceptions=12 excepted_endpoints=430 issue_efficiency=1 latency_excess_cycles=15
    SIGNOFF FAIL sfu (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top draws 769 mW on 0.110 mm\ :sup:`2`, the four groups included. The
two IR misses, the top's and the sensor's, were then listed in
``signoff/pending``, and the top was run whole once more without
``--record`` (58 minutes on 8 cores, out folder ``build/signoff/sfu``), so
that its record check compares with the figures just written:

.. code-block:: text

    PASS  slack        42 of 42 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        14 of 14 items passed
    PASS  gatesim      20 of 20 items passed
    OPEN  ir           0 of 2 items passed
        fail drop/VDD: 11.644 % (at most 1.6), 81.5 mV at u_queue.u_near.gen_slice[1].u_sram.u_macro (16.708, 88.656) [open: ...]
        fail drop/VSS: 8.2556 % (at most 1.6), 57.8 mV at u_group2 (423.36, 88.836) [open: ...]
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF OPEN sfu (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

At the top, lines are covered to 100% and branches to 99.6%, all 30 drawn
mutants are caught and 17 of the 20 in control logic (the three survivors
of ``runs/05_bench_and_model.rst``). DRC found 0 violations on 227 of the
die's 1,134 windows, and both levels hold 134,497 cells.

Project checks
--------------

Each of these ran on the layouts above. ``make signoff`` runs them all after
the sign-off command, but it was not run as one target from a clean checkout
in this pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-flow LEVEL=sfu``
     - 15 passed, 0 failed, 0 pending, 0 stale (setup +29.5 ps, hold
       +8.6 ps in both modes)
   * - ``make clock-report LEVEL=sfu``
     - clock-pin slew 27.5 ps at TT; port registers within 5.1, 8.2 and
       4.9 ps of their mean at TT, SS and FF; mean insertion 293.4 ps at TT
   * - ``make check-floorplan``, both levels
     - every item passes but the top's flat utilization (54.9%, pending)
   * - ``make check-vt-share`` on the final netlists
     - 12.0% SLVT in a group, 11.1% flat (21,028 of 188,778 cells)
   * - ``make scan-shift``, both levels
     - 8 and 41 chains shift through, 0 failed
   * - ``make equivalence LEVEL=sfu EQUIV_STAGE=final``
     - pass (8 s)
   * - ``make check-mutants``
     - survivor equivalent, control fault different
   * - ``make flat-timing``
     - 4 sessions, 0 failed
   * - ``make check-sensor-drop``
     - fails: 1.45% on VDD (10.2 mV) and 1.20% on VSS (8.4 mV) against 1%

The fault list gained two cases in this pass: a voltage report with the
sensor's VDD pin 9 mV (1.3%) down fails the sensor drop check, and a
partition layout with one output register clocked from the clock port's net
fails the clock report (199.6 ps from the mean). ``tests/faults/flow_faults.sh``
gave 6 passed, 0 failed.

Not run or open
---------------

- **Top static IR drop.** The top's ``ir`` check fails at 11.6% on VDD and
  8.3% on VSS against 1.6%, and the sensor's pins see 1.45% and 1.20%
  against 1%. Both stand in ``signoff/pending``. The first top run fed each
  rail only over its M8 pins at the die edge (34.8%). With the bump array of
  ``signoff/sfu_bumps.toml`` the worst VDD drop is at the west bar, whose
  queue SRAMs lie up to 32 um west of the first VDD bump column, and each
  group's supply node reads about 55 mV although a bump stands 8 um from it.
  The voltage report gives one node for each group instance, so it was not
  read whether the group's current enters the top grid at one point or over
  its 58 pin shapes on M5. The grid was sized from the placement estimate of
  ``runs/06_top_placement.rst`` (0.7% at the sensor). Next: find how the
  groups' current is applied, put bumps over the west bar, and widen the M6
  and M7 straps over the groups.
- **Flat utilization** is still 54.9% against 62% (pending since
  ``runs/03_outline_resize.rst``).
- **make signoff** was not run as one target from a clean checkout. Its parts
  ran one by one, as listed above. The last top layout was finished by
  running the ECO and the stock finishing stage by hand, after a make rule
  that reran the partition's GDS merge had made the stock flow rebuild the
  top (fixed in the Makefile). ``make flow-ci THREADS=4`` on a clean clone
  then built both levels in 8 minutes and gave a top ``6_final.def`` equal
  byte for byte to the one signed off here, and its flow-results check of
  the partition gave 14 passed, 1 pending, 0 stale.
- **DRC** ran on a sample of windows at each level, as the sign-off command
  draws them, not on the whole die.
- **Bench gaps** listed in ``runs/05_bench_and_model.rst`` remain: the
  ``ERROR`` clear in the same cycle as an overflow,
  ``STATUS.table_write_pending`` reading 1, the 16-bit wrap of
  ``DROOP_COUNT`` and functional scan.
