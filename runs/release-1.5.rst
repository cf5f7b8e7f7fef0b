Release 1.5
===========

Release 1.5 mends faults K1 to K4 of the RTL, which releases 1.0 to 1.4
carry, and the crossing reason of K5, and lays out again the three parts
that are still delivered: the 137.5 MHz part (``graupel_seq``), the 160 MHz
grade (``graupel_seq_160``) and the low-power revision (``graupel_seq_lp``).
All three take the RTL patch ``eco/r15/rtl.patch`` after those of releases
1.1 and 1.2 (and the grade's), and the testbench patch
``eco/r15/bench.patch``. The 137.5 MHz part is laid out with the low-power
revision's flow less its clock gates; the grade and the revision keep their
flows.

First layouts
-------------

The first layouts of 23 December were made in the working build, each from
synthesis in about eight minutes on six threads, and judged by sign-off's
``slack``, ``electrical``, ``clocks`` and ``frozen`` checks alone and by the
project's floorplan check. Each finding went into the flow before the next
layout:

=========================  ==============================================  ===================================================
Layout                     Finding                                          Change
=========================  ==============================================  ===================================================
137.5 MHz part, first      the lane grant branch stage found no grant       the grant register keeps its name, and the
                           registers: the RTL had renamed them              module's output takes another
137.5 MHz part, second     ``electrical`` failed: lane 3 bank 1's           an SRAM clock pin over 160 um from every feed
                           ``B_CLK`` read 0.755 ns of slew at the slow      net of the tree gets a buffer of its own; pins up
                           corner (limit 0.595 ns), hung 184.5 um from      to 151 um away met the limit on every layout
                           its feed net
all three, fourth          the floorplan check's grant reach failed:        the capture band takes the gates and the flops
                           bits 1:0 of each grant pin leave through         behind them, the nudge after rough placement
                           gates, whose flops lay up to 105.3 um from       finds a flop's pin through two gates, and the
                           the pins                                         check follows two gate levels: 38.3 um at most
=========================  ==============================================  ===================================================

On the fourth layouts the three checks passed on all three parts: setup
+0.485, +0.108 and +0.665 ns and hold +0.111, +0.134 and +0.117 ns for the
part, the grade and the revision. ``signoff --record`` on the figure checks
renewed ``runs/signoff.csv`` from those layouts (commit ``e60bec8``).

Frozen reference
----------------

Releases 1.1 and 1.2 were metal-only changes of release 1.0, so their ports,
pins, pin order and outline are release 1.0's. Sign-off's ``frozen`` check,
run with release 1.0's floorplan DEF (``make floorplan``) against release
1.2's final DEF (``make v4-gds`` at commit ``15c47b1``) on 23 December,
passed on all four items. The three configurations of release 1.5 freeze
their ports, pins, pin order and outline to that floorplan DEF, which ``make
signoff`` builds, so that no release 1.2 layout is needed.

A first release run
-------------------

``make release`` on a clean clone of commit ``9c0dcc8`` laid out the three
parts side by side in 10 minutes and ran the three sign-off runs. The grade
and the low-power revision gave SIGNOFF PASS under the release bars. The
137.5 MHz part failed one item of ``gatesim``::

    FAIL  gatesim      23 of 24 items passed, 2986 s
            fail final/test=powerup: fails from seed1, ones: BENCH FAIL, after: ERROR at 501.0 ns:
            scan_out is 000100000 with every clock stopped

Its chain 5 ended on a write buffer entry (``g_entry[2].word[12]``), which has
no reset, so ``scan_out[5]`` came up unknown from random starts while every
reset was asserted. The chains of the other two parts happened to end on flops
with a reset. The scan stitch now moves the last flop that has a reset, and is
not a synchronizer's first stage, to the end of each chain (commit
``ade1e07``). Among the project's checks of that run, the grade's ``core-skew``
read 3.003 ns of ``core_clk`` insertion (target 3.0 ns) with a skew of 0.532 ns,
and its ``views-timing`` with driving cells missed at ``scan_in[8]`` by 62.4 ps,
as in release 1.3. A grade layout with the low-power revision's slew aim for the
tree builder (0.125 ns) read 2.730 ns of insertion but 0.690 ns of skew (target
0.6 ns), and was not kept; the grade's flow is unchanged.

That run's mutant draw left control mutant 105 alive, the early count's
``idle`` hold (``end_hold``) stuck off, and lines 354 to 357 of ``slot_lane``
uncovered: no run ended such a count. ``crc`` now has a case for it, and a
fault in each configuration takes the hold out (commit ``65440aa``).

The release run
---------------

