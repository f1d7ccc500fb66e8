Table write under long resets, and the top laid out again
=========================================================

An accepted ``TABLE_WRITE`` was still lost, or made in half the groups, when
``rst_n`` lasted 64 cycles or more with a ``ring_rst_n`` inside it. This
record gives the tests that show it, the RTL change, the changes to the
bench, the ECO and the project's checks that the new top called for, and the
top laid out again on it. The group's RTL did not change, so its layout is
that of releases 1.0 to 1.2. All runs are ``make`` at ``THREADS=8`` in a
working tree on the commits named, unless a clean checkout is named.

Tests
-----

Commit ``925d268`` adds to the bench run ``reset_faults`` and to the control
bench's ``reset_overlap`` 40 cases: ``rst_n`` first sampled at each ``clk``
edge from one before to six after the first edge after the launch, held 64
cycles, with ``ring_rst_n`` from ring slot 3, 4, 5 or 6 inside it (32
cases), and one ``rst_n`` at each edge of a random length from 65 to 324
cycles (8 cases).

.. list-table::
   :header-rows: 1

   * - RTL
     - New cases, each period (four-state simulator and Verilator, seed 12;
       control bench at LANES 8 and 4)
     - The 52 earlier cases
   * - Before ``a807a18``
     - 35 lost, 5 torn of 40
     - all whole
   * - ``a807a18`` and later
     - 0 lost, 0 torn of 40
     - all whole

The lost cases had ``rst_n`` first low from the edge before the first edge
after the launch to the fifth edge after it, the torn ones at the sixth
(lanes 0 to 15 the new word, 16 to 31 the old), at every length from 64
cycles on. In Verilator ``reset_faults`` grew from about 9 s to 13 s, and
the twelve bench runs together take about 31 s.

RTL change
----------

The crossing dropped its copy of the command after 64 cycles of ``rst_n``
wherever the ring side's request was down, which a warm reset with a ring
reset inside it meets exactly as power-up does. Commit ``a807a18`` removes
that clear. The copy now falls only with the sequencer's ``command_done``,
or with ``held_clear``: a command held since the reset is dropped once the
sequencer's new ``held_command_done`` is high, unless a command was started
after the reset. A held command takes the sequencer's first slot after
``rst_n``, so ``held_command_done`` (seven edges after the sequencer leaves
reset) rises with that write's ``command_done``. From a known state
``held_clear`` changes nothing; from an unknown one it makes the copy known
nine ``clk`` edges after ``rst_n`` ends. The power-up length of 64 cycles
goes, and the documents state the rule once (interface, Clocks and resets and
Resets; specification, Length of ``rst_n``, Length of ``ring_rst_n`` and
Table writes; integration guide, Clocks and resets).

* The four-state reset check with ``rst_n`` of 32 cycles fails on the old
  RTL (``credit_return`` unknown) and passes on the new.
* The ring unit bench's sequencer stand-in drives ``held_command_done`` as
  the sequencer does, and ``both_resets`` adds 12 cases with ``rst_n`` of 64
  to 351 cycles and ``ring_rst_n`` inside it. With the new port left out,
  on the old RTL 8 of those 12 writes were never made.
* The control bench fails where a command held through ``rst_n`` falls
  before its ``command_done``; on a copy of the RTL with
  ``held_command_done`` taken two edges after the reset it did.

A copy left in the start state is now made once after the power-up reset, in
the first slot. The sign-off command's bench run ``crossings`` (random start,
Verilator) then failed on an operation sent in the first cycle after both
resets: result tag 0 after 17 cycles, expected 16, on the plain run, in the
coverage build and from two of three random starts on both netlists. In the
four-state simulator's two-state random starts, seeds 2 to 5 of 1 to 6 gave
the same. Commit ``2b6e9d7`` marks the first cycles after those resets as
disturbed, as the bench does behind table writes, so that operation's
latency is held to the issue model's bound only; its acceptance in the first
cycle and its result are still checked, and seeds 1 to 6 pass. The interface
says that the first operation after the power-up reset can issue a cycle
late. In the four-state simulator, from an unknown start, that operation is
lost to unknown values and ``crossings`` fails; the specification says so
(Length of ``rst_n``).

