Top placement and the hub half of the queue
===========================================

First runs
----------

The top was placed on the real ``lane_group`` views with four groups, the 17
queue SRAMs and the sensor keep-out.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - TNS (ns)
     - Note
   * - Placement, no regions
     - -584
     - -664
     - top logic spread over the whole die
   * - Placement, strip regions
     - -1,611
     - -1,348
     - before repair
   * - Clock tree and repair
     - -1,086
     - -362.7
     - hold met with 5,022 buffers; global route overflows

Without regions the placer spread the west-bar logic over the bars, hub and
channels. With every cell held to its strip, the paths that remained were
structural. The worst, read after the clock tree with placement parasitics:

.. code-block:: text

    u_sequencer.slot_valid -> u_queue.u_near.issue_data       117 um   -382 ps
    u_sequencer.slot_valid -> u_queue.u_far.issue_data        335 um   -248 ps
    u_sequencer.slot_table_write -> issue registers                    -544 ps
    u_sequencer.slot_bypass -> u_queue.far_mask               301 um   -437 ps
    u_sequencer.command_busy -> hub SRAM ren_in (combinational) 296 um  -280 ps
    u_hub.out_valid -> channel A return stage (scattered)              -1,065 ps

The hub half of the queue was driven combinationally from the west-bar
sequencer across 300 um in the same cycle, and the issue enables fanned out
to about 1,100 registers. Channel A (5 um) could not hold the 514 registers of
the far groups' second return stage, so legalization scattered them.

Global route overflowed at the west bar's east edge (2,837 nets
over 2,768 tracks). M6 use over each group, nets crossing its middle against
2,523 free tracks:

.. list-table::
   :header-rows: 1

   * - Group
     - Nets
     - Use
   * - ``u_group0``
     - 2,049
     - 81%
   * - ``u_group1``
     - 1,358
     - 54%
   * - ``u_group2``
     - 621
     - 25%
   * - ``u_group3``
     - 91
     - 4%

The first static IR estimate at the typical corner, with the SRAM and sensor
powers loaded, gave 2.0 mV (0.29%) in a group, 9.8 mV (1.4%) at the hub
SRAMs, and 4.7 mV on the sensor's VDD pin and 2.8 mV on its VSS pin (limit
1%). That analysis drew each group's 60 mW at one point of the group, so its
figure for the group instances (25.6 mV) is overstated and not used.

Fix
---

The hub half now runs exactly one cycle behind the west half. A transport
register in the hub (``u_queue.u_far_transport``) takes the operands and
every control of the west half one edge later, the issue controls are
registered copies for each 64-bit slice (the largest drives 64 register
enables, against 1,552 pins for ``slot_bypass`` before), and the far groups
return through one hub stage straight to the port output register, so
channel A holds only repeaters. The latency stays 16 cycles for every lane,
and every testbench run passes on the new RTL. ``rst_n`` moved to the north
edge above the west bar, where its raw users are.