``make release`` on a clean clone of commit ``aff532c``, with ``build/`` a link
to an empty folder, started at 07:25 on 23 December. The target removes every
earlier result, lays out the three parts from synthesis and release 1.0's
floorplan, three serial makes side by side, writes each part's hand-off
views, runs the sign-off command under the release bars on the three
configurations side by side, three threads each, while the project's own
checks run on each layout, and then times each layout's hand-off views
against its sign-off run. It took 79 minutes on 15 cores and ended with exit 2, for the project checks below.

Verdicts
--------

The 160 MHz grade (``signoff run signoff/graupel_seq_160.toml -j 3 --release``)::

    PASS  frozen       4 of 4 items passed, 301 s
    PASS  drc          3 of 3 items passed, 1984 s
    PASS  slack        42 of 42 items passed, 2096 s
    PASS  bench        20 of 20 items passed, 2168 s
    PASS  lvs          11 of 11 items passed, 2550 s
    PASS  gatesim      24 of 24 items passed, 2583 s
    PASS  clocks       40 of 40 items passed, 2595 s
    PASS  mutants      2 of 2 items passed, 2991 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       16 of 16 items passed, 1027 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_events_per_kcycle=505 bench_row_cycles=1844.3 bench_grant_turnaround_ns=82.5 synth_cells=27200 die_area_um2=3.1389e+06 core_area_um2=3.095e+06 cell_area_um2=9.0709e+05 wire_length_um=3.2195e+06 power_mw=45.268 period_ns=6.25 setup_slack_ns=0.1079 hold_slack_ns=0.1341 timed_endpoints=46547 exceptions=14 excepted_endpoints=1108 max_delays_ns=56.25
    SIGNOFF PASS graupel_seq_160: 31 passed; not applicable: lock, rebuilt, levels

The low-power revision (``signoff run signoff/graupel_seq_lp.toml -j 3 --release``)::

    PASS  frozen       4 of 4 items passed, 674 s
    PASS  lvs          11 of 11 items passed, 2178 s
    PASS  drc          3 of 3 items passed, 2211 s
    PASS  slack        42 of 42 items passed, 2452 s
    PASS  bench        20 of 20 items passed, 2501 s
    PASS  clocks       40 of 40 items passed, 2786 s
    PASS  gatesim      24 of 24 items passed, 2899 s
    PASS  mutants      2 of 2 items passed, 3236 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       15 of 15 items passed, 990 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_events_per_kcycle=505 bench_row_cycles=1590.8 bench_grant_turnaround_ns=102.5 synth_cells=23582 die_area_um2=3.1389e+06 core_area_um2=3.095e+06 cell_area_um2=8.7315e+05 wire_length_um=3.303e+06 power_mw=29.046 period_ns=7.2727 setup_slack_ns=0.66473 hold_slack_ns=0.11662 timed_endpoints=47279 exceptions=14 excepted_endpoints=1116 max_delays_ns=57.273
    SIGNOFF PASS graupel_seq_lp: 31 passed; not applicable: lock, rebuilt, levels

The 137.5 MHz part (``signoff run signoff/graupel_seq.toml -j 3 --release``)::

    PASS  frozen       4 of 4 items passed, 435 s
    PASS  slack        42 of 42 items passed, 1030 s
    PASS  lvs          11 of 11 items passed, 1676 s
    PASS  clocks       40 of 40 items passed, 2313 s
    PASS  drc          3 of 3 items passed, 2337 s
    PASS  bench        20 of 20 items passed, 2395 s
    PASS  gatesim      24 of 24 items passed, 2552 s
    PASS  mutants      2 of 2 items passed, 2932 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       15 of 15 items passed, 927 s
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.882, recorded as 0.48546 (within 0.145)
    figures: bench_events_per_kcycle=505 bench_row_cycles=1590.8 bench_grant_turnaround_ns=102.5 synth_cells=27211 die_area_um2=3.1389e+06 core_area_um2=3.095e+06 cell_area_um2=8.8885e+05 wire_length_um=3.132e+06 power_mw=37.309 period_ns=7.2727 setup_slack_ns=0.882 hold_slack_ns=0.086824 timed_endpoints=46547 exceptions=14 excepted_endpoints=1108 max_delays_ns=57.273
    SIGNOFF FAIL graupel_seq (not signed off): 30 passed; failed: record; not applicable: lock, rebuilt, levels

