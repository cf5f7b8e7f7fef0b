160 MHz grade, layout and closure
=================================

The 160 MHz grade is the grade's RTL (run record *160 MHz grade, testbench*)
laid out from its own synthesis with ``core_clk`` at 6.25 ns, on the die,
pins, pin order, macro places and power grid of release 1.2, with full scan,
clock gates and routing on Metal1 to Metal5. ``make grade-gds`` runs the
flow's stages in ``build/grade160/flow`` and saves a database after each
one. Three stages differ from the releases' flow: a placement band for each
lane's receiver (``flow/grade_place_bands.tcl``), and two stages in the
grade's clock-tree hook (``flow/grade_clock_finish.tcl``) before the repair.
The ECO stage extracts and repairs as sign-off extracts.

Stages that differ from the releases
------------------------------------

The later capture clock (``flow/capture_offset_stage.tcl``). One
``sg13g2_buf_2`` goes in front of the bank and row reader capture registers
of each leaf net, 384 clock pins on 106 leaf nets, once the SRAM clock pins
hang on the tree and before the setup and hold repair. The SRAM read paths,
which the plan's section *160 MHz grade* puts at -0.265 ns (bank read) and
-0.075 ns (row buffer read) at 6.25 ns without it, gain the buffer's delay.

The lane grant registers on their lane's capture branch
(``flow/grant_branch_stage.tcl``) and each lane's receiver in a band under
its pins (``flow/lane_band_stage.tcl``). The first full layout failed one
item of sign-off, the port skew of ``lane1_clk`` at the slow corner::

   fail port_skew/func/slow_1p08V_125C/lane1_clk: 0.53611 ns (at most 0.5),
     g_lane[1].u_lane_receiver.u_capture.fall_data[5]$_DFF_PN0_/CLK at 0.2585, mean 0.7947

Sign-off counts each port register from the mean clock arrival over all
registers of the domain. The tree builder had hung lane 1's four grant
registers eight cells deep, 0.90 ns after the port, where its capture flops
sit at 0.27 to 0.40 ns and release 1.2 had its grant registers at 0.53 ns.
Each lane's grant registers were then hung on a ``buf_2`` of their own on
the capture branch, and the tree cells left without loads removed. That
brought them to 0.38 to 0.41 ns, but sign-off still read 0.520 ns on
lane 1, mean 0.786 ns. The cause was the placement. The placer had drawn
lane 1's FIFO write side and pointer synchronizers 330 um west of the lane's
pins (x 534 to 600 um, pins at 911 to 971 um), towards the core logic that
reads them, so the tree spread over 355 um with eight levels and 26 tree
cells, where the other lanes had six or seven over 80 um. The grade's
placement hook now keeps each lane's receiver cells of its own domain (310
a lane, all but the FIFO's read side) in an inclusive band 180 um wide and
40 rows deep under the capture band. With both stages sign-off reads 0.431
to 0.455 ns at the slow corner on all four lanes (release 1.2: 0.39 to
0.41 ns).

Parasitics as sign-off extracts them (``flow/extract_signoff_rc.tcl``,
``flow/grade_eco.tcl``). Run record *Flow extraction against sign-off's*
found the cause of the 0.41 ns by which the flow read long core paths
better than sign-off: the flow kept nominal capacitance at every corner and
the platform's via resistance. The grade's ECO stage extracts with the LEF's
cut resistance and sign-off's capacitance scale (1.12 slow, 0.88 fast) and
repairs each corner on its own SPEF, so no separate margin is kept on the
merge heads or the write buffer paths.

Results
-------

Figures of the final layout (``make grade-paths``, one session a mode and
corner on the corner's own parasitics at sign-off's resistance and
capacitance), against the plan's estimate from release 1.2's sign-off paths
and the placement trial at global route (setup slack in ns, slow corner):

========================  ==============  =========  =============
Class                     plan estimate   trial GRT  final layout
========================  ==============  =========  =============
bank read                 -0.265          +0.138     +0.161
row buffer read           -0.075          +0.142     +0.277
lane grant outputs        n/a             +0.322     +0.258
``out_ready``, stream     +0.102          +0.667     +0.495
other ``core_clk``        -0.137          +0.743     +0.227
write buffer to writer    -0.050          +0.980     +0.903
SRAM inputs               +0.256          +0.990     +0.529
merge heads               +0.117          +1.634     +0.707
========================  ==============  =========  =============

The trial's global route read the platform's wire estimate and nominal
capacitance, so its figures lie above those of the extracted layout. On the
first full layout, sign-off's worst setup path was a bank read at +0.109 ns.
No endpoint fails setup or hold in either mode at either corner. The worst
hold is +0.131 ns in both modes at the fast corner (a lane 0 reset
synchronizer). The shift paths into the capture registers, whose clock
comes one buffer later, hold by +0.145 ns at the fast corner (384
endpoints), and by +0.441 ns at the slow one.