The sign-off command's mutant check passed both draws and left one new
control survivor, ``u_ring_registers.u_command_crossing.started`` stuck at
1, beside the known stuck transport reset. With the flag held at 1
``held_clear`` never fires, which only a four-state simulation can see.
``tests/xprop/started_stuck.sh`` (commit ``bd631eb``, run by ``make
check-survivors``) makes that mutant and runs the four-state reset check on
it: the check fails on it (``credit_return`` unknown from 106.9 ns on) and
passes on the RTL. The script failed, as it should, when its mutation was a
change to a comment.

The top on the new RTL
----------------------

Synthesis gave 21,450 cells, 7,438 of them registers. Global routing left
73 gcell edges over the adjusted capacity by 74 tracks, all with free
tracks, the tightest area at 158% near (45.6, 139.1) um at the west bar's
north end. Detailed routing took 2 min 42 s and left no violation. The
whole flow of the top took about ten minutes on this machine, where it had
taken about 30 before.

With the ECO of release 1.2 the top ended at setup +6.0 ps and hold +7.2 ps
in the ECO's estimate, but ``signoff run --only slack,electrical`` failed
hold at FF by 1.1 ps on ``u_queue.u_far.issue_data[14]`` to
``issue_data[21]/SI``, a scan path with a hold buffer. The flow's timing on
sign-off's parasitics gave -1.08 ps on that path, and on its own extraction
+8.3 ps, so the difference was the extraction. Commit ``37cc700`` makes the
ECO write the DEF and extract it in OpenROAD, with the platform's rules and
via resistances, as the sign-off timing does (``flow/scripts/extract.tcl``).
The same routed database then read:

.. code-block:: text

    eco: before slow setup WNS 5.6 ps, TNS 0.0 ps; hold WNS 21.7 ps, TNS 0.0 ps
    eco: before fast setup WNS 163.6 ps, TNS 0.0 ps; hold WNS 2.1 ps, TNS 0.0 ps
    eco: repair changed 2945 nets, 521 instances added
    eco: after slow setup WNS 4.4 ps, TNS 0.0 ps; hold WNS 25.2 ps, TNS 0.0 ps
    eco: after fast setup WNS 163.6 ps, TNS 0.0 ps; hold WNS 8.8 ps, TNS 0.0 ps

Hold repair found three endpoints under its 5 ps margin, inserted 521 hold
buffers and resized 1,018 cells; one round sufficed. ``signoff run
signoff/sfu.toml --only slack,electrical`` on it:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 91 s
    PASS  slack        42 of 42 items passed, 91 s
    figures: period_ns=0.709 setup_slack_ns=0.000545 hold_slack_ns=0.009627

The worst setup path is ``scan_in[13]`` into ``u_group1`` at +0.5 ps, where
the ECO's estimate gave +4.4 ps for the worst path.

Flat timing and budgets
-----------------------

Flat timing across both levels, on each level's extraction by the
place-and-route tool, missed setup by 1.5 ps (func, SS, ``u_group0``'s
``out_valid`` into the top). On the hand-off's OpenROAD extraction of both
final DEFs, which uses the sign-off timing's rules and via resistances, it
met at +7.3 ps (hold +9.6 ps at FF). Commit ``b8bb002`` makes the check read
the latter, and ``06b12f2`` does the same for ``make scan-en-settle``.

``make budget-report`` on this top: ``rst_n`` into ``u_group1`` is 350.0 ps
against 400 ps, so the ``budget_rst_n`` row of release 1.2 goes; ``in_func``
into ``u_group3`` is 406.2 ps at SS in both modes, with flat setup slack
96.3 ps, and stands as ``budget_in_func`` with the other six rows, which
carry this top's figures (commit ``bc2f8c5``).

.. code-block:: text

    in_func[*] (input)
      Instance  Pins   Budget  Top max  Margin    Setup   Budget  Top min  Margin     Hold  Verdict
      u_group3     2      400    406.2    -6.2     96.3       20    331.4   311.4    330.3  FAIL budget max
    rst_n (input)
      u_group1     1      400    350.0    50.0    168.1       20    317.1   297.1    348.0  PASS

