Table write and status snapshot under the resets, and the top laid out again
============================================================================

Two faults of the clock-domain crossings showed under resets. An accepted
``TABLE_WRITE`` was lost, or made in half the groups, when ``ring_rst_n``
came inside ``rst_n``. The status snapshot was loaded with the status being
cleared while ``rst_n`` was low. This record gives the tests that show them,
the RTL change, and the top laid out again on it. The group's RTL did not
change, so its layout is release 1.1's. All runs are ``make`` at
``THREADS=8`` in a working tree on the commits named, unless a clean
checkout is named.

Tests
-----

The bench run ``reset_faults`` (commits ``7d944bb``, ``6a3ac82`` and
``0872fc7``) makes an accepted ``TABLE_WRITE`` (header at ring slot 0, launch
at slot 2), then drops ``rst_n`` at each ``clk`` edge from one before to six
after the first edge after the launch, with ``ring_rst_n`` from slot 3, 4, 5
or 6 inside it, both at their minimum lengths, and eight cases with
``rst_n`` held 63 cycles. Operations whose 32 lanes read the entry then
tell a lost write from a torn one. It runs at the run's ``clk`` period and
at 4.0 ns, and then 30 rounds of ``rst_n`` for 200 cycles in a stream, with
``STATUS``, ``ERROR`` and ``DROOP_COUNT`` read 25 ``ring_clk`` cycles into
each. The control bench runs the same cases at LANES 8 and 4.

.. list-table::
   :header-rows: 1

   * - RTL
     - Table writes, each period (four-state simulator, seed 12)
     - Status rounds read wrong
   * - Before ``2a39f39``
     - 28 lost, 4 torn of 44 (before the 63-cycle cases)
     - 12 of 30 (``STATUS`` 0x0003, ``ERROR`` 0, ``DROOP_COUNT`` 0)
   * - ``2a39f39`` and later
     - 0 of 52
     - 0 of 30

Where the write was torn, ``rst_n`` was first sampled at the sixth ``clk``
edge after the launch, one edge after the write entered the west-bar issue
register, and lanes 0 to 15 used the new word and lanes 16 to 31 the old.

RTL change
----------

While ``rst_n`` was low the ring side's standing request was the only record
of an accepted write, and ``ring_rst_n`` cleared it. The ``clk`` side now
keeps the command that it has taken through ``rst_n`` and issues it again
after the reset (``rtl/command_crossing.sv``). That copy is unknown at
power-up, and a reset of minimum length cannot be told from one that meets
an accepted write, so a 64-stage shift register counts ``rst_n`` and a reset
of 64 cycles or more clears the copy where no request stands. Power-up
therefore holds ``rst_n`` for 64 cycles. The four-state reset check fails
with 32 (``credit_return`` unknown from 109.7 ns on) and passes with 64. From
an unknown start with both resets at their minimum lengths, the bench's
``crossings`` run in the four-state simulator leaves the handshake unknown,
as the rule says. From random two-state starts (six seeds) it passes, and a
random start then at most makes one command after the reset.

The status crossing's sample now waits for ``rst_n`` to end
(``rtl/status_crossing.sv``), so the word held before the reset stays.

The mutant check on the new RTL left one new control survivor, the
power-up counter's cleared value with bit 29 inverted, which clears the
copy after 35 cycles of ``rst_n``. The eight 63-cycle cases were added for
it: on a copy of the RTL with that mutation ``reset_faults`` finds 4 writes
lost and 4 torn at each period. The mutant with ``withdrawn``'s next value
inverted, proved equal to the RTL in ``10_bench_gaps.rst``, is no longer
equal (the prover found a difference at step 221) and is no longer a
survivor, so its proof left ``check-survivors``.

The top on the new RTL
----------------------