On the 137.5 MHz part every check passed but ``record``, which compares the
run's main figures with ``runs/signoff.csv``. The file held the setup slack
of the layout before the scan stitch change. ``signoff run
signoff/graupel_seq.toml --record --only slack`` on the run's layout renewed
setup +0.882 and hold +0.087 ns (commit ``e680451``), and the clone was
pulled to that commit and the configuration run again alone under the
release bars on the same build, from 08:48 to 09:45 (``signoff run
signoff/graupel_seq.toml -j 4 --release``)::

    PASS  frozen       4 of 4 items passed, 704 s
    PASS  lvs          11 of 11 items passed, 1278 s
    PASS  slack        42 of 42 items passed, 1387 s
    PASS  bench        20 of 20 items passed, 1452 s
    PASS  drc          3 of 3 items passed, 2009 s
    PASS  gatesim      24 of 24 items passed, 2127 s
    PASS  clocks       40 of 40 items passed, 2175 s
    PASS  mutants      2 of 2 items passed, 2470 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       15 of 15 items passed, 838 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_events_per_kcycle=505 bench_row_cycles=1590.8 bench_grant_turnaround_ns=102.5 synth_cells=27211 die_area_um2=3.1389e+06 core_area_um2=3.095e+06 cell_area_um2=8.8885e+05 wire_length_um=3.132e+06 power_mw=37.309 period_ns=7.2727 setup_slack_ns=0.882 hold_slack_ns=0.086824 timed_endpoints=46547 exceptions=14 excepted_endpoints=1108 max_delays_ns=57.273
    SIGNOFF PASS graupel_seq: 31 passed; not applicable: lock, rebuilt, levels

Its figures equal those of the release run.

Mutants are caught at 93.3% (28 of 30) and 90% in control logic in all
three configurations, and lines and branches are covered at 99.8% and
99.4%. Control mutant 105, the early count's ``idle`` hold stuck off in lane
3's scheduler, survives: the early-count case of ``crc`` runs on lane 0
alone, while the planted fault, which takes the hold out of every lane, is
caught. The lock check is not applicable in a clone without the locked files
beside it.

Project checks
--------------

