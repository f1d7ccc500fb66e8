Testbench and error proof
=========================

Error proof
-----------

``python3 model/check_error.py`` evaluates the bit-exact model over every
fraction of each function at both exponent parities (both signs for exp2),
then 4,194,304 random operands per function over the whole FP32 range. It
took 10 s on 4 processes.

.. code-block:: text

    check:   exp2       relative 7.5413e-06 = 2^-17.02 at operand 0x3f818008 (1.0117197)  ok
    check:   log2       absolute 2.1799e-05 = 2^-15.49 at operand 0x4001fffc (2.03124905)  ok
    check:   reciprocal relative 3.0324e-05 = 2^-15.01 at operand 0x3f81ffff (1.01562488)  ok
    check:   rsqrt      relative 3.3439e-05 = 2^-14.87 at operand 0x3f83ffee (1.03124785)  ok
    check: PASS

Reciprocal square root has the least margin, 1.8 times. On a copy of the
tables with one reciprocal base raised by 2^-13 the proof failed with 2^-12.33
and exit 1, so it does catch a bad table.

Testbench
---------

The ten runs of ``tb/sfu_tb.sv`` pass on the RTL of the one-cycle hub offset,
and took 10.3 s together in the sign-off command's bench check. The workload
run prints::

    FIGURE vectors_per_cycle 1.0000
    FIGURE passes_per_vector 1
    FIGURE latency_cycles 16

and the droop run ``FIGURE droop_stall_cycles 4``. A copy with ``LANES`` = 4
gave 0.5004 vectors a cycle at 2 passes (1.0008 against the goal of 0.98) and
17 cycles of latency.

Two faults were found by the bench and fixed in the RTL during development.
In an early sequencer a table write cut by ``rst_n`` was lost at offsets 0 to
13 cycles after its request reached the node. In a later one the first
operation after such a reset used the new word but an operation 60 cycles
later found the old word again (464 failed checks in ``reset_write``); both
pass now.

Mutants
-------

The first mutant run on the RTL of the hub offset caught enough to pass its
bars but left five survivors. Two showed real gaps in the bench. No loaded
table gave every leading-one position of the log2 sum, so a stuck bit of one
lane's leading-zero count went unseen, and no alert fell inside ``rst_n``, so
the reset's clear of the droop capture went unseen. The special run now
rewrites three log2 entries for a moment to reach every shift on all 32 lanes,
and the droop run places alerts that fall 1 to 6 cycles before the reset
ends. Both mutants are caught now, and each new check failed on a copy of
the RTL with the fault switched in.

.. code-block:: text

    PASS  bench        14 of 14 items passed
    PASS  mutants      all: 30 of 30 caught; control: 17 caught, 3 survived

The three survivors change nothing at the ports under stimulus that the
interface allows:

- ``u_reset.rst_transport_n`` stuck high. The hub transport register reloads
  on every edge from sequencer registers that the reset clears from its
  second edge, and what it passes on is cleared by each group's own reset
  copy before it reaches a table or the result path.
- ``command_done`` inverted in the sequencer. At 8 lanes the table write
  still issues exactly once in the cycle the request is seen; only the busy
  window of the handshake gets about one ``ring_clk`` cycle shorter, which the
  interface gives as approximate.
- The next value of ``withdrawn`` inverted in the command crossing. It then
  toggles while a command runs, and ``command_done`` always comes an odd
  number of cycles after the start, when it is low, so every acknowledge
  comes at the same edge.

In the clean CI build the same checks gave, at ``sfu``, bench 14 of 14, coverage
3 of 3 and mutants 2 of 2 with those three survivors, and at ``lane_group``
(tested through the top's bench at each group instance) bench 13 of 13,
coverage 3 of 3 and mutants 2 of 2 with one survivor: a Booth recoding term
of one lane's slope multiply (``g_booth[3].middle`` stuck at 0 in
``rtl/lane_operands.sv``). No stimulus for it has been written yet; it needs
slopes and low fraction bits that select that digit's negative multiple on
that lane.

Not checked by the bench: the ``ERROR`` clear and an overflow in the same
cycle, ``STATUS.table_write_pending`` reading 1, the 16-bit wrap of
``DROOP_COUNT`` and scan (``scan_en`` is held low). A bench build now takes
about 8.5 minutes of compilation, against 2 before the added stimulus.