The top's flow from the new netlist reached detailed routing with no global
route overflow (617 edges over the adjusted capacity, all with free tracks;
the tightest area 159% near (45.6, 144.8) um at the west bar's north end).
Detailed routing took 16 min 48 s and left 2 violations, which the ECO
routed again. The ECO's timing estimate before repair:

.. code-block:: text

    eco: before slow setup WNS -39.8 ps, TNS -417.8 ps; hold WNS 7.4 ps, TNS 0.0 ps
    eco: before 11 slew and 0 capacitance violations

The worst paths were the droop count's increment in the sequencer (launch
clock 56 ps later than capture), the return path from group 2's
``out_valid`` into the hub (two delay cells from the tree's hold repair) and
group 0's into the west bar. The ECO's first setup repair changed nothing
(RSZ-9933, "further steps gained less than they cost"), with the repair
told to value 1% of the period at 20% of area as well. Three changes to the
ECO (commits ``a3ee7e2`` and ``6ca8bc7``):

* up to four rounds. The second round's repair changed 67 nets and reached
  +4.5 ps;
* hold repair only where hold misses its 5 ps margin. The worst hold was
  6.3 ps, so none ran. In the first ECO run, with no hold miss, it had
  padded 909 narrow endpoints (383 delay cells, 372 cells resized);
* a repeater round. The 303 um net from the status snapshot in the west bar
  to the ring read multiplexer stayed at 321 ps of slew at its far load
  through four detour rounds. A ``BUFx8`` halfway, at (170.0, 165.1) um,
  cleared it. The design repair, tried first, buffered 2,978 other nets.

.. code-block:: text

    eco: round 1 slow setup WNS 4.5 ps, TNS 0.0 ps; hold WNS 7.5 ps, TNS 0.0 ps
    eco: repeater eco_repeater34322 on net2180 at 170.0 165.1 for 1 loads
    eco: repeater round 0 slew and 0 capacitance violations

``signoff run signoff/sfu.toml --only slack,electrical`` on that top:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 175 s
    PASS  slack        42 of 42 items passed, 175 s
    figures: period_ns=0.709 setup_slack_ns=0.007682 hold_slack_ns=0.006352

Settle time of scan_en
----------------------

``make scan-en-settle`` (commit ``f3db8d2``) times ``scan_en`` with its case
analysis lifted, from the pin to every scan multiplexer and clock-gate test
pin, on the partition, on the top with the partition's views and flat:

.. code-block:: text

    scan-en-settle: slow corner, clk: 1787.0 ps at the block pins (flat_slow.tsv)
    scan-en-settle: slow corner, ring_clk: 1289.1 ps at the block pins (sfu_slow.tsv)
    scan-en-settle: fast corner, clk: 878.0 ps at the block pins (sfu_fast.tsv)
    scan-en-settle: fast corner, ring_clk: 637.1 ps at the block pins (sfu_fast.tsv)

The worst endpoint is a stage clock gate of lane 5 in group 3. The top's
``scan_en`` net is a serial chain of about 30 buffers rather than a tree,
which takes 0.97 ns to group 3's pin at SS. A tree would shorten the settle
time, and is not built.

Group 1's rst_n budget
----------------------

``make budget-report`` on the new top found one group of pins over its
budget that release 1.1's top met: ``rst_n`` into ``u_group1`` arrives
421.3 ps after the group's latest register clock, against 400 ps, in both
modes at SS. The group's reset copy ``u_reset.rst_group_n[1]`` stands in the
west bar's fence and reaches the pin through six repeaters (404.8 ps from
its clock pin). The flat setup slack of that path is 107.6 ps.

.. code-block:: text

    rst_n (input)
      Instance  Pins   Budget  Top max  Margin    Setup   Budget  Top min  Margin     Hold  Verdict
      u_group1     1      400    421.3   -21.3    107.6       20    376.1   356.1    407.1  FAIL budget max

A bound of 350 ps on that path in the post-route ECO (``set_max_delay
-ignore_clock_latency``), tried on the working tree's top, made the ECO's
repair see the path 283 ps short and change nothing in two rounds, so it was
dropped. The share is listed as ``budget_rst_n`` in ``signoff/pending``,
beside the six rows of release 1.1, whose figures now come from this top.

Clean checkout
--------------

``make signoff SIGNOFF_RUN_ARGS=--record THREADS=8`` ran on a fresh clone of
commit ``a76c411`` with an empty home folder, from 13:47:15 to 15:25:09 UTC
(5,872 s):

