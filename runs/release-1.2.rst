Release 1.2
===========

Release 1.2 was built by ``make release`` on a clean clone of commit
``34e9e50``, with ``build/`` a link to an empty folder, at 13:26 on
21 December. The target removes every earlier result, runs the flow from
synthesis to the GDS of release 1.0 and its hand-off views (flow run of
13:29), applies the W5 change to a copy of that routed database and takes it
to GDS (flow run of 13:31), applies the V4 change to a copy of the routed
release 1.1 database and takes it to GDS (flow run of 13:34), synthesizes the
two patched copies of the RTL, writes the hand-off views of releases 1.1 and
1.2, and then runs the sign-off command under the release bars on the three
configurations, each followed by the project's own checks on its layout. It
took 113 minutes on 15 cores, beside other jobs, and ended with exit 0. The
commit that carries this record differs from ``34e9e50`` only in
``README.md``, ``runs/``, ``doc/``, ``model/README.rst`` and
``scripts/README.rst``, which the build does not read, and in the target
``v4-extra-rules-strips`` of ``flow/eco_v4.mk``, which ``make release`` does
not run.

Verdicts
--------

Release 1.0 (``signoff run signoff/graupel_seq.toml -j 8 --release``)::

    PASS  bench        19 of 19 items passed, 60 s
    PASS  slack        42 of 42 items passed, 532 s
    PASS  mutants      2 of 2 items passed, 1442 s
    PASS  lvs          11 of 11 items passed, 1470 s
    PASS  drc          3 of 3 items passed, 1612 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 216 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS graupel_seq: 30 passed; not applicable: lock, frozen, rebuilt, levels

Release 1.1 (``signoff run signoff/graupel_seq_w5.toml -j 8 --release``)::

    PASS  bench        20 of 20 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 405 s
    PASS  frozen       7 of 7 items passed, 465 s
    PASS  mutants      2 of 2 items passed, 1229 s
    PASS  lvs          11 of 11 items passed, 1431 s
    PASS  drc          3 of 3 items passed, 1476 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 93 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS graupel_seq-w5: 31 passed; not applicable: lock, rebuilt, levels

Release 1.2 (``signoff run signoff/graupel_seq_v4.toml -j 8 --release``)::

    PASS  bench        20 of 20 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  frozen       11 of 11 items passed, 360 s
    PASS  slack        42 of 42 items passed, 420 s
    PASS  gatesim      24 of 24 items passed, 807 s
    PASS  mutants      2 of 2 items passed, 1296 s
    PASS  lvs          11 of 11 items passed, 1356 s
    PASS  drc          3 of 3 items passed, 1497 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       2 of 2 items passed, 126 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS graupel_seq-v4: 31 passed; not applicable: lock, rebuilt, levels

The project's checks passed on each of the three layouts, each with the chain
lengths of its own netlist (those of release 1.2 from its chain record)::

    PASS lane-timing: every lane within its spread and offset targets at both corners
    PASS core-skew: skew and insertion delay within their targets
    SCAN PASS 9 chains
    RESET PASS 2100 cycles read
    PASS cell-count: under the ceiling and at the planned utilization
    PASS check-views: every view is present, marked, listed and consistent with the routed database
    PASS views-timing: the timing model is within 20 ps of the block at every port and corner
    PASS views-timing: the timing model is within 50 ps of the block at every port and corner

and the checks of the two changes::

    PASS layer-diff: only metal and via layers differ            (1.1 against 1.0)
    eco-layers-bad: the comparison failed on the moved cell, as it must
    extra-rules-bad: the count failed on the report with a marker, as it must
    scan-flush: .../eco_v4/6_final.v, chains of 180 180 180 180 100 2052 2052 2052 2052 flops
    v4-scan-flush-bad: the flush failed on the chain with a link left out, as it must
    limit-probe: PASS, 12 placements in the cycles intended
    limit-probe: ticks placed a cycle late fail as they must
    PASS layer-diff: only metal and via layers differ            (1.2 against 1.1, and against 1.0)

