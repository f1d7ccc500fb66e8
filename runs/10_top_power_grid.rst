Top power grid for the sign-off loads
=====================================

The first whole run of the top (``runs/09_full_pass.rst``) failed only its
static IR drop:

.. code-block:: text

    OPEN  ir           static drop 11.64% on VDD (81.5 mV), 8.26% on VSS (57.8 mV), limit 1.6%

The grid had been sized from a placement estimate that gave a group
60.3 mW. Sign-off loads each group with its own run's 131.6 mW (188 mA, of
which 103.9 mW is its SRAMs), each queue SRAM with 7.7 mW from its Liberty
at the workload plus the specification's 2 mW (13.9 mA), and the sensor with
0.6 mW. The top draws 769 mW on 0.110 mm2, about 7 W/mm2.

Where the drop was
------------------

The check's voltage and current reports give only pin voltages and segment
currents, so the grid of the failing layout was written out as a resistor
network with the check's sheet resistances (M1 1.268, M5 0.463, M6 0.380,
M7 to M9 0.401 ohm a square; V5 11.8, V6 and V7 8.2, V8 6.3 ohm a cut) and
solved again with the check's own loads and feed points. The solution gave
the check's figures within 0.3 mV (81.25 against 81.51 mV at the worst SRAM,
56.69 against 56.67 mV at group 0). The drop at a node was then split over
the grid's segments, each segment counting its current times the current
that a unit load at the node would draw through it. The parts add up to the
node's drop exactly.

