Testbench gaps and control survivors
====================================

The bench gaps listed in the records "Testbench and error proof" and "First
full pass at both levels" are now covered, and one of the three control
mutants that survived there is caught. The testbench gained an eleventh run, ``crossings``,
and the droop run prints its alert-to-stall figure for each kind of alert.
The 16-bit wrap of ``DROOP_COUNT`` is tested in the control unit tests,
because it needs 65,536 alerts. The RTL is unchanged (freeze ``81b5f30``).

Interface
---------

Several outcomes were open in the interface document and are now stated in
its sections Ring registers, Where requests meet and Scan.
The command handshake's busy window was given as "about 12 ``ring_clk``
cycles". It is fixed at the nominal clock periods, whatever the phase between
the clocks: the ``clk`` side takes a command at the third ``clk`` edge after
the ``ring_clk`` edge that launches it, and an ``ERROR`` clear or a table
write ends its handshake a fixed number of ``clk`` edges later, each far
enough from a ``ring_clk`` edge. A ``TABLE_WRITE`` refuses headers in slots 3
to 7 after its own and an ``ERROR`` clear in slots 3 to 6. The edge at which
a clear meets an overflow, what ``STATUS.table_write_pending`` can show, the
snapshot after either reset, and the restart after a scan shift (both resets
and the tables loaded again) are stated as well.

New checks
----------

The ``crossings`` run starts from a random state (the simulator's random
initial values) and applies both resets at exactly their minimum lengths, an
operation in the first cycle after ``rst_n`` and a read in the first packet
after ``ring_rst_n``. It then checks, in order:

- the busy window, with an ``ERROR`` write of 0 as a probe 3 to 9 slots
  after a ``TABLE_WRITE`` and after an ``ERROR`` clear;
- ``STATUS.table_write_pending``, read five times after each of 40 table
  writes;
- an ``ERROR`` clear against an overflow sampled at ``clk`` edges 2 to 5
  after the clear's launch, with the queue held full by an alert;
- ``rst_n`` at each of 56 ``clk`` offsets from the start of a status
  transfer, ``ring_rst_n`` at each of 12 ``ring_clk`` offsets from the start
  of one, and ``ring_rst_n`` first sampled 2 to 10 slots after a
  ``TABLE_WRITE`` header, each followed by an access in the first cycle and
  by a check that the snapshot and the table recover;
- a 200-cycle scan shift at 100 MHz with random chain inputs, then both
  resets, the tables loaded again and 60 operations.

On the RTL it prints:

.. code-block:: text

    crossings: TABLE_WRITE: busy for headers up to 7 slots after its own
    crossings: ERROR clear: busy for headers up to 6 slots after its own
    crossings: table_write_pending read 1 in 14 of 200 reads
    crossings: overflow sampled at edge 2 after the clear's launch: ERROR 0
    crossings: overflow sampled at edge 3 after the clear's launch: ERROR 1
    crossings: overflow sampled at edge 4 after the clear's launch: ERROR 1
    crossings: overflow sampled at edge 5 after the clear's launch: ERROR 1

The busy-window, collision, pending and wrap checks were each seen to fail
on a copy of the RTL with a fault (the copies were built in the build folder
and are not committed):

.. list-table::
   :header-rows: 1

   * - Fault in the copy
     - Result
   * - ``command_done`` inverted (the control survivor)
     - ``crossings`` fails: a write 7 slots after a ``TABLE_WRITE`` is
       accepted, and ``table_write_pending`` never reads 1 in 200 reads
   * - The ``ERROR`` clear given priority over the overflow
     - ``crossings`` fails three times: ``ERROR`` reads 0 after an overflow
       sampled at edge 3
   * - ``DROOP_COUNT`` saturating at 0xFFFF
     - control test ``droop_count`` fails at 65,536 and 65,537 alerts

The reset sweeps and the scan restart found no fault in the RTL, and no
faulty copy was made for them.

Gaps and mutants
----------------

