Release 1.3
===========

Release 1.3 was built by ``make release`` on a clean clone of commit
``46f4be7``, with ``build/`` a link to an empty folder, at
22:01 on 21 December. The target removes every earlier result, runs
the flow from synthesis to the GDS of release 1.0 and its hand-off views,
applies the W5 change to a copy of that routed database and takes it to GDS
(release 1.1), applies the V4 change to a copy of the routed release 1.1
database and takes it to GDS (release 1.2), synthesizes the two patched
copies of the RTL, writes the hand-off views of releases 1.1 and 1.2, builds
the 160 MHz grade's sources and takes them from synthesis to GDS and the
grade's hand-off views, and then runs the sign-off command under the release
bars on the four configurations side by side, three threads each, while the
project's own checks run on each layout. It took 89 minutes on 15
cores and ended with exit 0.

Verdicts
--------

Release 1.0 (``signoff run signoff/graupel_seq.toml -j 3 --release``)::

    PASS  equiv        6 of 6 items passed, 181 s
    PASS  lvs          11 of 11 items passed, 2532 s
    PASS  drc          3 of 3 items passed, 2532 s
    PASS  bench        19 of 19 items passed, 3001 s
    PASS  slack        42 of 42 items passed, 3035 s
    PASS  gatesim      22 of 22 items passed, 3247 s
    PASS  clocks       40 of 40 items passed, 3424 s
    PASS  mutants      2 of 2 items passed, 3611 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 394 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS graupel_seq: 30 passed; not applicable: lock, frozen, rebuilt, levels

Release 1.1 (``signoff run signoff/graupel_seq_w5.toml -j 3 --release``)::

    PASS  frozen       7 of 7 items passed, 652 s
    PASS  lvs          11 of 11 items passed, 1751 s
    PASS  slack        42 of 42 items passed, 2477 s
    PASS  equiv        6 of 6 items passed, 2479 s
    PASS  bench        20 of 20 items passed, 2726 s
    PASS  clocks       40 of 40 items passed, 3107 s
    PASS  drc          3 of 3 items passed, 3116 s
    PASS  gatesim      24 of 24 items passed, 3314 s
    PASS  mutants      2 of 2 items passed, 3623 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 113 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS graupel_seq-w5: 31 passed; not applicable: lock, rebuilt, levels

Release 1.2 (``signoff run signoff/graupel_seq_v4.toml -j 3 --release``)::

    PASS  frozen       11 of 11 items passed, 562 s
    PASS  equiv        6 of 6 items passed, 1346 s
    PASS  lvs          11 of 11 items passed, 1945 s
    PASS  drc          3 of 3 items passed, 2912 s
    PASS  bench        20 of 20 items passed, 2914 s
    PASS  slack        42 of 42 items passed, 3017 s
    PASS  gatesim      24 of 24 items passed, 3226 s
    PASS  clocks       40 of 40 items passed, 3407 s
    PASS  mutants      2 of 2 items passed, 3626 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       2 of 2 items passed, 272 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS graupel_seq-v4: 31 passed; not applicable: lock, rebuilt, levels

Release 1.3, the 160 MHz grade (``signoff run signoff/graupel_seq_160.toml -j 3 --release``)::

    PASS  equiv        6 of 6 items passed, 190 s
    PASS  frozen       4 of 4 items passed, 587 s
    PASS  lvs          11 of 11 items passed, 2424 s
    PASS  slack        42 of 42 items passed, 2703 s
    PASS  drc          3 of 3 items passed, 2902 s
    PASS  clocks       40 of 40 items passed, 3353 s
    PASS  bench        20 of 20 items passed, 3374 s
    PASS  gatesim      24 of 24 items passed, 3526 s
    PASS  mutants      2 of 2 items passed, 3892 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       11 of 11 items passed, 585 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS graupel_seq_160: 31 passed; not applicable: lock, rebuilt, levels

Every other check of each configuration passed as well; the lines above are
those that the earlier release records quote. The lock check is not
applicable in a clone without the locked files beside it. The times are
those of four runs side by side on three threads each.

Project checks
--------------

The project's checks passed on each of the four layouts, each with the
chain lengths of its own netlist::

    PASS lane-timing: every lane within its spread and offset targets at both corners
    PASS core-skew: skew and insertion delay within their targets
    SCAN PASS 9 chains
    RESET PASS 2100 cycles read
    PASS cell-count: under the ceiling and at the planned utilization
    PASS check-views: every view is present, marked, listed and consistent with the routed database
    PASS views-timing: the timing model is within 20 ps of the block at every port and corner
    PASS views-timing: the timing model is within 50 ps of the block at every port and corner

with the checks of the two changes, the benches and the grade's own::

    PASS layer-diff: only metal and via layers differ            (1.1 against 1.0, 1.2 against 1.1 and 1.0)
    eco-layers-bad: the comparison failed on the moved cell, as it must
    extra-rules-bad: the count failed on the report with a marker, as it must
    v4-scan-flush-bad: the flush failed on the chain with a link left out, as it must
    limit-probe: PASS, 12 placements in the cycles intended     (release 1.2 and the grade)
    grade-limit-probe: ticks placed a cycle late fail as they must
    scan-flush-bad: the flush failed on the broken chain, as it must   (the grade)

and ``make grade-equivalence`` proved the grade's final netlist equivalent
to its RTL (exit 0).

The grade's ``core-skew`` reads 0.487 ns of skew and 2.472 ns of insertion
(release 1.2: 0.419 and 2.546 ns), its lane capture spread 0.122 to
0.141 ns at the slow corner, and its utilization 52.30%.

Rebuilt releases
----------------

The release run rebuilt releases 1.0 to 1.2 from the same committed
scripts as before the grade was added. Against the databases of the earlier
build on this machine, the final database, DEF, netlist and SPEF of each
release and the three synthesized netlists have the same sha256. The GDS
files differ in their bytes, but with the time stamps of the library and
structure records left out their records are identical (347 structures in
each). The release figures of the sign-off command are those of release
1.2's record: setup +0.689, +0.689 and +0.690 ns, hold +0.115 ns, power
38.76, 38.85 and 38.94 mW.

The grade's layout of this run equals the one signed off in the run record
*160 MHz grade, layout and closure* in the same way (database, DEF, netlist
and SPEF checksums, and GDS records without time stamps).

Hand-off manifest of the grade
------------------------------

``build/grade160/handoff/graupel_seq.manifest`` of this run (commit
``46f4be7``, flow run 22:15), with each sha256 cut to 16 characters::

    graupel_seq.gds            75570388  f2be2b4768e33cd2
    graupel_seq.lef               74840  55c1e0575b49a1c9
    graupel_seq.v               7338854  25295adaa49306d3
    graupel_seq_fast.lib         608939  837ce6cf26a76c49
    graupel_seq_fast.spef      64364857  f83419672ccef2d2
    graupel_seq_func.sdc          72282  aac4c23e478dfb16
    graupel_seq_scan.sdc          77000  86e425c76564d0e1
    graupel_seq_slow.lib         602713  96bbe6614d5092b5
    graupel_seq_slow.spef      64366293  23ee1fac66b0c14b
    graupel_seq_typical.lib      608400  752d5533102d7093
    graupel_seq_typical.spef   64366301  ea6c1a8327e78b84
    lane_timing.rst               15541  0506bf545140e635

What was not run
----------------

The kit's extra DRC rules, which the release bars leave out at this size,
were not run on the grade's GDS. Density and metal fill were not checked on
any release.