=========================================  ================  ================  ==================
Check                                      137.5 MHz part    160 MHz grade     low-power revision
=========================================  ================  ================  ==================
``core-skew``, skew (target 0.6 ns)        0.469 ns          0.532 ns          0.368 ns
``core-skew``, insertion (target 3.0 ns)   2.618 ns          3.003 ns, FAIL    2.766 ns
``lane-timing``                            PASS              PASS              PASS
``scan-flush``, ``scan-flush-bad``         PASS, fails       PASS, fails       PASS, fails
``reset-check``                            PASS              PASS              PASS
``cell-count`` (utilization)               PASS (52.72%)     PASS (52.70%)     PASS (52.11%)
``check-views``                            PASS              PASS              PASS
``views-timing``, 20 ps                    PASS (4.9 ps)     PASS (4.8 ps)     PASS (3.3 ps)
``views-timing``, driving cells, 50 ps     PASS (6.3 ps)     FAIL (62.4 ps)    PASS (6.4 ps)
equivalence of the final netlist           exit 0            exit 0            exit 0
limit probe and its late twin              PASS, fails       PASS, fails       (the part's RTL)
flush probe and its early twin             PASS, fails       PASS, fails       (the part's RTL)
port buffers (as run)                      FAIL (1 of 59)    not run           FAIL (2 of 59)
port buffers (check of ``611ac97``)        PASS              fails, 21 of 59   PASS
``views-agreement`` (limit 50 ps)          +31.4 ps          +27.8 ps          +12.6 ps
=========================================  ================  ================  ==================

The lane capture spread, the data less clock delays and the worst paths by
class are in each part's ``lane_timing.rst`` hand-off view and in the
``*-paths`` output of the run. ``flush-fanout`` passed on the part's RTL (9
bits a lane, all forced) and ``flush-fanout-bad`` failed on release 1.2's,
at 208 endpoints, as it must; ``lp-rtl-same`` found the revision's RTL equal
to the part's.

The port buffer check of that run took only ``sg13g2_buf_*`` cells. The hold
repair had resized ``out_ready``'s buffer on the part into
``sg13g2_dlygate4sd1_1`` (20.5 um from its pin), and ``scan_in[5]`` and
``tg_us_tick`` on the revision into delay buffers (21.1 and 10.5 um). The
check of commit ``611ac97`` counts a delay buffer; run by hand on the same
databases it passed on both and failed on the grade's, at 21 of 59 ports.

The grade's two misses are open. Its insertion of 3.003 ns is at a bank read
capture register behind the grade's later capture clock
(``read_word[18]``), and its ``views-timing`` miss at ``scan_in[8]`` is the
lumped pin capacitance of release 1.3, on an input that the grade's flow
gives no port buffer.

Testbench
---------

The twelve runs passed in every configuration: 505.0 events per 1,000
cycles, ``row_cycles`` 1590.8 (grade 1844.3) and a largest uncontended
turnaround of 102.5 ns (grade 82.5 ns). On release 1.2's RTL, with the
release 1.5 testbench, ``+test=link`` fails with::

   ERROR at 57012.5 ns: lane 2: no event grant within 40 us after its request was lost on the link (header without H)
   ERROR at 57027.0 ns: lane 0: no event grant within 40 us after its request was lost on the link (CRC word damaged)
   ERROR at 151032.2 ns: lane 1: still paused 50 us after out_ready returned, its pause acknowledge was lost on the link (CRC word damaged) at 75388 ns

and ``+test=corewait`` with::

   ERROR at 52067.5 ns: lane 0: the die's limit at 36951 ns, after the core reset at 10010 ns, is not marked in the first trailer after the alignment

The early count's hold case, with the hold taken out (fault K2, end hold),
fails with::

   ERROR at 245357.3 ns: lane 0: the idle at 245351 ns ended the pause 10.3 us before the die's 900 us limit, whose count began with the request lost at 203239 ns
   ERROR at 333810.8 ns: trailer at 238663 ns flags lane 0, which discarded nothing

Hand-off views
--------------

The 137.5 MHz part (``build/r15/handoff/graupel_seq.manifest``, each sha256 cut to 16 characters)::

    graupel_seq.gds              73496012  73f053c884adf477
    graupel_seq.lef                 70167  4f1e37e69d4083a3
    graupel_seq.v                 7340468  616c7b6fc2acce00
    graupel_seq_fast.lib           611384  6da8f6bd93a44671
    graupel_seq_fast.spef        52109304  5dfb05cc14052f54
    graupel_seq_func.sdc            70438  8248f679197ee664
    graupel_seq_scan.sdc            75096  95479ab93b131e35
    graupel_seq_slow.lib           594201  672845b8c05f8c7c
    graupel_seq_slow.spef        52109304  6e70fd38e75b0690
    graupel_seq_typical.lib        611719  27d9fffaa6c31e2a
    graupel_seq_typical.spef     52109303  0cdd877b67a2983c
    lane_timing.rst                 15612  2badd30c23848f7e

The 160 MHz grade (``build/grade160/handoff/graupel_seq.manifest``, each sha256 cut to 16 characters)::

    graupel_seq.gds              75538462  6879f799141dfc2a
    graupel_seq.lef                 79038  9b8af807a4e1f597
    graupel_seq.v                 7473924  738acc22d64b4f7c
    graupel_seq_fast.lib           601311  6e0dc0240ebe4cec
    graupel_seq_fast.spef        53707250  8ea12ed026dec18f
    graupel_seq_func.sdc            73396  e345c91dadd8ccd5
    graupel_seq_scan.sdc            78052  d3282195631215a2
    graupel_seq_slow.lib           607860  0a783104c43af438
    graupel_seq_slow.spef        53707250  820d1cc5f2bf2a24
    graupel_seq_typical.lib        617519  2809f281d1582958
    graupel_seq_typical.spef     53707249  08ddedbf2154c665
    lane_timing.rst                 15612  dfd81ccc56d40cff

The low-power revision (``build/lp/handoff/graupel_seq.manifest``, each sha256 cut to 16 characters)::

    graupel_seq.gds              72725378  3d48cb9780ffb6ef
    graupel_seq.lef                 69778  5db406f66e313c40
    graupel_seq.v                 6997343  9ee93d80a053cf97
    graupel_seq_fast.lib           612535  283a5a83563954ab
    graupel_seq_fast.spef        50363190  8f850168e366fc98
    graupel_seq_func.sdc            71354  393f9c9730701183
    graupel_seq_scan.sdc            75968  5ba0623c4cb6477b
    graupel_seq_slow.lib           591098  d9c4d74993ab8539
    graupel_seq_slow.spef        50363190  19daa09777e9d1a0
    graupel_seq_typical.lib        613970  e5de40b8ff20cd71
    graupel_seq_typical.spef     50363189  48b61596975ba2a0
    lane_timing.rst                 15612  e402017a68d7205e

Not run or not checked
----------------------

The kit's extra DRC rules were not run on the release 1.5 GDS. The lock
check is not applicable in a clone without the locked files beside it. No
run checks the room before the next row slot for a repeated pause grant, the
hold of recovery idles in the last four ticks of a count, or an early count
after a bad burst. The protocol models in ``model/`` were not updated.