========================================  =========================  ===========
Figure                                    final layout               target
========================================  =========================  ===========
``core_clk`` skew, insertion (core-skew)  0.487 ns, 2.472 ns         0.6, 3.0 ns
the same on sign-off's RC, slow corner    0.553 ns, 2.666 ns         0.6, 3.0 ns
lane port skew, slow corner (sign-off)    0.431 to 0.455 ns          0.5 ns
global route                              2 gcell edges over the     no overflow
                                          adjusted capacity by one
                                          track each, with free
                                          tracks
detailed route, antenna                   0 violations               0
ECO on the routed database                1,631 hold buffers
                                          (func), 1,549 (shift),
                                          5,903 nets routed again
standard cell area                        896,207 um2
========================================  =========================  ===========

The project's checks pass on the final layout (``make grade-checks
grade-equivalence``)::

   PASS lane-timing: every lane within its spread and offset targets at both corners
   PASS core-skew: skew and insertion delay within their targets
   SCAN PASS 9 chains
   RESET PASS 2100 cycles read
   PASS cell-count: under the ceiling and at the planned utilization
   PASS check-views: every view is present, marked, listed and consistent with the routed database
   PASS views-timing: the timing model is within 20 ps of the block at every port and corner
   PASS views-timing: the timing model is within 50 ps of the block at every port and corner
   scan-flush-bad: the flush failed on the broken chain, as it must

and ``make grade-equivalence`` proved the final netlist equivalent to the
grade's RTL (exit 0, registers free, ``scan_en`` held at 0).

The chains hold 180, 180, 180, 180, 100 and four times 2,052 flops, as on
release 1.2. The flow ran twice into separate folders from the same inputs
and gave the same checksum of every stage's database, and the same
netlist and DEF; the two GDS files differ only in the time stamps of their
records.

Sign-off
--------

``signoff run signoff/graupel_seq_160.toml -j 6 --record`` on the final
layout (21:17, 21 December), which also wrote the grade's rows of
``runs/signoff.csv``::

   PASS  frozen       4 of 4 items passed, 486 s
   PASS  bench        20 of 20 items passed, 489 s
   PASS  slack        42 of 42 items passed, 564 s
   PASS  clocks       40 of 40 items passed, 786 s
   PASS  power        8 of 8 items passed, 844 s
   PASS  lvs          11 of 11 items passed, 1589 s
   PASS  drc          3 of 3 items passed, 1648 s
   PASS  gatesim      24 of 24 items passed, 1705 s
   PASS  ir           2 of 2 items passed, 1750 s
   PASS  mutants      2 of 2 items passed, 1992 s
   PASS  faults       11 of 11 items passed, 522 s
   figures: ... power_mw=45.306 period_ns=6.25 setup_slack_ns=0.15988 hold_slack_ns=0.1313 ...
   SIGNOFF PASS graupel_seq_160: 31 passed; not applicable: rebuilt, levels, record

Every other check passed as well (lock, design, size, structure, equiv,
crossings, placement, antenna, parasitics, electrical, corners, grid,
coverage, constrained, exceptions, sdc, macros, routing, rtl, goals). The
worst setup slack is +0.160 ns in ``func`` and +6.654 ns in ``scan`` at the
slow corner, the worst hold +0.131 ns, the power 45.31 mW on the sustained
workload at the typical corner, and the static drop 0.097% on ``VDD`` and
0.091% on ``VSS``. The release run under the release bars is recorded in
*Release 1.3*.

The runs that led there:

=================  ===================================  ========  ========  ==========================
Run                Layout                               Setup     Hold      Verdict
=================  ===================================  ========  ========  ==========================
sign-off, 19:40    first full layout, capture offset    +0.109    +0.126    clocks failed (lane1_clk
                                                                            port skew 0.536 ns)
sign-off, 20:33    grant registers on the capture       +0.116    +0.111    clocks failed (0.520 ns)
                   branch, ECO on sign-off's RC
sign-off, 20:57    lane receiver bands (clocks and      +0.160    +0.131    both passed
                   slack only)
sign-off, 21:17    the same, full run                   +0.160    +0.131    SIGNOFF PASS
=================  ===================================  ========  ========  ==========================

What was not checked
--------------------

* The kit's extra DRC rules, left out at this size by the sign-off
  configuration as for the releases, and metal fill and density.
* The core-skew and lane timing checks read the flow's final SPEF, which
  keeps nominal capacitance; the class figures above and sign-off read the
  scaled corners.
* Only the ECO stage and ``make grade-paths`` use sign-off's resistance and
  capacitance. The stages before routing use the platform's estimates, and
  the hand-off SPEF and Liberty views are extracted as for the releases.
