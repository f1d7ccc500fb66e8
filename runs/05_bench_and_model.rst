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

The mutant check passed its bars on the RTL before the hub offset, with three
survivors: a leading-zero count bit in one lane's normalizer, the
acknowledge condition inside the sequencer's reset branch, and the droop
capture's reset. Not checked by the bench: the ``ERROR`` clear and an
overflow in the same cycle, ``STATUS.table_write_pending`` reading 1, the
16-bit wrap of ``DROOP_COUNT`` and scan (``scan_en`` is held low).
