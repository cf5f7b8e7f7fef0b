Release 1.1
===========

Release 1.1 was built by ``make release`` on a clean clone of commit
``0240cd9``, with ``build/`` a link to an empty folder, at 05:24 on
21 December. The target removes every earlier result, runs the flow from
synthesis to the GDS of release 1.0 and its hand-off views (flow run of
05:31), applies the W5 change to a copy of that routed database and takes it
to GDS (flow run of 05:34), synthesizes the patched RTL, writes the hand-off
views of release 1.1, and then runs the sign-off command under the release
bars on both configurations, each followed by the project's own checks on its
layout. It took 79 minutes on 15 cores and ended with exit 0. The
commit that carries this record differs from ``0240cd9`` only in
``README.md``, ``runs/`` and ``doc/``, which the build does not read, and in
the target ``extra-rules-strips`` (``flow/eco.mk``, ``scripts/clip_strips.py``,
``scripts/border_markers.py``), which ``make release`` does not run.

Verdicts
--------

Release 1.0 (``signoff run signoff/graupel_seq.toml -j 8 --release``)::

    PASS  bench        19 of 19 items passed, 75 s
    PASS  slack        42 of 42 items passed, 263 s
    PASS  mutants      2 of 2 items passed, 1364 s
    PASS  lvs          11 of 11 items passed, 1459 s
    PASS  drc          3 of 3 items passed, 1508 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 151 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS graupel_seq: 30 passed; not applicable: lock, frozen, rebuilt, levels
    PASS lane-timing: every lane within its spread and offset targets at both corners
    PASS core-skew: skew and insertion delay within their targets
    SCAN PASS 9 chains
    RESET PASS 2100 cycles read
    PASS cell-count: under the ceiling and at the planned utilization
    PASS check-views: every view is present, marked, listed and consistent with the routed database
    PASS views-timing: the timing model is within 20 ps of the block at every port and corner
    PASS views-timing: the timing model is within 50 ps of the block at every port and corner

``bench-credit`` passed all eleven runs with the probe.

Release 1.1 (``signoff run signoff/graupel_seq_w5.toml -j 8 --release``)::

    PASS  bench        20 of 20 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  slack        42 of 42 items passed, 361 s
    PASS  frozen       7 of 7 items passed, 478 s
    PASS  mutants      2 of 2 items passed, 1343 s
    PASS  lvs          11 of 11 items passed, 1450 s
    PASS  drc          3 of 3 items passed, 1613 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 60 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS graupel_seq-w5: 31 passed; not applicable: lock, rebuilt, levels
    PASS lane-timing: every lane within its spread and offset targets at both corners
    PASS core-skew: skew and insertion delay within their targets
    SCAN PASS 9 chains
    RESET PASS 2100 cycles read
    PASS cell-count: under the ceiling and at the planned utilization
    PASS check-views: every view is present, marked, listed and consistent with the routed database
    PASS views-timing: the timing model is within 20 ps of the block at every port and corner
    PASS views-timing: the timing model is within 50 ps of the block at every port and corner
    PASS layer-diff: only metal and via layers differ
    eco-layers-bad: the comparison failed on the moved cell, as it must
    extra-rules-bad: the count failed on the report with a marker, as it must

``eco-bench-credit`` passed all twelve runs of the release 1.1 testbench with
the probe, and ``eco-paths`` reported the paths through the change as in the
run record *ECO W5*. The frozen check passed on base layers, placement, pins,
pin order, outline and clock trees, with the eight spare flops excepted from
the clock trees, and the goals held no cell added, removed, resized or moved.
The W5 fault, which takes the change back, was caught by the ``crossing``
run.

The pending list is empty, and neither report lists a check as not run. The
lock check is not applicable in a clone, because the locked files are not
beside it; it passed in the runs of 04:21 and 04:54 in the working tree.

Figures
-------

=================================================  ==================  ==================
Figure                                             release 1.0         release 1.1
=================================================  ==================  ==================
setup slack, ``func``, slow corner                 +0.689 ns           +0.689 ns
setup slack, ``scan``, slow corner                 +6.764 ns           +6.763 ns
hold slack, every mode and corner                  +0.115 ns           +0.115 ns
hold slack, ``func``, fast corner                  +0.130 ns           +0.130 ns
``core_clk`` insertion, slow corner                2.546 ns            2.546 ns
``core_clk`` skew, register and SRAM pins          0.420 ns            0.420 ns
lane capture spread, slow corner                   0.127 to 0.134 ns   0.127 to 0.134 ns
data less clock, both corners                      -0.268 to -0.035    -0.268 to -0.035
static IR drop                                     0.11%               0.11%
power, workload run, typical corner                38.8 mW             38.9 mW
cell area, fill aside                              894,281 um2         894,281 um2
synthesized cells                                  26,387              26,440
signal wire length                                 3,176,075 um        3,190,361 um
vias                                               317,427             318,019
cells added, removed, resized, moved               -                   0, 0, 0, 0
nets rerouted                                      -                   114
line and branch coverage                           99.8%, 99.3%        99.8%, 99.3%
mutants caught, all and control                    90%, 95%            90%, 95%
review faults caught                               7 of 7              1 of 1
largest uncontended grant turnaround               102.5 ns            102.5 ns
events per 1,000 core cycles                       505.0               505.0
core cycles between row packets                    1590.8              1590.8
Liberty model against the block                    within 5.0 ps       within 5.0 ps
=================================================  ==================  ==================

