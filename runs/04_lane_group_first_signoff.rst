First sign-off run of lane_group
================================

The routed ``lane_group`` of ``03_outline_resize.rst`` (125.28 x 171.72 um)
was given to the sign-off command with every check of the logic, timing,
layout and decks groups. The function group (bench, coverage, mutants and
gate-level simulation) was left out of this run.

.. code-block:: text

    PASS  lvs          7 of 7 items passed
    FAIL  equiv        4 of 6 items passed
            fail outputs: 8 of 265 outputs differ from the synthesised netlist: scan_out[0], ...
    ERROR rtl          0 of 1 items passed
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 212.2 ps (at most 60), gen_lane[4].u_lane.write_valid[2]$_DFF_P_/CLK; 68 of 6031 pins over
    FAIL  sdc          12 of 20 items passed
            fail input_delay/func: in_data[0], ...: no [[timing.port]] gives input_ns
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL lane_group (not signed off): 17 passed; failed: equiv, rtl, clocks, sdc

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS / TT / FF
     - +18.0 / +101.0 / +143.6 ps
   * - Hold slack, FF / SS
     - +9.8 / +16.2 ps
   * - Clock latency, skew (SS)
     - 265 ps, 94 ps
   * - Port register skew
     - 28.6 ps
   * - Static IR drop
     - 1.92 mV (0.27%, group share 0.4%)
   * - Power, of which SRAMs
     - 107.4 mW, 102.9 mW
   * - Router violations, DRC
     - 0, 0

Three of the four failures were in the configuration and the RTL, not the
layout:

- ``equiv`` compared the scan outputs, which the flow adds. The configuration
  now lists the scan ports and holds ``scan_en`` at 0 under ``[[inserted]]``.
- ``rtl`` could not read the RTL: registers kept in unpacked arrays came out
  of the front end as memories. They are packed arrays now, and a constant
  function that another reader refused became ``$clog2``.
- ``sdc`` had no partition port budgets in the configuration. They are added
  as ``[[timing.port]]`` entries equal to the SDC's.

A second run of those three checks passed (``equiv`` 6 of 6, ``rtl`` 6 of 6,
``sdc`` 20 of 20). The clock-pin slew failure is in the layout: the 68
registers behind clock gates had no buffer tree, and the tree settings are
being changed for it.