``bench-credit``, ``eco-bench-credit`` and ``v4-bench-credit`` passed every run
of their testbench with the probe. In release 1.2 the frozen check passed on
base layers, placement, pins, pin order, outline, clock trees and the four
layers above Metal5, with the eight spare flops of the change excepted from
the clock trees, and the goals held no cell added, removed, resized or moved
and 258 rerouted nets against the bound of 280. The two faults of release 1.2
were caught by the ``crossing`` run::

    v4_wait_ends_at_900 pass caught by bench:run/test=crossing: BENCH FAIL, after: ERROR at 309681.3 ns: lane 0: event grant without a request
    v5_idle_not_held pass caught by bench:run/test=crossing: BENCH FAIL, after: ERROR at 478701.2 ns: limit: lane 0 passed no limit in round idle against the end of a wait in a pause

The pending lists are empty, and no report lists a check as not run. The lock
check is not applicable in a clone, because the locked files are not beside
it; it passed in the run of 12:50 in the working tree, whose figures the
record check compares (``runs/signoff.csv``, rows ``graupel_seq-v4``).

Figures
-------

=================================================  ==================  ==================  ==================
Figure                                             release 1.0         release 1.1         release 1.2
=================================================  ==================  ==================  ==================
setup slack, ``func``, slow corner                 +0.6893 ns          +0.6893 ns          +0.6897 ns
setup slack, ``func``, typical and fast corners    +1.0440, +1.1047    +1.0440, +1.1047    +1.0441, +1.1048
setup slack, ``scan``, slow corner                 +6.7638 ns          +6.7634 ns          +6.7620 ns
setup slack, ``scan``, typical and fast corners    +7.5436, +7.9846    +7.5434, +7.9846    +7.5426, +7.9843
hold slack, every mode and corner                  +0.1152 ns          +0.1153 ns          +0.1153 ns
hold slack, ``func``, fast corner                  +0.1302 ns          +0.1302 ns          +0.1302 ns
hold slack, ``func``, typical corner               +0.2389 ns          +0.2389 ns          +0.2379 ns
hold slack, ``scan``, typical and slow corners     +0.2047, +0.3389    +0.2049, +0.3389    +0.2052, +0.3389
``core_clk`` insertion, slow corner                2.546 ns            2.546 ns            2.546 ns
``core_clk`` skew, register and SRAM pins          0.420 ns            0.420 ns            0.419 ns
lane capture spread, slow corner                   0.127 to 0.134 ns   0.127 to 0.134 ns   0.127 to 0.134 ns
data less clock, both corners                      -0.268 to -0.035    -0.268 to -0.035    -0.268 to -0.035
static IR drop                                     0.115% (1.375 mV)   0.115% (1.375 mV)   0.115% (1.375 mV)
power, workload run, typical corner                38.76 mW            38.85 mW            38.94 mW
cell area, fill aside                              894,281 um2         894,281 um2         894,281 um2
synthesized cells                                  26,387              26,440              26,489
signal wire length                                 3,176,075 um        3,190,361 um        3,246,564 um
vias                                               317,427             318,019             319,745
cells added, removed, resized, moved               -                   0, 0, 0, 0          0, 0, 0, 0
nets rerouted                                      -                   114                 258
flops on chains 5 to 8                             2,048 each          2,048 each          2,052 each
line and branch coverage                           99.8%, 99.3%        99.8%, 99.3%        99.8%, 99.3%
mutants caught, all and control                    90%, 95%            90%, 95%            90%, 95%
review faults caught                               7 of 7              1 of 1              2 of 2
largest uncontended grant turnaround               102.5 ns            102.5 ns            102.5 ns
events per 1,000 core cycles                       505.0               505.0               505.0
core cycles between row packets                    1590.8              1590.8              1590.8
Liberty model against the block                    within 5.0 ps       within 5.0 ps       within 5.0 ps
=================================================  ==================  ==================  ==================

Release 1.2 did not keep every figure of release 1.1 where it was. The setup
slack of ``scan`` is lower at all three corners, by 1.4 ps at the slow corner
(the recovery of ``lane2_rst_n``), 0.8 ps at the typical and 0.3 ps at the
fast one, the hold slack of ``func`` at the typical corner by 1.0 ps, that of
``scan`` at the slow corner by 0.001 ps, the fast-corner hold side of lane 1's
capture by 1 ps (-0.113 against -0.112 ns) and that of lane 3 at the slow
corner by 1 ps (-0.266 against -0.265 ns), and the power is 0.09 mW higher.
Each comes from the coupling and the load of the change's new wires on
paths that the change does not touch (the ``scan`` recovery path of
``lane2_rst_n`` runs through lane 2's band, where most of them lie; the
``func`` hold path at the typical corner is a scan input of lane 3's write
buffer); an attempt to route the change with the neighbouring nets held in
place did not route and was not kept (run record *ECO V4*). Every
target is still met by the margins above, and the worst setup and hold slacks
of the block are better than those of release 1.1. The cell area includes
every spare cell, since the changes only wire spares. The synthesized cells
of releases 1.1 and 1.2 are those of each patched RTL synthesized again; the
layouts keep the cells of release 1.0. The power of each release is that of
its own workload run on its netlist. The wire figures are sign-off's of the
three layouts.