The cell area includes every spare cell in both releases, since release 1.1
only wires 52 of them. The synthesized cells of release 1.1 are those of the
patched RTL synthesized again; its layout keeps the cells of release 1.0. The
power of release 1.1 is that of its own workload run on its netlist, with the
twelve-run testbench. The wire figures are sign-off's of the two layouts.

Changed layers
--------------

From ``make eco-layers`` in the release run::

    layer-diff: 693585 and 694177 placed cells and vias, 0 cell placements differ
    layer-diff: 345 library cells compared, 0 differ
    layer-diff: 9 of 36 layers differ: Metal1.drawing Metal2.drawing Via1.drawing Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing Via4.drawing Metal5.drawing
    PASS layer-diff: only metal and via layers differ

A metal-only revision of a chip that holds release 1.0 therefore needs new
masks for Metal1 to Metal5 and Via1 to Via4, and for nothing else (run record
*ECO W5*, section "Layers", gives the XOR area of each).

Lane timing report
------------------

From ``lane_timing.rst`` of release 1.1 (times in ns), equal to that of
release 1.0::

    corner  lane  clock min  clock max  spread  hold side  setup side  result
    slow    0     0.228      0.382      0.129   -0.268     -0.096      met
    slow    1     0.224      0.381      0.134   -0.268     -0.079      met
    slow    2     0.222      0.374      0.129   -0.259     -0.089      met
    slow    3     0.225      0.375      0.127   -0.265     -0.091      met
    fast    0     0.097      0.161      0.053   -0.112     -0.041      met
    fast    1     0.096      0.161      0.055   -0.112     -0.035      met
    fast    2     0.095      0.158      0.054   -0.109     -0.038      met
    fast    3     0.096      0.158      0.052   -0.111     -0.039      met

Hand-off views
--------------

``graupel_seq.manifest`` of release 1.1, written by ``make eco-handoff`` into
``build/eco/w5/handoff/``. Every text view names commit ``0240cd9d6bee`` and
flow run 2026-12-21 05:34:07 UTC in its first line.

==========================  ==========  ================================================================
File                        Bytes       sha256
==========================  ==========  ================================================================
graupel_seq.gds             73,898,766  960931a004cc5d56e8ee4d886db34f19765c7b38a46e2a34587ab9271287d4ac
graupel_seq.lef             79,040      d2e6b334e07fbf11ddd37053bbe7013b42037f68c439380a0b2ccc970172a65a
graupel_seq.v               7,338,689   b06d44e9c511a1f4e33567000ae0622400e04ceb0947288f3dc814f9730a9b21
graupel_seq_slow.lib        613,987     b993489e9df63db7b69c69fa835274b7f2de2ab966218e2de9e048ddff6f2862
graupel_seq_typical.lib     615,139     13c0892c9ad2108b8e92e237dbed3ac9109a51d4a3b8433b454143bc3752bfd1
graupel_seq_fast.lib        617,658     fd9e44b8551a1ac279220f17f8ab01af2673c8eb807da3cb404b056d70749fd6
graupel_seq_slow.spef       62,608,796  e80f9904cff01c2417343d4bc294d3ccca8563370a2f909153559bdbe2c78f92
graupel_seq_typical.spef    62,608,902  8a2434197dbbc4a831367746f9fd1e96f6bfe37b248e4468900fbcd18643a72f
graupel_seq_fast.spef       62,608,876  82f8101663dc14b507c030bd2ad42e3710124ddead2cb69aa8b9281802b62097
graupel_seq_func.sdc        71,642      2561c9090afa093a0cb710b3e278474796f8b570c490e2716a06123cebb66b5c
graupel_seq_scan.sdc        76,284      27ab5c51594682facea2b95c9cf3d97c884ec1024864ebc4894a9c0c37fe5e1c
lane_timing.rst             15,541      80d2435c3a2d9f7ce82abb9068cef796088fc4f9c8f6d30c4a3b442ad5096c07
==========================  ==========  ================================================================

