Placement trial
===============

The first runs of the RTL through synthesis, floorplan and placement, on
4 cores (``NUM_CORES=4``), with::

    make place place-timing check-floorplan check-floorplan-bad place-picture PLACE_PICTURE=runs/placement.png

Synthesis took 8 s and the floorplan and placement stages together about
40 s. The hooks were first brought up on a placeholder netlist with the real
ports and macros, which is not kept.

.. image:: placement.png
   :alt: Placed design: two columns of bank pairs, the row buffers in the
         south corners, the keep-out hatched at the north edge.

Design and floorplan
--------------------

=====================================  ==================================
Figure                                 Value
=====================================  ==================================
cells after synthesis                  22,220 (6,948 registers)
cell area after synthesis              483,244 um2
macro area                             956,494 um2
cell area at the floorplan             523,409 um2 (after the first repair)
die                                    2,144.26 x 1,340.16 um (1.6:1)
core                                   2,134.56 x 1,326.78 um, 2,832,092 um2
utilization at the floorplan           52.25 %
scan flops                             6,948, adding 100,852 um2
chains                                 180, 180, 180, 180 (lanes), 100 (ring),
                                       4 x 1,532 (core)
cells after placement                  29,522 standard cells and 10 macros
area after placement                   1,594,813 um2, 56 % of the core
=====================================  ==================================

The design is smaller than the 31,000 cells of the plan, so the outline came
out 2.5 % shorter than the planned 1,375 um. The east stack then meets the
80 um clearance under the keep-out only with the gap between the two pairs
of each column cut from 40 um to 17.9 um (margin left 0.01 um). The gap
returns as the cell count nears the plan: every 1,000 um2 of cell area
raises the keep-out's lower edge by about 0.36 um, so the full 40 um gap
needs about 61,000 um2 more cell area at the floorplan, some 12 % more.

Placement
---------

Global placement ended at an overflow of 0.096 (its stop criterion), with
the routing estimate's top 1 % at 0.87 of the target, so no soft blockages
were needed in the SRAM channels. Detailed placement moved cells 2.1 um on
average and 85 um at most. Every floorplan and scan rule of
``scripts/check_floorplan`` passed (13 of 13), and the bad layout of
``tests/cases/make_bad_floorplan.py`` failed 4 of them, as it must.

Timing at the slow corner with ideal clocks and placement parasitics
(``make place-timing``):

==========  =================================  =================================
Clock       first run: WNS, TNS (failing)      gap blocked: WNS, TNS (failing)
==========  =================================  =================================
core_clk    -1.396 ns, -7.507 ns (22)          -1.935 ns, -3.000 ns (3)
lane0_clk   +0.689 ns, 0                       +0.702 ns, 0
lane1_clk   +0.679 ns, 0                       +0.682 ns, 0
lane2_clk   +0.698 ns, 0                       +0.692 ns, 0
lane3_clk   +0.689 ns, 0                       +0.697 ns, 0
ring_clk    +6.435 ns, 0                       +6.433 ns, 0
==========  =================================  =================================

The failing paths of both runs have the same shape: a control register in
the centre column fans out through 15 to 25 gates to a bank control or lane
writer at the mouth of a bank channel 500 to 800 um away, and the last gates
before the long wire are the smallest cells (``o21ai_1``, ``a22oi_1``), whose
output slews reach 1.2 to 1.8 ns::

    u_event_store.u_merge.window_number[0] -> ... ->
        u_event_store.g_lane[0].g_bank[1].u_bank_control.time_high_valid   -1.935
    u_event_store.u_window_sequencer.global_open[1] -> ... ->
        u_event_store.g_lane[1].u_writer.lane_credit[3]                    -1.396
    u_event_store.u_merge.window_number[1] -> ... ->
        u_event_store.u_merge.merge_data[28]                               -0.119