.. list-table::
   :header-rows: 1

   * - Gap or mutant
     - Test
     - Result
     - Run
   * - ``ERROR`` clear in the cycle of an overflow
     - ``crossings``, ``error_collision``
     - set wins, as stated
     - ``build/so-sfu``
   * - ``STATUS.table_write_pending`` read as 1
     - ``crossings``, ``pending_reads``
     - 14 of 200 reads
     - ``build/so-sfu``
   * - ``DROOP_COUNT`` wrap
     - control unit test ``droop_count`` (stand-in lanes)
     - 0xFFFF, 0x0000, 0x0001 after 65,535 to 65,537 alerts (1.6 s)
     - ``tests/control/run_tests.sh``, 14 passed, 0 failed
   * - Functional operation after scan shift
     - ``crossings``, ``scan_then_traffic``
     - passes on the RTL and both netlists
     - ``build/so-sfu``, ``build/so-sfu-gates``
   * - Each reset alone in each cycle of both crossings, first access after
     - ``crossings`` sweeps, with ``reset_write`` and ``ring_reset``
     - passes
     - ``build/so-sfu``
   * - Both resets together from a random start
     - ``crossings``, ``start_exact``
     - passes
     - ``build/so-sfu``
   * - ``command_done`` inverted in the sequencer
     - ``crossings``, ``busy_window``
     - caught by ``crossings``
     - ``build/so-sfu``
   * - ``u_reset.rst_transport_n`` stuck high
     - none possible; proved unseen at the far groups' inputs
       (``make check-survivors``)
     - survives
     - ``build/so-sfu``
   * - Next ``withdrawn`` inverted in the command crossing
     - none possible; proved equal to the RTL (``make check-survivors``)
     - survives
     - ``build/so-sfu``

Surviving mutants
-----------------

Neither survivor could be proved with the equivalence tool as the Booth digit
was, because each holds only under the interface's limits, which a proof over
all inputs does not assume. Both were later proved with SymbiYosys, and each
argument first written here named the wrong limit (see below).

``u_reset.rst_transport_n`` stuck high. The transport register is then never
held in reset, so from the reset's second edge to its third it passes on the
slot and the loads that the sequencer held before the reset, where the reset
design holds zeros. No far bank write can be among them, because
``port_valid`` is dropped by ``rst_n``. The argument first written here said
that a reset shorter than two edges would show the mutant. A proof showed
otherwise. ``formal/transport_reset_miter.sv`` holds the shared port register
and sequencer, and the RTL and the mutant
(``tests/mutants/reset_pipeline_transport_stuck.sv``) each with its own
transport, far queue bank and fan-out, from zeros. The far bank's read port
returns a free word that both copies share, which holds because the proof
also asserts that both copies write alike. It compares what the far groups
take at every edge where a lane uses it, which is where the group's own reset
copy and ``rst_group_n`` are both high: ``in_valid`` and ``in_table_write``,
then the function and mask of a valid slot, each unmasked lane's operand, and
the table word of a table write. The group's other input registers and the
lanes' first stages are not reset, but each loads at the edge that sets the
valid bit that uses it. Operations, commands and data are free at every step.
The PDR engine proves all assertions (unbounded) in 8 to 20 s with a 32-cycle
``rst_n`` and again with a one-cycle ``rst_n``, so the reset's length is not
what hides the mutant. The group's own copy of the reset is: it clears the
stray slot at the reset's third edge, before a lane takes it. Without that
copy the same harness finds a difference at step 37, where ``rst_n`` falls
again while an operation that entered after the first reset is in the
sequencer, and the mutant hands its slot to the far groups. A run that crosses
the read words of one slice between the copies also fails, which shows that
the far bank's data is compared.

Next ``withdrawn`` inverted. ``withdrawn`` then sits at 1 while no command
runs and toggles while one runs with its request standing. The argument first
written here put its safety on the length of ``ring_rst_n``. A proof showed
otherwise. ``formal/command_crossing_miter.sv`` holds the RTL crossing and the
mutant (``tests/mutants/command_crossing_withdrawn_inverted.sv``), each with
its own sequencer, on a shared reset pipeline, from zeros as the mutant check
starts, and compares every crossing output and ``command_done`` at every
step. It assumes ``ring_clk`` edges at least five ``clk`` cycles apart (5.6 at
the real clocks), both resets low from the start, ``rst_n`` for at least 32
``clk`` edges and ``ring_rst_n`` for at least 8 ring edges, and a launch only
two ring edges after a header that found the handshake free, at least three
ring edges after the last. The PDR engine proves all seven assertions
(unbounded) in about 20 s, and it still proves them with a one-cycle ring
reset, so the ring reset's length is not what keeps the mutant hidden. The
node's header check ahead of each launch is. With the ring clock as fast as
``clk`` the same harness finds a difference at step 181: a ``clk`` reset ends
after a table write was acknowledged but not yet seen on the ring side, the
replayed command meets a new table write's request, and the mutant
acknowledges it, so that write is lost.

