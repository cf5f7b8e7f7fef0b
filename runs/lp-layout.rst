Low-power revision, layout and power
====================================

The low-power revision (``graupel_seq_lp``) took five runs of its flow on
22 December, from synthesis to GDS, before its layout met the power goal and
every project check. Each run is described below with the figures that
decided the next one. Power is sign-off's power check alone
(``signoff run signoff/graupel_seq_lp.toml --only power``) in the goal's
window from 20,000 to 145,000 ns of the ``workload`` run, functional mode,
typical corner. Release 1.2 reads 40.379 mW in the same window
(``signoff/graupel_seq_v4_window.toml``, the release 1.2 layout rebuilt from
commit ``ba75939``). The plan and its estimates are in the low-power
revision plan, and the review findings Q1 to Q10 in the design review.

Runs
----

===  ===============================================  ============  ========  ==========  =========  ==========  ========
Run  Change                                           Gated bits    Power mW  Tree cells  Insertion  Hold cells  Decision
===  ===============================================  ============  ========  ==========  =========  ==========  ========
1    inferred gates, reset ports of the synthesis     1,718 behind  32.053    3,514       2.868 ns   6,139       next
     copy timed at their own clocks                   265 gates
2    reset ports timed at ``core_clk``; hold          2,242 behind  -         -           -          6,413 by    stopped
     allowance of 0.04 ns after the tree              346 gates                                      global
                                                                                                     route
3    allowance at global route only (0.02 ns),        2,242         30.129    3,304       3.197 ns   4,399       next
     shift repair there on propagated clocks
4    one buffer beside every input pin; only tied     2,242         -         -           3.122 ns   4,649       next
     gate test enables moved
5    tree builder's slew aim 0.125 ns                 2,242         28.227    3,188       2.660 ns   5,192       kept
===  ===============================================  ============  ========  ==========  =========  ==========  ========

Insertion is ``core-skew``'s ``core_clk`` insertion delay on the extracted
final layout at the slow corner (run 1 as review row Q3 read it on that
layout). Tree cells are the clock tree group of ``make power-groups-lp``,
clock gates apart. Hold cells are all cells that the hold repairs added.

Run 1. Synthesis gated 1,718 bits and left 373 bits with their
multiplexers for a late or untimed enable. Those are the burst decoder and
aligner registers whose enable holds the lane flush, which is asserted by
the lane reset through the flush synchronizer on ``core_clk``. The
synthesis copy of the constraints timed each lane reset port at its lane
clock, which put those enables on the lane-to-core exception. Timing the
reset ports at ``core_clk`` in that copy gated all 2,242 bits (synthesis
note SEQ-011: 346 gates, 0 bits with a late or untimed enable).

Run 2. The repairs after the tree, with the margins raised by 0.04 ns for
routing's clock shift, added 3,285 functional and 3,000 shift hold buffers,
as the hold record predicts for the endpoints within 0.04 ns of the
margins (Q4). The shift repair at global route then read the scan
constraints with ideal clocks (Q5), saw -2.12 ns and added 840 buffers. The
run was stopped before detailed routing.

Run 3. With the releases' margins after the tree and the 0.02 ns allowance
at global route, the ECO added only 16 functional and 82 shift buffers,
against 3,084 in release 1.2. Power fell to 30.129 mW, but ``core-skew``
failed::

    core-skew: register  8208 pins, arrival 2.828 to 3.197 ns
    core-skew: skew 0.483 ns (target 0.6), insertion delay 3.197 ns (target 3.0)
    FAIL core-skew: 1 of 2 targets missed

The latest pin was a write buffer register behind its RTL gate, with
1.999 ns of tree up to the gate, 1.256 ns of it in cells that drive a single
load (``make clock-paths``). The tree builder had estimated 2.73 to 2.88 ns
of latency, against 2.26 to 2.37 ns for release 1.0.

Run 4. Every input port but the clocks now drives one buffer beside its
pin, and the gate test-enable hook leaves the RTL gates alone (Q7). The
tree came out at 3.122 ns; its latest pin was an ungated register with
2.898 ns of tree, so the whole tree was slow, not one gated branch. Four
settings of the tree builder were tried on this run's placement, each in
the clock tree stage alone, and judged by the builder's latency estimate:

=========================================  =====================  ============
Clock tree stage on run 4's placement      latency estimate       tree cells
=========================================  =====================  ============
as run 4                                   2,556 to 2,726 ps      2,889
no tree behind the inferred gates          2,113 to 2,399 ps      -
slew aim 0.100 ns                          2,404 to 2,558 ps      3,170
slew aim 0.125 ns                          2,123 to 2,267 ps      2,901
slew aim 0.075 ns                          2,082 to 2,211 ps      3,186
=========================================  =====================  ============

Without trees behind the inferred gates, registers on a gate's net saw
slews up to 1.74 ns, since synthesis groups bits across lanes, so those
trees stay. Without a slew aim the tree builder aims at the library's limit
and drives its trunks with slow stages. An aim of 0.125 ns at the slow
corner, under sign-off's 150 ps at the typical corner, took the estimate
down by 0.46 ns for 12 more cells, and was kept. The results do not fall
steadily with the aim, so the figure follows the tree builder's choices and
no finer setting was sought.