.. code-block:: text

    signoff: PASS signoff-lane_group: SIGNOFF PASS lane_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    signoff: FAIL signoff-sfu: SIGNOFF OPEN sfu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: PASS check-floorplan/lane_group: exit 0
    signoff: PASS check-vt-share/lane_group: exit 0
    signoff: PASS check-flow/lane_group: exit 0
    signoff: PASS check-floorplan/sfu: exit 0
    signoff: PASS check-vt-share/sfu: exit 0
    signoff: FAIL check-flow/sfu: exit 2
    signoff: PASS scan-shift/lane_group: exit 0
    signoff: PASS clock-report/lane_group: exit 0
    signoff: PASS scan-shift/sfu: exit 0
    signoff: PASS clock-report/sfu: exit 0
    signoff: PASS check-sensor-drop: exit 0
    signoff: PASS flat-timing: exit 0
    signoff: PASS handoff: exit 0
    signoff: PASS handoff-timing: exit 0
    signoff: PASS check-sensor: exit 0
    signoff: FAIL budget-report: exit 2
    signoff: 18 steps, 3 failed

The top's run is open on the die area goal alone:

.. code-block:: text

    fail die_area_um2: 1.1047e+05 (at most 93340)
    figures: ... setup_slack_ns=0.007682 hold_slack_ns=0.006352 ... power_mw=765.3 ...
    flat-timing: PASS setup func slow: WNS 2.3 ps, TNS 0.0 ps
    flat-timing: PASS hold func fast: WNS 6.4 ps, TNS 0.0 ps
    sensor-drop: PASS sensor supply drop: worst 0.268% against 1.0%

The group's figures are those of release 1.1 (setup +21.8 ps, hold +9.6 ps,
5,217.96 um2 of cells). ``--record`` wrote the new figures to
``runs/signoff.csv``: the top's, and the bench stream times of both levels,
which moved 56 ns with the 64-cycle power-up reset.

``check-flow`` on the top failed on detailed routing's DRC report:

.. code-block:: text

    check-flow: FAIL router DRC: 2 violations (2 Short) (flow_drc_sfu)

The post-route ECO had routed those two nets again (``eco: 0 router
violations``) before it wrote the final database, and the sign-off
command's routing and DRC checks passed on it. Commit ``3dfe150`` makes the
check read the ECO's report where it is not older than detailed routing's.
In the same checkout, after pulling ``3dfe150`` and ``480f127`` (the
``budget_rst_n`` row), which change no layout input:

.. code-block:: text

    make check-flow LEVEL=sfu
    check-flow: PASS router DRC: 0 violations
    check-flow: sfu at 6_final: 15 passed, 0 failed, 0 pending, 0 stale

    make budget-report
    budget-report: PASS with 7 pending rows: budget_in_data, budget_in_mask, budget_out_data, budget_out_valid, budget_rst_n, budget_scan_in, budget_scan_out

With a copy of detailed routing's report given as the ECO's
(``FLOW_ECO_DRC=/tmp/bad_eco_drc.rpt``), the check failed again on the two
shorts (exit 2).

``signoff run signoff/lane_group.toml --release --out
build/signoff-release/lane_group`` ran in the same checkout on the group
that the run built, from 14:49:00 to 15:15:40 UTC, beside it:

.. code-block:: text

    figures: ... setup_slack_ns=0.021832 hold_slack_ns=0.009613 ...
    SIGNOFF PASS lane_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top has its area goal open, so no release run was made of it.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit ``48c2dea``, with an empty home
folder, passed 34 of 35 steps in 2,169 s. The ring unit bench failed: its
checker required ``command_valid`` low at every reset edge, and its
``both_resets`` case allowed a write to be lost, both the crossing before
``2a39f39``. Commit ``399cfd9`` judges ``command_valid`` only out of reset,
requires each accepted write made once (twice where ``rst_n`` came after it
was done but before the acknowledge reached the ring side), and holds the
bench's power-up ``rst_n`` 64 cycles. On the RTL before ``2a39f39`` the new
``both_resets`` fails (writes at offsets 0, 1 and 3 made 0 times). ``.ci/run``
on a clean clone of ``399cfd9`` passed all 35 steps in 2,097 s:

.. code-block:: text

    ci: failed steps: none
    35 passed, 0 failed