Changed layers
--------------

From ``make v4-layers`` in the release run, against release 1.1::

    layer-diff: 694177 and 695903 placed cells and vias, 0 cell placements differ
    layer-diff: 345 library cells compared, 0 differ
    layer-diff: 9 of 36 layers differ: Metal1.drawing Metal2.drawing Via1.drawing Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing Via4.drawing Metal5.drawing
    PASS layer-diff: only metal and via layers differ

and against release 1.0::

    layer-diff: 693585 and 695903 placed cells and vias, 0 cell placements differ
    layer-diff: 345 library cells compared, 0 differ
    layer-diff: 9 of 36 layers differ: Metal1.drawing Metal2.drawing Via1.drawing Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing Via4.drawing Metal5.drawing
    PASS layer-diff: only metal and via layers differ

The XOR areas against release 1.1 are 383, 1,507, 3,249, 4,929 and
4,471 um2 on Metal1 to Metal5, and against release 1.0 439, 1,901, 4,001,
5,889 and 5,225 um2; the via layers differ in their placed via cells. A
metal-only revision of a chip that holds release 1.0 or 1.1 therefore needs
new masks for Metal1 to Metal5 and Via1 to Via4, and for nothing else (run
record *ECO V4*, section "Layers").

Lane timing report
------------------

From ``lane_timing.rst`` of release 1.2 (times in ns)::

    corner  lane  clock min  clock max  spread  hold side  setup side  result
    slow    0     0.228      0.382      0.129   -0.268     -0.096      met
    slow    1     0.224      0.382      0.134   -0.268     -0.079      met
    slow    2     0.222      0.374      0.129   -0.259     -0.089      met
    slow    3     0.225      0.375      0.127   -0.266     -0.091      met
    fast    0     0.097      0.161      0.053   -0.112     -0.041      met
    fast    1     0.096      0.161      0.055   -0.113     -0.035      met
    fast    2     0.095      0.158      0.054   -0.109     -0.038      met
    fast    3     0.096      0.158      0.052   -0.111     -0.039      met

It differs from that of release 1.1 only in the two hold sides named above.

Hand-off views
--------------

``graupel_seq.manifest`` of release 1.2, written by ``make v4-handoff`` into
``build/eco/v4/handoff/``. Every text view names commit ``34e9e5083a56`` and
flow run 2026-12-21 13:34:27 UTC in its first line.

==========================  ==========  ================================================================
File                        Bytes       sha256
==========================  ==========  ================================================================
graupel_seq.gds             74,161,642  f4f2be08d8feed83b2949872f08347cccfdd38a1d5b9e6b5a7f9cb5021953e38
graupel_seq.lef             79,040      4b546b7e2071f809562b1fbc083825175b425345c21bb93ac5331e23939f39db
graupel_seq.v               7,343,381   cda7eaddf5f63ccedfe5c088b00b3b0997c2311fabebd7238403e97e1abec72a
graupel_seq_slow.lib        613,906     fa21ecaf8c1e9027174eeb3dba2e53022006a66a220ec7636b0f1ac103fcde30
graupel_seq_typical.lib     615,340     cfca4bc62eb994e4792d6968853b373260764b61cb0444114a7b2664b134c014
graupel_seq_fast.lib        617,670     f17f2ff84186a5e6de2f9b52ac63bfb14ca1d0da1735d7dbf3314e95e10de4d1
graupel_seq_slow.spef       63,138,658  aa137989b2ccba0dbe1ee5116565e607a69c50745b60f0243b8e136b44eb18b5
graupel_seq_typical.spef    63,138,778  97dc10f20b851c683ec6eaff4bbaa04c48c2984e29168c8a5e609493400651e9
graupel_seq_fast.spef       63,138,741  277e14a399c02c12630420989d8c569070d1d99507d2afd2ddff63b8e60d076e
graupel_seq_func.sdc        72,258      2c1ef76baaecc42813c9d2609acdeeef4517e680e161de412f8b443307a650f5
graupel_seq_scan.sdc        76,908      69105665ba05535dc87ee8f94695972df13b0037c828a07811409c09c6901686
lane_timing.rst             15,541      124216488b1216b2993a198e369667a3a5d4ae14bb03ca540b2460f72e84159b
==========================  ==========  ================================================================