In the first run some of those gates were placed in the 17.9 um gap between
the west pairs, far from both ends of their paths, so the gap now carries a
soft placement blockage. That cut the failing endpoints from 22 to 3; the
worst path moved to lane 0 and got 0.5 ns worse. A trial ``repair_timing``
on the placed database (not part of the flow, which repairs after the clock
tree) met every clock: 756 buffers later the worst slack was +0.69 ns, on a
lane input, and +0.84 ns on ``core_clk``. None of these misses needs a
change of the floorplan. The next worst paths after repair
end on ``u_window_sequencer.elapsed_previous`` (from ``u_timebase.us_time``)
and on the SRAM read capture ``u_bank_control.read_word``, which has 0.58 ns
at placement as the plan expects.

Grant registers under their pins
--------------------------------

The first runs left the grant registers of lanes 1 and 2 60 to 100 um from
their pins, against the plan's 50 um band. They now join their lane's
capture region and the pull-back step, and the check has a rule for them:
the next run had them at 30.8 um at most, the capture flops at 38.1 um.
That run's ``core_clk`` read -1.079 ns, -48.1 ns over 78 endpoints, 63 of
them ``u_merge.merge_data``. There the merge's window bit
(``bank = window_number[0]``) picks, in the same cycle as the compare, one
of each lane's two bank heads; the select leaves the centre, reaches the
four lanes' head registers at the channel mouths 500 to 700 um away, and the
chosen heads come back through the compare to ``merge_data``. Placement
alone cannot shorten that loop.

Latest run
----------

The RTL of 16:30 (22,708 cells, 7,080 registers, 492,664 um2 of cells) gave
a die of 2,150.30 x 1,343.94 um at 52.30 % utilization, a gap between pairs
of 20.93 um, 30,034 placed cells and 1,605,338 um2 of area (56 %). Every
rule of the check passed (14 of 14). Global placement ended at an overflow
of 0.096 with the routing estimate's top 1 % at 0.89; detailed placement
moved cells 2.1 um on average and 217 um at most.

==========  =======================================
Clock       WNS, TNS (failing endpoints)
==========  =======================================
core_clk    -1.393 ns, -133.8 ns (170)
lane0_clk   +0.692 ns, 0
lane1_clk   +0.695 ns, 0
lane2_clk   +0.700 ns, 0
lane3_clk   +0.696 ns, 0
ring_clk    +6.469 ns, 0
==========  =======================================

All 170 misses now end in the lane writers and bank controls of
``u_event_store`` (``u_writer.stage``, ``write_data``, ``late_pending``,
``write_address``, ``u_bank_control.time_high`` and ``fill``). The worst
starts at ``g_lane[0].u_writer.open_window[2]`` and runs through 33 gates,
four of them small cells driving 0.13 to 0.17 pF of wire, to
``u_writer.write_data[29]``: the window compare, the bank choice and the
data select follow each other in one cycle, and the bank choice reaches the
two banks of the lane, which sit 237 um apart across their channel. A trial
``repair_timing`` met every clock again, with +0.51 ns left on the SRAM read
capture ``u_row_reader.captured_data``.

Faults met while bringing the flow up
-------------------------------------

- The grid stopped with "unable to repair all channels" while the Metal5
  straps sat on the Metal1 rails: they blocked the rails' via stacks to
  TopMetal1 wherever the other net's strap covered them. The straps now lie
  midway between two rails.
- Macros at 3-decimal positions got no Metal4 to Metal5 vias (their pins
  fell off the manufacturing grid) and their straps were removed as
  floating. Stack positions are now rounded to 0.01 um.
- The first timing repair of the floorplan stage added 8 % of cell area
  (523,409 against 483,244 um2), so utilization read 53.5 %. The floorplan
  hook now sizes the outline again from the area after that repair; the
  outline record keeps both figures.
- Capture flops at the head of a lane chain were drawn towards the scan
  input on the west edge, up to 870 um from their data pin. They now sit in
  an inclusive region under their lane's pins, and any that still lies over
  30 um from its pin is moved back before legalization (41 um at most now).
- In the functional mode ``scan_in`` to the first flop of a lane chain, a
  falling-edge flop, was timed over half a period with half a period of
  input delay (-1.2 to -1.7 ns). A lane chain's scan input now counts from
  the falling edge.

Not checked
-----------

Clock tree, routing, hold, the fast corner and the scan mode's timing were
not run at this stage. The timing above uses ideal clocks, so the port
budgets against the mean clock arrival are not yet judged.