Run 5. ``core-skew`` reads 2.660 ns of insertion and 0.537 ns of skew
(targets 3.0 and 0.6), and every project check passed on the layout, which
is the one that the release builds.

Levers against the plan
-----------------------

Release 1.2 against run 5, in the goal's window (generated by
``make power-groups-lp``, columns of the window only):

==========================================================  =======  =======  ======
Group                                                       1.2 mW   LP mW    Change
==========================================================  =======  =======  ======
clock tree buffers and inverters                            12.267   8.563    -3.704
clock gates                                                 0.283    1.349    +1.066
registers                                                   22.300   13.364   -8.936
SRAMs                                                       2.450    2.448    -0.002
logic                                                       2.891    2.315    -0.576
hold buffers                                                0.189    0.189    0.000
total                                                       40.379   28.227   -12.152
registers, clock pin (internal)                             19.478   9.479    -9.999
of which behind a clock gate                                0.614    2.449    +1.835
registers, data and rest                                    2.822    3.885    +1.063
register clock pin load, inside the clock tree's switching  2.107    1.004    -1.103
==========================================================  =======  =======  ======

========================================  ==========  ==========
Lever                                     Estimate    Measured
========================================  ==========  ==========
1: register clock pins and their load     -12.4 mW    -11.1 mW
1: the inferred gates                     +1.0 mW     +1.1 mW
1: enable multiplexers taken out          not given   -0.6 mW
1: data part of the gated registers       not given   +1.1 mW
3: tree cells above the gates             0           -2.6 mW
hold buffers                              small       0.0 mW
total                                     -11.4 mW    -12.2 mW
========================================  ==========  ==========

The gated registers keep 2.45 mW of clock pin power, 14% of what they drew
ungated, as their gates' enable rate of 14.2% predicts. The rest of the
registers' clock pin power fell by 1.3 mW more than the gated bits alone
account for; the quiet registers that set the energy per transition are
different sets in the two layouts, so part of that is the split's own
error. The data part of the registers rose by 1.06 mW: without its
multiplexer a gated register's ``D`` pin follows its source in every cycle,
where the multiplexer held it at ``Q``, and logic fell by 0.58 mW with the
multiplexers gone. The tree cells, load of the register pins left aside,
fell from 10.16 to 7.56 mW. Run 3 had 9.39 mW there with the same gates, so
1.8 mW of it is the slew aim of run 5: its sharper edges cost the tree
cells and the register pins less internal power. The plan counted no tree
saving.

Lever 2 (enables for the SRAM capture registers, about 1.8 mW) was not
needed: run 5 reads 3.8 mW under the goal, and the revision's RTL is release
1.2's.

Clock tree by position
----------------------

Generated by ``make clock-levels`` (release 1.2 against run 5; cells toggle
in the share of ``core_clk`` cycles given, read from the window's
activity):

===========================================================  ===========  =======  ======  ======
Position                                                     Cells 1.2    LP       1.2 mW  LP mW
===========================================================  ===========  =======  ======  ======
buffers and inverters above every gate or on ungated leaves  1,115        779      11.832  7.556
buffers and inverters behind RTL gates (2.2% of cycles)      1,711        1,720    0.435   0.399
buffers and inverters behind inferred gates (14%)            0            689      0.000   0.608
RTL gates                                                    127          127      0.283   0.284
inferred gates                                               0            346      0.000   1.065
===========================================================  ===========  =======  ======  ======

``core_clk`` has 23 levels of cells in the revision against 26 in release
1.2, and 439 mm of clock wire against 403 mm. The cells behind the
inferred gates draw 0.61 mW, which is what it costs to keep their slews.

Hold cells
----------

Generated by ``make hold-cells-lp``:

==============================  ===========  ========  =================  ========
Stage                           Release 1.2  area um2  Revision (run 5)   area um2
==============================  ===========  ========  =================  ========
after the tree, functional      1,016        10,823    1,462              16,154
after the tree, shift           1,039        7,744     1,207              8,789
global route, functional        372          3,063     674                5,010
global route, shift             -                      1,749              12,710
routed ECO, functional          1,562        11,433    13                 103
routed ECO, shift               1,522        11,046    87                 635
all                             5,511        44,108    5,192              43,400
==============================  ===========  ========  =================  ========

The ECO's share fell from 3,084 cells to 100, and with it the ECO's
routing (195 nets against 5,903 in the grade). The total fell only by
319 cells, because the repairs before routing now carry the work: the tree
of run 5 reaches the registers with sharper and more even edges, and the
shift repair at global route mends every scan input within 0.02 ns above
its margin of 0.13 ns (1,749 cells, of which 1,502 on scan inputs). Scan
inputs hold 3,845 of the 5,192 cells. Their power is small either way
(0.19 mW for all hold cells).

The release 1.4 run rebuilt this layout from a clean clone with the same
checksums and wrote the full tables again, with the whole-run columns:
run records *Low-power revision, power by group*, *Low-power revision,
hold cells* and *Clock trees by level*.

What was not checked
--------------------

* Sign-off's power check simulates without cell delays, so glitch power is
  left out. Only functional mode at the typical corner has a power figure;
  the slow and fast corners and shift mode have none, and in shift mode
  every gate is open.
* Runs 2 and 4 were not measured for power.
* The tree builder's settings were judged by its own estimate at the clock
  tree stage, not by routed layouts, except for the setting that was kept.