.. list-table:: Split of the worst drops on VDD, failing layout (mV)
   :header-rows: 1

   * - Part
     - Group 0 supply node
     - West bar queue SRAM
   * - M9 and M8, spreading from the bumps
     - 3.4 + 6.5
     - 7.0 + 40.0
   * - M7 and M6 straps
     - 7.5 + 8.4
     - 4.5 + 11.0
   * - Cuts V5 to V8
     - 7.0
     - 7.6
   * - M5 (group pins, or the top's straps)
     - 24.0
     - 4.4
   * - M4 supply stripes of the SRAM, and below
     - 0
     - 4.5
   * - Total
     - 56.7
     - 81.3

Two causes stand out.

- The check draws a hardened block's current at one node on each of its pin
  shapes, at the shape's middle, and joins these nodes. Each group supply pin
  is an M5 strap 0.12 um wide and the group's full height, so all 188 mA of a
  group entered at the row across the group's middle, and flowed lengthwise
  along the straps from the M6 landings to that row: 24 mV of the 56.7 mV.
  The 55 mV at each group's node, with a bump 8 um away, is this, plus the
  M6 to M9 spreading. The rail stubs of the top that end on a group's edge
  are joined to the same node but carry no current.
- The west bar had no VDD bump. Its nine queue SRAMs and port registers drew
  their current over 30 um of M8 from the first bump column: 40 mV.

The group's own analysis draws its cells' current where they stand, and its
drop is 0.23%. The whole-height shapes are an artefact of the abstract, not
of the group's grid.

The new grid
------------

- The partition's abstract gives each supply strap as segments 4.32 um long,
  half the top's M6 pitch over the groups (``flow/scripts/abstract.tcl``).
  The segments cover the same metal, and the check now draws a group's
  current along the straps, as its cells draw it. The partition's layout and
  sign-off are unchanged.
- Bumps: a checkerboard of the two rails at 23.09 um pitch with 16 um pads, 8
  rows of 27 (108 bumps a rail, against 42 and 42 before). The pitch puts a
  column over the sensor, with a VDD and a VSS bump straddling it north and
  south, one over channel A and one over the west bar's port registers
  (``scripts/bump_sources.py``). Each pad feeds the straps of its rail under
  it every micron.
- M8 and M9 straps at the layers' maximum width (2.0 um) and wide-wire
  spacing (1.0 um), 6.0 um pitch: twice the metal of before.
- M6 straps of 0.16 um at 4.32 um outside the groups and the SRAMs, twice
  as many as before, and M7 pairs of 0.544 um at 5.4 um, so that both rails
  cross every channel. Over the groups M6 and M7 stay at 8.64 and 10.8 um,
  as before, because M6 is the only east-west layer there and carries the
  buses.
- Queue SRAMs: a narrow pair of M5 straps astride each macro's middle, where
  the check draws its current from the M4 stripes, two more pairs beside it,
  M6 at 4.32 um, and M7 pairs at 2.18 um, which reach M8 directly.

The grid was judged at placement with the project's estimate and at global
and detailed routing, and wider metal on M6 lost the router more than it
gained the grid. The IR figures of the table are the estimate at placement
(see below), on the workload powers of the failing layout.

.. list-table:: Grid trials
   :header-rows: 1

   * - Trial
     - VDD, VSS drop at placement
     - Global route
     - Detailed route
   * - Grid of the full pass, 50 um bumps
     - 11.64%, 8.26% (sign-off)
     - 816 tracks over, 3 edges short
     - 0 violations
   * - M6 0.544 um at 8.64 um and M7 at 5.4 um everywhere, M6 at 4.32 um over the SRAMs
     - 1.04%, 1.29%
     - failed, 20,208 over
     - not run
   * - M6 0.288 um at 4.32 um everywhere, M7 at 10.8 um
     - 1.67%, 2.13%
     - failed, 12,021 over
     - not run
   * - As above, with the old M6 over the groups and the SRAMs
     - 3.57%, 5.17%
     - 1,618 over
     - not run
   * - As above, with M7 pairs and M6 at 4.32 um over the SRAMs, M7 at 5.4 um
     - 1.47%, 1.39%
     - 1,521 over
     - 1,144 violations left, most over group 0
   * - As above, with the old M7 over the groups
     - 1.52%, 1.55%
     - 1,712 over
     - 858 violations left
   * - As above, with M6 at 0.16 um and 8.64 um outside the groups too
     - 2.36%, 2.98%
     - not run
     - not run
   * - Final: M6 0.16 um at 4.32 um outside the groups and SRAMs
     - 1.83%, 1.90%
     - 1,538 over, 3 edges short
     - 1 violation, none after the ECO
   * - Final, with the old M7 pitch outside the groups
     - 1.61%, 1.92%
     - 1,347 over
     - 64 violations left
   * - Final, with the M7 pair moved to the middle of channel A
     - 1.64%, 1.58%
     - 1,951 over
     - failed, shorts left

On the final grid the worst drop is in the first cells east of group 0, in
channel A, where 4,400 repeaters of the buses to groups 1 to 3 draw 13.5 mW
in a strip 6 um wide. The split there is 3.0 mV on M6, 2.2 mV on M2,
1.4 mV on M1, 1.3 mV on M5 and 2.0 mV in the cuts from M2 to M6: the rails
and straps of the channel itself, which M6 cannot widen without taking the
buses' tracks. The queue SRAMs, the groups (2.8 mV) and the sensor (1.5 and
2.5 mV, 0.2% and 0.4%) are well inside their limits.

The project's estimate
----------------------

``make ir`` now loads the grid as sign-off does: each cell with its power on
the sign-off workload from the last run's ``power/instances.tsv`` (or the
timer's at the default activity before any run), each macro with the
specification's power added, each group with its own sign-off run's power,
and the bump points of ``signoff/sfu_bumps.toml`` as the only feed. On the
failing layout it reads 81.5 mV on VDD and 57.8 mV on VSS, the check's
figures to 0.1 mV. On a new layout it keeps the last run's instance powers,
and gives new cells the mean power of their master, so it predicts sign-off
within the change in power between runs. The place-and-route tool's own
solver spreads a block's current over all of its pin metal and reads the
rail stubs at the block's edges as loaded, so the estimate runs on the open
solver (``tools/README.rst``).

Figures
-------

The sign-off figures of the final grid are those of the whole run from a
clean checkout, ``runs/11_clean_signoff.rst``.