``make check-survivors`` runs the proofs of both survivors, the one-cycle reset
proof and the three failing cases in 111 s, and continuous integration runs
it.

Sign-off runs
-------------

``signoff run signoff/sfu.toml --only bench,mutants`` (out folder
``build/so-sfu``) ran on the last commit, on three cores shared with other
builds:

.. code-block:: text

    PASS  bench        15 of 15 items passed, 2426 s
    PASS  mutants      2 of 2 items passed, 2862 s
        note: survivor 93 (control): rtl/reset_pipeline.sv:19: u_reset.rst_transport_n stuck at 1
        note: survivor 109 (control): rtl/command_crossing.sv:97: the value after 'withdrawn <= 1'b0;' inverted in 'withdrawn <= 1'b0;', in the logic of u_ring_registers.u_command_crossing.withdrawn
    figures: ... bench_latency_cycles=16 bench_droop_stall_cycles=4

All 30 drawn mutants are caught and 18 of the 20 in control logic, against
17 before. Mutant 96 (``command_done`` inverted) is caught by ``crossings``.
The first run of the mutant check failed before any mutant was judged: the
``crossings`` run let both resets rise for a few cycles before its first
reset, so the RTL as synthesis reads it ran from its random state with
undefined outputs (``credit_return with no operation held`` at 1.773 ns).
Both resets are now held low from time 0, and the run above is after that
fix.

The partition's bench compiles the same files, so ``signoff run
signoff/lane_group.toml --only bench,mutants`` (out folder ``build/so-lg``)
was run as well: bench 13 of 13, mutants 29 of 30 and 20 of 20 in control
logic, the Booth digit survivor unchanged.

Droop figures
-------------

The droop run prints the alert-to-stall figure for each kind of alert. The
bound is five ``clk`` edges. For alerts that end inside ``rst_n`` and are
caught, the figure counts from the first edge that samples ``rst_n`` high.

.. list-table::
   :header-rows: 1

   * - Alerts
     - RTL
     - Synthesized netlist
     - Final netlist
   * - 6 pulses shorter than one ``clk`` period (85 to 431 ps)
     - 4 edges
     - 4 edges
     - 4 edges
   * - 5 alerts of one period or longer (1.4 ns to 347 ns)
     - 4 edges
     - 4 edges
     - 4 edges
   * - 4 alerts ending 1 or 2 cycles before ``rst_n`` ends, caught
     - 3 edges after the reset
     - 3 edges after the reset
     - 3 edges after the reset

The netlist figures come from the sign-off command's ``gatesim`` check
(``signoff run signoff/sfu.toml --only gatesim``, out folder
``build/so-sfu-gates``), which builds the testbench on the synthesized
netlist and on a netlist it exports from the top's final DEF, and runs every
run from three random starts and from all ones. The final DEF was the one
that the last whole sign-off run of the top read. The four starts gave the
same lines on each netlist. The check passed 22 of 22 items (2481 s), so
``crossings`` also passes on both netlists from every start, its scan shift
included, which on the final netlist moves random data through every chain.
On the netlists ``table_write_pending`` read 1 in 10 of 200 reads.

Compile and run time
--------------------

The eleven runs took 9.5 s of processor time together in the bench check,
against 6.9 s for ten before, and ``crossings`` takes 1.9 s of it. The
compile time grew more. The simulator inlines every task of the testbench
into the one process that selects the run, so the bench's largest generated
source file grew from 16.4 MB to 17.9 MB, and that file alone sets the build
time. The sign-off command's bench build took 20 minutes here (23:05 to
23:25, beside two other builds on three cores); an unoptimized build of the
same bench took 1.5 minutes, and its runs were about eight times slower.

Not run
-------

The coverage check was not run on the new runs. No faulty copy was made to
show that the reset sweeps or the scan restart can fail. The two survivors
rest on the arguments above, not on a proof. The wrap of ``DROOP_COUNT`` is
tested in the control unit tests and not in the top-level testbench, whose
run budget cannot hold 325 us of alerts.
