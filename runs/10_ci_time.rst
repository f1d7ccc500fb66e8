CI run time
===========

CI runs ``make ci`` on a clean clone, on a machine of 15 cores and 47 GB,
and must end within 180 minutes. The last landed run took 2,827 s, and
the testbench's build sets the length of the run.

Cause
-----

The sign-off command builds the testbench anew for each of the bench,
coverage and mutants checks, and within one run it does these builds one
after the other. Each build waits on one C++ file of 16.4 MB that holds the
bench's test coroutine (``Vbench_sfu_tb__0.cpp``, about 220,000 lines),
which compiles on one core at the command's ``-O1``. That took 16 to 18
minutes in the runs below, with other layout runs on the machine, against
the 8.5 minutes that ``05_bench_and_model`` gives. The simulator inlines the
agents' tasks at every call into that coroutine, those of the ring agent
alone at 842 places. The command's ``-j`` sets the make jobs and the number
of output groups, so more cores do not shorten that file. The top's
function run at ``-j 4`` took 2,673 s alone:

.. code-block:: text

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        14 of 14 items passed, 1146 s
    PASS  coverage     3 of 3 items passed, 1151 s
    PASS  mutants      2 of 2 items passed, 2671 s

The configuration can set no thread count or shared build for the
testbench (``signoff help settings`` lists no such key), and the two
levels build different benches, because the partition's run adds its own
probe at ``dut.u_group0``. The bench is therefore still built six times,
once for each check at each level.

Fix
---

``scripts/ci.sh`` now starts bench, coverage and mutants of each level as
six sign-off runs of their own, side by side, so that the six builds
overlap. The lock and design checks stay in the bench run. Bench and
coverage runs take 2 cores each (``SIGNOFF_THREADS``) and mutant runs 6
(``MUTANT_THREADS``), for the mutants' many short bench runs after the
build. The flow takes 4 cores (``THREADS``).

The layout work goes beside them in three chains:

- The unit tests and the error proof.
- The partition's flow to GDS with its views, then the partition's checks
  (early run, floorplan, Vt share, flow results, scan shift, equivalence,
  flow faults and the mutant proof) while the top's flow routes.
- The top's flow and its early run, then the top's checks once the
  partition's are done, because they read its DEF and scan chains, and
  last the fault cases beside the top's equivalence.

Every step of before is kept. The function step of each level is now three
steps, and the partition's flow is one step ahead of ``make flow-ci``, so a
full run counts 31 steps. Each step prints its result as it ends, and the
count comes at the end.

Step times
----------

Unless noted, each time was measured in this worktree's build folder, with
at most 6 cores in use, while other layout runs shared the machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - Function checks, ``sfu``
     - 2,673 s, one run (bench 1,146 s, coverage 1,151 s, mutants 2,671 s)
     - bench 982 s, coverage 153 s, mutants 1,213 s, side by side
   * - Function checks, ``lane_group``
     - not measured alone, about as long as the top's
     - bench 1,127 s, coverage 282 s, mutants 1,192 s, side by side
   * - Unit tests and error proof
     - 75 s
     - 75 s
   * - ``make flow-ci``, clean, 4 cores
     - 647 s (partition 100 s, top 502 s, pictures 45 s)
     - the same
   * - Checks after the flow, one after the other
     - 913 s, after the function checks had ended
     - 922 s from the start of the flow to the end of the fault cases,
       estimated from the same step times
   * - Whole run, clean copy held to 6 cores
     - not run
     - 1,598 s, "31 passed, 0 failed"
   * - Whole run, 15 cores
     - 2,827 s landed; about 3,590 s at the compile times above,
       estimated
     - about 1,250 to 1,450 s (21 to 24 minutes), estimated

The checks after the flow, as measured one after the other: early run 69 s
(partition) and 87 s (top), flow results 90 s and 111 s, flow faults 343 s,
mutant proof 101 s, fault cases 74 s, equivalence 13 s and 6 s, and
floorplan, Vt share and scan shift under 10 s each.

A whole run of ``.ci/run`` on a clean copy of the checkout, held to 6
cores with its own copy of the locked files beside it, took 1,598 s and
gave "31 passed, 0 failed". On those 6 cores the four long compiles
shared the cores with the flow, which took 850 s there, and the longest
steps were the top's mutants run (1,596 s) and the bench runs (1,395 s).
The layout chains ended after about 1,280 s.

The whole run was not measured at full width, because only 6 cores were
free. Its length at 15 cores is estimated as the longest chain, the top's
mutants run (1,213 s when measured with 6 cores for its three runs), with
some allowance for four compiles sharing the machine's memory. A quieter
machine, on which the compile takes nearer 8.5 minutes, would shorten it by
as much. The layout
chains, about 922 s from the step times above, are not on that path. The
estimate for the old script adds the 913 s of checks after the flow to the
top's single function run, because the script waited for the function runs
before it started them.

Open
----

The testbench's build is now the floor of the CI time, with about 17
minutes of compile before the mutants' runs. A bench that calls the agents'
tasks from fewer places, for example from loops over a table of steps that
is read at run time, would give a far smaller coroutine. The bench compiled
in about 2 minutes before the stimulus that ``05_bench_and_model`` records
was added.
