First layouts to GDS
====================

The flow now runs from synthesis to GDS and the hand-off views in one
``make gds handoff``, on 6 cores (``NUM_CORES=6``). The RTL of 16:51
(26,419 cells, 9,012 registers, ``WB_DEPTH`` 16) gave a die of 2,241.02 x
1,400.64 um at 52.25 % utilization at the floorplan. A run from placement
to GDS takes under three minutes:

==========================  ==========
Stage                       Time
==========================  ==========
clock trees and repair      25 s
shift-mode hold pass        10 s
global route and repair     28 s
detailed route              19 s
extraction and ECO          about 40 s
final report                6 s
GDS merge                   18 s
hand-off views              about 110 s
==========================  ==========

Each layout was judged by sign-off's layout and timing groups::

    signoff run signoff/graupel_seq.toml -j 6 --only slack,electrical,clocks,sdc,constrained,exceptions,placement,macros,grid,routing,antenna --out build/signoff-layout

which take 11 to 12 minutes, most of it in the router's checker.

Fanout at the lane clocks
-------------------------

The first layout (16:54) passed ten of the eleven checks and failed
``electrical`` on the lane clock ports, which drove 10 pins against the
library's limit of 8. The tree builder had left the eight FIFO entry gates
on the port's net; ``runs/clock-tree.rst`` has the fix. The layout of 17:19
passed all eleven, with 424 tracks over the kept global routing capacity,
all on routing cells with free tracks. The capacity settings of
``runs/global-route.rst`` cleared that, and the layout of 17:36 is the one
reported below.

Results of the layout of 17:36
------------------------------

Sign-off, on extracted parasitics, every check of the subset passed:

=======  ==================  ===========  ==========
Mode     Corner              Setup (ns)   Hold (ns)
=======  ==================  ===========  ==========
func     slow_1p08V_125C     +0.412       +0.324
func     typ_1p20V_25C       +1.051       +0.203
func     fast_1p32V_m40C     +1.109       +0.119
scan     slow_1p08V_125C     +6.609       +0.324
scan     typ_1p20V_25C       +7.444       +0.203
scan     fast_1p32V_m40C     +7.910       +0.119
=======  ==================  ===========  ==========

No path fails, so TNS is 0 in every mode and corner. The flow's own clock
report (``make clock-report``), over every register and SRAM clock pin of
``core_clk`` and over the 18 capture flops of each lane:

==============================  ===================  ===================
Figure                          slow                 fast
==============================  ===================  ===================
core_clk insertion              2.340 ns             0.976 ns
core_clk skew                   0.387 ns             0.142 ns
lane capture spread             0.118 - 0.142 ns     0.049 - 0.059 ns
lane data less clock, per bit   -0.327 to -0.090 ns  -0.136 to -0.039 ns
==============================  ===================  ===================

The ``core_clk`` trunk runs from the west pin along the middle of the die
to its first branch at (1,364, 677) um, in the centre column. Sign-off
read a mean ``core_clk`` arrival of 2.082 ns, 0.486 ns of clock skew and
64 ps of clock slew at the typical corner.

==============================  =================================
Figure                          Value
==============================  =================================
placed cells                    41,849 and 10 SRAMs
cell area                       877,950 um2
utilization                     59.27 % of the core
global route                    0 tracks over, first route;
                                1 over the kept capacity after
                                repair, with free tracks
router markers                  0
wire length                     3,087,791 um, 311,398 vias
antenna violations              0
==============================  =================================

The ECO added 1,542 hold buffers in functional mode and 1,506 under the
shift constraints, nearly all of them padding that the repair puts on ends
that meet the 0.1 ns margin narrowly. Detailed routing of the 5,391 nets
that they touched began at 661 markers and ended at 0.

Decks
-----

``signoff run ... --only drc,lvs`` on the same layout passed LVS (11 of 11
items in 881 s, the SRAMs compared at their pins as the kit's black boxes).
DRC, with the kit's extra rules that a block under release rules would
leave out, had not finished after 55 minutes and was stopped, so it has no
result yet.

Not checked
-----------

DRC, power and IR drop, the bench and gate simulation,
crossings, equivalence by sign-off and the project's own lane timing,
skew, scan flush and reset scripts were not run on this layout. The
parasitics of the three hand-off SPEF files are the same, since the kit's
extraction rules hold one model.