The views of release 1.0 from the same run are in ``build/handoff/`` (flow
run 2026-12-21 05:31:46 UTC). The views are built files and are not
committed. ``make release`` on a clean clone of the release commit writes
them again, with equal contents apart from the GDS dates and the first line
of each view.

The kit's extra DRC rules
-------------------------

The release bars leave out the kit's extra DRC rules for a design of over
10,000 cells, and under the sign-off command's DRC check they ran past its
180-minute limit twice on release 1.0 (run record *Release 1.0*). For
release 1.1 they were run by hand with ``make extra-rules`` on the 1.1 GDS of
the working tree, whose DEF equals the release's byte for byte: the kit's
extra-rules deck with its flat run set to tiles of 500 um with 30 um borders,
as the kit's main deck sets its tiled mode, on eight threads. It started at
03:55 and finished at 06:07, in 133 minutes (552 CPU minutes, 18 GB at the
end)::

    2026-12-21 06:07:32 +0000: Memory Usage (18199720K) : KLayout DRC run for maximum ruleSet completed in 7948.81 seconds
    Number of DRC errors for maximum rule set: 187
    markers: pSD.d 171
    markers: pSD.d1 4
    markers: pSD.e 12
    markers: 187 in 3 of 272 rules

269 of the 272 rules flag nothing. Every one of the 187 markers lies on one of
the four vertical tile borders, at x = 370.0 to 370.4, 869.9 to 870.3,
1,369.9 to 1,370.3 and 1,870.2 to 1,870.4 um, which are 500 um apart and
centred on the die, at heights from 8 to 1,392 um, in standard-cell rows and
in the row buffer's SRAM alike. pSD.d is a space to *unrelated* N+Activ, which
the deck decides from connectivity that a tile border cuts. To find the
cause, the same deck was run without tiles, in deep mode, on strips 40 um
wide around each border, cut from the same GDS: none of the four strips gave
a pSD.d, pSD.d1 or pSD.e marker, and no marker of any rule within 2 um of the
border. The strips were cut and checked by hand with the commands that
``make extra-rules-strips`` now holds (``scripts/clip_strips.py`` and
``scripts/border_markers.py``); that target was not run as a whole. The strips
around 870.4 and 1,370.4 um ran to the end (20 and 15 minutes); those around
370.4 and 1,870.4 um were stopped by a 20-minute limit after the deck had
reported its pSD rules, which come before the rules that it had not reached::

    border-markers: strip at 370.4 um: 2159 markers at its cut edges, {'pSD.d': 0, 'pSD.d1': 0, 'pSD.e': 0} of the tiled run's rules, 0 within 2.0 um of the border
    border-markers: strip at 870.4 um: 3660 markers at its cut edges, {'pSD.d': 0, 'pSD.d1': 0, 'pSD.e': 0} of the tiled run's rules, 0 within 2.0 um of the border
    border-markers: strip at 1370.4 um: 2483 markers at its cut edges, {'pSD.d': 0, 'pSD.d1': 0, 'pSD.e': 0} of the tiled run's rules, 0 within 2.0 um of the border
    border-markers: strip at 1870.4 um: 3040 markers at its cut edges, {'pSD.d': 0, 'pSD.d1': 0, 'pSD.e': 0} of the tiled run's rules, 0 within 2.0 um of the border
    PASS border-markers: no marker of the tiled run comes back without tiles

On the tiled run's own report the same count fails, with 49 markers within
2 um of the border at 1,870.4 um. The markers therefore come from the tiles and not from the
layout, and nothing in the layout was changed for them. The strips' own
markers of other rules lie at their cut edges, where shapes are cut, and the
strips do not check the rest of the die, which only the tiled run covered.

The extra rules are therefore checked on release 1.1 as far as a tiled run
can check them: 269 rules clean over the whole die, and the three rules that
fired clean on strips around the borders where they fired. On release 1.0
they were not run to the end. Its base layers are those of release 1.1, so
the results of the base-layer rules carry over, but its metal differs on the
114 rerouted nets.

Not run
-------

* The kit's density rules and metal fill. The GDS has no fill.
* The SRAMs' insides in DRC and LVS: they are the kit's black boxes and are
  compared at their pins. Their timing rests on the kit's Liberty models.
* IR drop with the chip's grid or bumps, dynamic drop and electromigration.
  The static drop was analysed with every TopMetal2 pin as an ideal supply.
* Scan capture timing and ATPG. Only shift is timed and simulated, and the
  eight spare flops of the change are on no chain.
* The protocol models (``make model``), which are not part of the release
  target. They were run at 04:06 on this commit's models and passed, with the
  release 1.0 request rule found as a fault (README in ``model/``).
