Congestion at the west edge of group 0
======================================

The routed top of ``runs/09_full_pass.rst`` met setup only after its
post-route ECO, which took it from -121.5 ps to +9.6 ps. The cause lies in
the floorplan, and this record gives what was found, what the new power
grid does about it, and what is left.

Cause
-----

Global routing overflowed in three places, all west of the hub: the west
bar between the queue SRAM columns and group 0 (x = 25 to 50 um), the west
part of group 0 (x = 50 to 75 um) and channel A (x = 150 to 175 um). The
router's own summary of the first grid trial of ``runs/10_top_power_grid.rst``
named the same place:

.. code-block:: text

    1144 violations are left after 6 rounds
    Cure: fewer wires over blocks (most over u_group0): move or turn them so
    that buses go round, widen the channels, or thin out the supply straps
    that cross them.

Three features of the floorplan put the demand there.

- The west bar's two queue SRAM columns stand across the east-west data
  path, 16.7 um wide and 150 um high. They close M1 to M4, and M5 and M7 run
  north to south, so every net that crosses them must use M6, about
  2,700 tracks in all.
- Every group faces west, so the group 0 pins and the buses to groups 1 to
  3, which cross group 0 on M6, meet at the group's west edge.
- Channel A, 6.05 um wide, is the only place for the repeaters of the buses
  between groups 0 and 1: it holds about 4,400 cells.

The west half of the die is full (the west bar, two groups and channel A end
0.2 um short of the sensor's halo), so neither the bar nor channel A can
widen without a larger die, and moving the SRAM columns or splitting the
groups' pins onto other edges changes the partition's layout and its
sign-off. Neither was done in this pass.

What changed
------------

The new power grid keeps M6 over the groups and the SRAM columns at the
pitch and width of the first grid, because M6 is the buses' only layer
there, and puts the added metal where it costs no bus track: M8 and M9, M7
pairs over the SRAMs and in the channels, and M6 at 4.32 um only outside the
groups and SRAMs. Grids with wider M6 failed routing
(``runs/10_top_power_grid.rst``).

Figures
-------

Detours count the signal nets whose pins span more than 60 um of
half-perimeter and whose routed length is 1.5 times that or more
(``flow/scripts/detour_report.tcl``). The peak demand is the largest usage
over capacity of a gcell edge in the global router's congestion report.

.. list-table::
   :header-rows: 1

   * - Figure
     - First grid (``runs/09_full_pass.rst``)
     - New grid (clean checkout, ``runs/11_clean_signoff.rst``)
   * - Global route overflow
     - 816 tracks on 732 edges, 3 short
     - 1,538 tracks on 1,399 edges, 3 short
   * - Peak demand on a gcell edge
     - 300% (x = 43.9 um, group 0's west edge)
     - 200% (x = 13.1 um, the port registers)
   * - Detoured nets before the ECO
     - 792 of 3,826, worst 2.87 times
     - 667 of 3,834, worst 2.60 times
   * - Detoured nets after the ECO
     - 770, worst 2.38 times
     - 656, worst 2.76 times
   * - Setup WNS at SS before the ECO (flow)
     - -121.5 ps
     - -92.8 ps
   * - Setup WNS at SS after the ECO (flow)
     - +9.6 ps
     - -15.0 ps

The routed top before the ECO is 92.8 ps short, 13% of the period against
the aim of about 5%, so this class is not closed. The ECO leaves -15.0 ps on
the paths into group 1's ``in_data`` pins over group 0 and on three input
port registers at the west edge, and eight nets over its slew bound, where
the first grid's ECO had closed. The fix at the cause is a floorplan that
takes the SRAM columns out of the east-west path (rows along the bar's north
and south edges) and groups whose pins for the far buses stand on their
north and south edges, with a new partition layout and sign-off.
