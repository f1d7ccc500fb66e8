lane_group sign-off, layout and logic groups
============================================

The routed ``lane_group`` of the clean ``make flow-ci`` build (SRAM clocks on
BUFx8 buffers, 125.28 x 171.72 um) was given to the sign-off command with
every check of the logic, timing, layout and decks groups. The function group
ran separately in CI (bench, coverage and mutants pass); gate-level simulation
and the checks that need a whole run (rebuilt, levels, goals, faults, record)
were not run, so this is no sign-off.

.. code-block:: text

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  macros       11 of 11 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PARTIAL lg2 (not signed off): 21 passed; not applicable: frozen, antenna

.. list-table:: Before and after the SRAM clock and configuration fixes
   :header-rows: 1

   * - Figure
     - ``04_lane_group_first_signoff``
     - This run
   * - Setup slack, SS
     - +18.0 ps
     - +19.9 ps
   * - Hold slack, FF
     - +9.8 ps
     - +9.6 ps
   * - Clock-pin slew, TT (limit 60 ps)
     - 212.2 ps
     - 31.1 ps
   * - Clock skew, port register skew
     - 94 ps, 28.6 ps
     - 24.8 ps, 12.5 ps
   * - Static IR drop (limit 0.4%)
     - 0.27%
     - 0.21% (1.46 mV)
   * - Power, of which SRAMs
     - 107.4 mW, 102.9 mW
     - 131.5 mW, 103.9 mW
   * - Router violations, DRC
     - 0, 0
     - 0, 0

The 212 ps slew of the first run came from a stale DEF that the configuration
pointed at; the configuration now reads the flow's own final files. The power
rose because the workload window now covers only the operation stream, which
the testbench marks with ``stream_start_ns`` and ``stream_end_ns``. The DRC
deck ran on 47 of the die's 234 windows, and 24,835 markers in 8 rules that
stock blocks break too were not judged.