The views of release 1.0 and 1.1 from the same run are in ``build/handoff/``
(flow run 2026-12-21 13:29:27 UTC) and ``build/eco/w5/handoff/`` (flow run
13:31:41 UTC). Each timing model was written in a session of its own, with
only its corner's Liberty loaded and without the constraints' driving cells.
The views are built files and are not committed. ``make release`` on a clean
clone of the release commit writes them again, with equal contents apart from
the GDS dates and the first line of each view.

The kit's extra DRC rules
-------------------------

The release bars leave out the kit's extra DRC rules for a design of over
10,000 cells. For release 1.2 they were run by hand with ``make
v4-extra-rules`` on the 1.2 GDS of the working tree, written at 11:50 from
commit ``3f794fe`` with the same flow inputs as the release: the kit's
extra-rules deck with its flat run set to tiles of 500 um with 30 um borders,
as for release 1.1, on eight threads. It started at 12:11 and finished at
14:36, in 145 minutes, beside other jobs (18 GB at the end)::

    2026-12-21 14:36:22 +0000: Memory Usage (18318152K) : KLayout DRC run for maximum ruleSet completed in 8708.69 seconds
    markers: pSD.d 171
    markers: pSD.d1 4
    markers: pSD.e 12
    markers: 187 in 3 of 272 rules

269 of the 272 rules flag nothing, as on release 1.1. All 187 markers lie
within 1 um of the four vertical tile borders (76 at 1,370.4 um, 60 at 370.4,
49 at 1,870.4 and 2 at 870.4), the same rules and counts as on release 1.1.
``make v4-extra-rules-strips`` then cut strips 40 um wide around each border
from the GDS of the working tree, whose ECO had been run again at 14:42 with
the same inputs and whose DEF equals the release's byte for byte, and ran the
same deck on them without tiles, in deep mode, on three threads each. All
four ran to the end (810 to 1,168 seconds)::

    border-markers: strip at 370.4 um: 2159 markers at its cut edges, {'pSD.d': 0, 'pSD.d1': 0, 'pSD.e': 0} of the tiled run's rules, 0 within 2.0 um of the border
    border-markers: strip at 870.4 um: 3660 markers at its cut edges, {'pSD.d': 0, 'pSD.d1': 0, 'pSD.e': 0} of the tiled run's rules, 0 within 2.0 um of the border
    border-markers: strip at 1370.4 um: 2483 markers at its cut edges, {'pSD.d': 0, 'pSD.d1': 0, 'pSD.e': 0} of the tiled run's rules, 0 within 2.0 um of the border
    border-markers: strip at 1870.4 um: 3040 markers at its cut edges, {'pSD.d': 0, 'pSD.d1': 0, 'pSD.e': 0} of the tiled run's rules, 0 within 2.0 um of the border
    PASS border-markers: no marker of the tiled run comes back without tiles

The markers therefore come from the tiles, as on release 1.1, and nothing in
the layout was changed for them. The strips' own markers of other rules lie
at their cut edges, where shapes are cut. The GDS of the tiled run (11:50) was
not kept beside the one written at 14:42, so the two were not compared; they
come from the same script and inputs. No untiled run of the whole die was
made.

Not run
-------

* The kit's density rules and metal fill. The GDS has no fill.
* The SRAMs' insides in DRC and LVS: they are the kit's black boxes and are
  compared at their pins. Their timing rests on the kit's Liberty models.
* IR drop with the chip's grid or bumps, dynamic drop and electromigration.
  The static drop was analysed with every TopMetal2 pin as an ideal supply.
* Scan capture timing and ATPG. Only shift is timed and simulated.
* The protocol models (``make model``), which are not part of the release
  target and were not run on this commit.

``.ci/run`` was run on a clean clone of commit ``9296fea`` (the release commit
with the strips target) at 15:08, with an empty ``HOME``, and ended with exit
0 in 13 minutes: the lock, design, testbench, coverage and mutants checks of
release 1.0, placement and its checks, equivalence, the early sign-off, the
credit bench, the twelve runs of the release 1.2 testbench and the limit
probe with its failing case.