``make scan-en-settle``: 1,605.2 ps before ``clk`` (flat) and 827.9 ps
before ``ring_clk`` at SS, and 771.7 and 392.0 ps at FF.

Clean checkout
--------------

``make signoff SIGNOFF_RUN_ARGS=--record THREADS=8`` ran on a fresh clone of
commit ``bd631eb`` with an empty home folder, from 18:59:18 to 20:19:37 UTC
(4,819 s). It rebuilt the same netlists as the working tree, byte for byte.

.. code-block:: text

    signoff: PASS signoff-lane_group: SIGNOFF PASS lane_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    signoff: FAIL signoff-sfu: SIGNOFF OPEN sfu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: PASS check-floorplan/lane_group: exit 0
    signoff: PASS check-vt-share/lane_group: exit 0
    signoff: PASS check-flow/lane_group: exit 0
    signoff: PASS check-floorplan/sfu: exit 0
    signoff: PASS check-vt-share/sfu: exit 0
    signoff: PASS check-flow/sfu: exit 0
    signoff: PASS scan-shift/lane_group: exit 0
    signoff: PASS clock-report/lane_group: exit 0
    signoff: PASS scan-shift/sfu: exit 0
    signoff: PASS clock-report/sfu: exit 0
    signoff: PASS check-sensor-drop: exit 0
    signoff: PASS flat-timing: exit 0
    signoff: PASS handoff: exit 0
    signoff: PASS handoff-timing: exit 0
    signoff: PASS check-sensor: exit 0
    signoff: PASS budget-report: exit 0
    signoff: 18 steps, 1 failed

The one failed step is the top's open verdict, on the die area goal alone:

.. code-block:: text

    fail die_area_um2: 1.1047e+05 (at most 93340)
    figures: ... synth_cells=21428 ... cell_area_um2=6904.8 ... power_mw=764.36 period_ns=0.709 setup_slack_ns=0.000545 hold_slack_ns=0.009627 ...
    ir drop/VDD pass 1.1003 % (at most 1.6)
    ir drop/VSS pass 1.3027 % (at most 1.6)
    slack setup/func/SS pass 0.000545 ns (at least 0), scan_in[13] to u_group1/scan_in[5]
    slack hold/func/FF pass 0.009627 ns (at least 0), u_port_out.field_mask[364]$_DFF_P_/QN to u_return.gen_group[0].gen_near.u_west_second.out_data[248]$_DFFE_PP_/SI
    flat-timing: PASS setup func slow: WNS 7.3 ps, TNS 0.0 ps
    flat-timing: PASS hold func fast: WNS 9.6 ps, TNS 0.0 ps
    sensor-drop: PASS sensor supply drop: worst 0.267% against 1.0%
    budget-report: PASS with 7 pending rows: budget_in_data, budget_in_func, budget_in_mask, budget_out_data, budget_out_valid, budget_scan_in, budget_scan_out

The mutant check passed both draws, with the two control survivors named
above. The group's figures are those of releases 1.0 to 1.2 (setup +21.8
ps, hold +9.6 ps, 5,217.96 um2 of cells, 131.6 mW). ``--record`` wrote the
new figures to ``runs/signoff.csv``: the top's, and the bench stream times of
both levels, which moved 56 ns earlier with the 32-cycle power-up reset. The
top's setup slack of +0.5 ps is the thinnest that the top has been signed
at; the path is a scan input into group 1, timed in functional mode.

``signoff run signoff/lane_group.toml --release --out
build/signoff-release/lane_group`` ran in the same checkout on the group
that the run built, from 19:34 to 19:59 UTC, beside it:

.. code-block:: text

    SIGNOFF PASS lane_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top has its area goal open, so no release run was made of it.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit ``801b1b9``, with an empty home
folder, from 20:24:16 to 20:47:28 UTC (1,392 s):

.. code-block:: text

    ci: failed steps: none
    35 passed, 0 failed

.. image:: images/sfu_final.png
   :width: 600
   :alt: Routed top on the kept-command RTL, 621.81 x 177.66 um
