Top routed at full size
=======================

After the hub offset of ``06_top_placement.rst`` the top went through ten
flow runs. The decisions, in order:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 2
     - regions for the new hierarchy, groups join the strip of their nets,
       channel A 6.048 um, delay cells for hold
     - global route 177 tracks over, 1 edge short; 65 router violations
       (SRAM stack spacing on M4, sensor pin row)
   * - 3
     - gap between stacked SRAMs, keep-out guard at the sensor pins
     - global route failed across the west pin strip (1,824 nets over 1,807
       tracks)
   * - 4
     - west SRAM columns 1.3 um east
     - global route 0 edges short; after the tree -75.8 ps
   * - 6
     - delay cells for hold repair only (as long-wire buffers they gave
       578 ps slews), M8 and M9 resistance for the final report
     - routed with 1 violation ("Rect Only" at a sensor pin); extracted
       -58.7 ps setup, -17.5 ps hold
   * - 8
     - sensor M4 pins on tracks at the layer's width
     - 0 router violations; -73.6 ps (``res_data[654]``, its register
       150 um from the pin)
   * - 10
     - port registers held in the row nearest their pins during global
       placement, west SRAM columns 1.3 um west of the bar's middle
     - 0 router violations; extracted setup -16.2 ps, hold -8.4 ps

The ``rst_n`` crossing into the ring side read -281 ps in runs 6 and 7,
because the timer counted the input delay's reference latency into its
one-period bound. The RTL now registers ``rst_n`` beside its pin before the
ring side's synchronizer, so the crossing starts at a ``clk`` register and
falls under the clock-to-clock bound.

Final figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (the router's extraction)
     - Flow-results check (OpenROAD extraction)
   * - Setup WNS at SS, func
     - -16.2 ps (``issue_data[266]`` to ``u_group1/in_data[10]``)
     - +5.9 ps
   * - Hold WNS at FF
     - -8.4 ps (scan shift, ``res_mask[19]`` to ``res_mask[20]``)
     - -5.0 ps (``out_data[198]`` scan-in)
   * - Router violations
     - 0
     - 0
   * - Standard cells, hold buffers
     - 57,093, 2,883
     -
   * - Clock-pin slew at TT (limit 60 ps)
     - 36.2 ps
     -
   * - Port registers from their mean arrival, TT / SS / FF (limit 30 ps)
     - 28.8 / 34.0 / 25.6 ps
     -
   * - M6 use over ``u_group0``
     - 61%
     -

.. code-block:: text

    check-flow: FAIL func hold fast (extracted): WNS -5.0 ps, TNS -17.5 ps,
        worst at u_return.gen_group[1].gen_near.u_west_second.out_data[198]$_DFFE_PP_/SI
    check-flow: PASS func setup slow (extracted): WNS 5.9 ps
    check-flow: PASS router DRC: 0 violations
    check-flow: PASS signal nets routed: 51535 nets, 0 without wires

The two extractions differ by about 20 ps on setup, so the top is near the
edge either way. Three misses are listed in ``signoff/pending``:

- Hold at FF on the scan-in pins of port registers that stand side by side
  (-5.0 to -8.4 ps). A hold margin of 20 ps took 5,343 buffers in place of
  2,883 and left 59 router violations, mostly M6 shorts over the west SRAM
  columns, so that layout was not extracted.
- Port-register skew at SS, 34.0 ps against 30 ps (322 of 2,151 registers,
  latest ``u_port_in.port_data[655]``). The tree builder's own estimate put
  every register between 526.3 and 530.2 ps, so the spread comes from
  legalization and the routed clock wires.
- Flat utilization, 54.9% at placement against 62% (``03_outline_resize``).

Clean build in CI
-----------------

A clean ``make flow-ci`` takes the top through detailed routing (not the
final report), and the flow-results check then extracts that stage. Its
figures differ from the run above, which was rebuilt from the clock tree on
after a hold-margin trial. The committed flow, with the whole status crossing
held in the west bar, gave:

.. code-block:: text

    check-flow: func: FAIL func setup slow (extracted): WNS -26.3 ps, TNS -63.6 ps, worst at u_group1/in_data[116]
    check-flow: func: FAIL func hold fast (extracted): WNS -2.6 ps, TNS -12.5 ps,
        worst at u_queue.u_far.gen_slice[0].u_sram.u_macro/wdata_in[28]
    check-flow: PASS router DRC: 0 violations

.. list-table:: Worst setup paths of each group, SS, clean build
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``u_queue.u_near.issue_data[372]``
     - ``u_group1`` input
     - -26.3
   * - ``u_group1`` output
     - ``u_west_first.out_data[223]``
     - -12.2
   * - ``u_hub.out_data[65]``
     - ``u_port_out.res_data[577]``
     - -11.5
   * - ``u_port_in.port_data[578]``
     - ``u_far_transport.far_port_data[66]``
     - -1.9
   * - ``stall_enable`` (ring_clk)
     - ``u_stall_enable_sync.first_stage`` (bound 709 ps)
     - +235.4

The misses are the one-cycle wires from the west bar across group 0 to group
1 and to the hub, which the flow does not repair after global route (that
repair had not finished one pass in 15 minutes). The check first named the
worst path of the first path group, a crossing, instead of the worst path of
all; it now names the worst endpoint, and the clean build before the
crossing moved (-19.5 ps) was read with that error. Both misses are listed
in ``signoff/pending``.

The sign-off command was not run on the top, and neither was flat timing on
the routed top. Static IR drop at the top and at the sensor's supply pins is
known only from the estimate of ``06_top_placement``.

.. image:: images/sfu_final.png
   :width: 600
