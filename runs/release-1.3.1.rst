Release 1.3.1
=============

Release 1.3.1 was built by ``make release`` on a clean clone of commit
``8263b3b``, with ``build/`` a link to an empty folder, at 03:28 on
22 December. The target removes every earlier result, builds the four
layouts of releases 1.0, 1.1, 1.2 and the 160 MHz grade and their hand-off
views as for release 1.3, runs the sign-off command under the release bars
on the four configurations side by side, three threads each, while the
project's own checks run on each layout, and then times each layout's
hand-off views against its sign-off run. It took 98 minutes on 15
cores and ended with exit 2, because one project check failed (below).

Verdicts
--------

The sign-off command gave SIGNOFF PASS under the release bars on all four
configurations. The lock check is not applicable in a clone without the
locked files beside it. The times are those of four runs side by side on
three threads each.

Release 1.0 (``signoff run signoff/graupel_seq.toml -j 3 --release``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    6 of 6 items passed, 67 s
    PASS  placement    3 of 3 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 241 s
    PASS  crossings    12 of 12 items passed, 254 s
    PASS  antenna      1 of 1 items passed, 279 s
    PASS  grid         7 of 7 items passed, 364 s
    PASS  coverage     3 of 3 items passed, 1762 s
    PASS  lvs          11 of 11 items passed, 2105 s
    PASS  routing      6 of 6 items passed, 2136 s
    PASS  bench        19 of 19 items passed, 2154 s
    PASS  macros       11 of 11 items passed, 2196 s
    PASS  power        8 of 8 items passed, 2287 s
    PASS  parasitics   3 of 3 items passed, 2531 s
    PASS  electrical   19 of 19 items passed, 2531 s
    PASS  slack        42 of 42 items passed, 2535 s
    PASS  corners      12 of 12 items passed, 2537 s
    PASS  ir           2 of 2 items passed, 2540 s
    PASS  rtl          6 of 6 items passed, 2801 s
    PASS  constrained  19 of 19 items passed, 2996 s
    PASS  exceptions   3 of 3 items passed, 2996 s
    PASS  clocks       40 of 40 items passed, 2996 s
    PASS  sdc          25 of 25 items passed, 2997 s
    PASS  drc          3 of 3 items passed, 3274 s
    PASS  gatesim      22 of 22 items passed, 3312 s
    PASS  mutants      2 of 2 items passed, 3576 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 376 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS graupel_seq: 30 passed; not applicable: lock, frozen, rebuilt, levels

Release 1.1 (``signoff run signoff/graupel_seq_w5.toml -j 3 --release``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    6 of 6 items passed, 64 s
    PASS  crossings    12 of 12 items passed, 518 s
    PASS  placement    3 of 3 items passed, 717 s
    PASS  frozen       7 of 7 items passed, 919 s
    PASS  grid         7 of 7 items passed, 1269 s
    PASS  macros       11 of 11 items passed, 2166 s
    PASS  lvs          11 of 11 items passed, 2179 s
    PASS  electrical   19 of 19 items passed, 2378 s
    PASS  parasitics   3 of 3 items passed, 2382 s
    PASS  slack        42 of 42 items passed, 2387 s
    PASS  corners      12 of 12 items passed, 2389 s
    PASS  routing      6 of 6 items passed, 2894 s
    PASS  antenna      1 of 1 items passed, 2966 s
    PASS  drc          3 of 3 items passed, 3124 s
    PASS  bench        20 of 20 items passed, 3149 s
    PASS  coverage     3 of 3 items passed, 3205 s
    PASS  rtl          6 of 6 items passed, 3213 s
    PASS  power        8 of 8 items passed, 3214 s
    PASS  equiv        6 of 6 items passed, 3226 s
    PASS  exceptions   3 of 3 items passed, 3353 s
    PASS  clocks       40 of 40 items passed, 3354 s
    PASS  constrained  19 of 19 items passed, 3354 s
    PASS  sdc          25 of 25 items passed, 3354 s
    PASS  ir           2 of 2 items passed, 3389 s
    PASS  gatesim      24 of 24 items passed, 3419 s
    PASS  mutants      2 of 2 items passed, 3701 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 101 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS graupel_seq-w5: 31 passed; not applicable: lock, rebuilt, levels

Release 1.2 (``signoff run signoff/graupel_seq_v4.toml -j 3 --release``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    6 of 6 items passed, 67 s
    PASS  grid         7 of 7 items passed, 416 s
    PASS  frozen       11 of 11 items passed, 835 s
    PASS  placement    3 of 3 items passed, 1096 s
    PASS  equiv        6 of 6 items passed, 1100 s
    PASS  parasitics   3 of 3 items passed, 1544 s
    PASS  electrical   19 of 19 items passed, 1544 s
    PASS  slack        42 of 42 items passed, 1548 s
    PASS  corners      12 of 12 items passed, 1548 s
    PASS  lvs          11 of 11 items passed, 2122 s
    PASS  crossings    12 of 12 items passed, 2284 s
    PASS  power        8 of 8 items passed, 2368 s
    PASS  exceptions   3 of 3 items passed, 2786 s
    PASS  constrained  19 of 19 items passed, 2787 s
    PASS  clocks       40 of 40 items passed, 2787 s
    PASS  sdc          25 of 25 items passed, 2787 s
    PASS  antenna      1 of 1 items passed, 2924 s
    PASS  ir           2 of 2 items passed, 3017 s
    PASS  drc          3 of 3 items passed, 3071 s
    PASS  routing      6 of 6 items passed, 3219 s
    PASS  bench        20 of 20 items passed, 3232 s
    PASS  macros       11 of 11 items passed, 3242 s
    PASS  coverage     3 of 3 items passed, 3245 s
    PASS  gatesim      24 of 24 items passed, 3427 s
    PASS  rtl          6 of 6 items passed, 3469 s
    PASS  mutants      2 of 2 items passed, 3702 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       2 of 2 items passed, 255 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS graupel_seq-v4: 31 passed; not applicable: lock, rebuilt, levels

Release 1.3, the 160 MHz grade (``signoff run signoff/graupel_seq_160.toml -j 3 --release``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    6 of 6 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  crossings    12 of 12 items passed, 403 s
    PASS  frozen       4 of 4 items passed, 1322 s
    PASS  placement    3 of 3 items passed, 2070 s
    PASS  routing      6 of 6 items passed, 2561 s
    PASS  drc          3 of 3 items passed, 2800 s
    PASS  grid         7 of 7 items passed, 2906 s
    PASS  parasitics   3 of 3 items passed, 2941 s
    PASS  electrical   19 of 19 items passed, 2941 s
    PASS  slack        42 of 42 items passed, 2946 s
    PASS  corners      12 of 12 items passed, 2947 s
    PASS  bench        20 of 20 items passed, 2948 s
    PASS  antenna      1 of 1 items passed, 2988 s
    PASS  macros       11 of 11 items passed, 3000 s
    PASS  coverage     3 of 3 items passed, 3001 s
    PASS  power        8 of 8 items passed, 3073 s
    PASS  lvs          11 of 11 items passed, 3134 s
    PASS  rtl          6 of 6 items passed, 3134 s
    PASS  ir           2 of 2 items passed, 3268 s
    PASS  exceptions   3 of 3 items passed, 3412 s
    PASS  constrained  19 of 19 items passed, 3412 s
    PASS  clocks       40 of 40 items passed, 3412 s
    PASS  sdc          25 of 25 items passed, 3413 s
    PASS  gatesim      24 of 24 items passed, 3429 s
    PASS  mutants      2 of 2 items passed, 3731 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       11 of 11 items passed, 668 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS graupel_seq_160: 31 passed; not applicable: lock, rebuilt, levels

The sign-off figures equal those of release 1.3: setup +0.689, +0.689,
+0.690 and +0.160 ns in functional mode at the slow corner, hold +0.115 and
+0.131 ns, power 38.76, 38.85, 38.94 and 45.31 mW. The testbench figures
are unchanged (505.0 events per 1,000 cycles, ``row_cycles`` 1590.8 and
1844.3, turnaround 102.5 and 82.5 ns), mutants are caught at 93.3% in every
configuration (control 95%), and the grade's eleven faults are caught in the
twelve runs, S4 by ``resets``.

Project checks
--------------

Each of the four layouts, each with the chain lengths of its own netlist
and its own corners' parasitics at sign-off's resistance and capacitance::

    PASS lane-timing: every lane within its spread and offset targets at both corners
    PASS core-skew: skew and insertion delay within their targets
    SCAN PASS 9 chains
    RESET PASS 2100 cycles read
    PASS cell-count: under the ceiling and at the planned utilization
    PASS check-views: every view is present, marked, listed and consistent with the routed database
    PASS views-timing: the timing model is within 20 ps of the block at every port and corner

``views-timing`` with the constraints' driving cells passed on releases 1.0
to 1.2 (within 31.1 ps) and failed on the grade at one port::

    views-timing: slow: scan_in[8] setup slack 3.792 ns in the block, 3.739 ns in the model
    views-timing: slow setup: worst difference -52.7 ps at scan_in[8]
    views-timing: slow hold: worst difference +46.3 ps at scan_in[8]
    FAIL views-timing: 1 differences beyond 50 ps or unmatched

The model lumps the wire and antenna diode of ``scan_in[8]`` into one pin
capacitance, which the ``sg13g2_buf_4`` driver then sees without the
wire's resistance. With the capacitance now scaled by 1.12 at the slow
corner, that error passes the project's tolerance of 50 ps, where the views
of release 1.3 read it within 26 ps. Without driving cells every port of
the grade agrees within 4.2 ps. The miss stays in the check, and it is the
only reason for the target's exit status.

The clock figures, on sign-off's parasitics:

===========  =================  ===============  =================  =================  ===================
Layout       ``core_clk`` skew  Insertion delay  Lane spread, slow  Lane spread, fast  Data less clock
===========  =================  ===============  =================  =================  ===================
release 1.0  0.485 ns           2.728 ns         0.130 to 0.134 ns  0.051 to 0.053 ns  -0.271 to -0.034 ns
release 1.1  0.486 ns           2.729 ns         0.130 to 0.134 ns  0.051 to 0.053 ns  -0.271 to -0.034 ns
release 1.2  0.490 ns           2.735 ns         0.130 to 0.134 ns  0.052 to 0.053 ns  -0.271 to -0.034 ns
grade        0.541 ns           2.632 ns         0.122 to 0.144 ns  0.049 to 0.059 ns  -0.298 to -0.036 ns
===========  =================  ===============  =================  =================  ===================

On the flow's own extraction, release 1.3 had recorded 0.419 ns and 2.546 ns
for release 1.2 and 0.487 ns and 2.472 ns for the grade. The checks of the
two changes, the benches and the grade's own passed, and each failing case
failed as it must::

    PASS layer-diff: only metal and via layers differ            (1.1 against 1.0, 1.2 against 1.1 and 1.0)
    eco-layers-bad: the comparison failed on the moved cell, as it must
    extra-rules-bad: the count failed on the report with a marker, as it must
    tile-markers-bad: the check failed on the marker away from the borders, as it must
    v4-scan-flush-bad: the flush failed on the chain with a link left out, as it must
    limit-probe: PASS, 12 placements in the cycles intended     (release 1.2 and the grade)
    flush-probe: PASS, 4 lane resets met an event of the cut burst at the aligner   (release 1.0 and the grade)
    scan-flush-bad: the flush failed on the broken chain, as it must   (the grade)
    views-agreement-bad: the comparison failed on the light parasitics, as it must

and ``make grade-equivalence`` proved the grade's final netlist equivalent to
its RTL (exit 0). With the credit probe, 83 requests of release 1.2's twelve
runs and 76 of the grade's stay undecided (84 and 76 in release 1.3), and
the largest turnaround is 102.5 and 82.5 ns.

Views against sign-off
----------------------

``views-agreement`` ran on each layout once the sign-off command had ended,
against that command's slack of this run::

    PASS views-agreement: no endpoint reads more than 50 ps better than sign-off; largest +12.3 ps   (release 1.0)
    PASS views-agreement: no endpoint reads more than 50 ps better than sign-off; largest +12.2 ps   (release 1.1)
    PASS views-agreement: no endpoint reads more than 50 ps better than sign-off; largest +19.3 ps   (release 1.2)
    PASS views-agreement: no endpoint reads more than 50 ps better than sign-off; largest +23.2 ps   (grade)

Release 1.2 (``build/eco/v4/checks/views/agreement/summary.rst``, generated
by ``scripts/views_agreement.py``):

===================  =========  ==================  ===============  =====================  ======================  ==============================================================================
Mode, corner, check  Endpoints  Sign-off worst, ns  Views worst, ns  Median difference, ps  Largest difference, ps  At
===================  =========  ==================  ===============  =====================  ======================  ==============================================================================
func slow setup      22,841     0.690               0.689            +0.0                   +12.0                   ``g_lane[0].u_burst_decoder.remaining[1]$_DFFE_PN0P_/RESET_B``
func slow hold       22,696     0.339               0.339            +0.1                   +11.4                   ``u_event_store.g_lane[3].g_bank[1].u_bank_control.read_word[30]$_DFF_PN0_/D``
func typical setup   22,841     1.044               1.044            +0.0                   +15.1                   ``u_timebase.frame_in$_DFF_PN0_/D``
func typical hold    22,696     0.238               0.238            +0.1                   +5.8                    ``u_event_store.g_lane[3].g_bank[1].u_bank_control.read_word[29]$_DFF_PN0_/D``
func fast setup      22,841     1.105               1.105            +0.0                   +17.9                   ``u_timebase.frame_in$_DFF_PN0_/D``
func fast hold       22,696     0.130               0.130            +0.0                   +5.8                    ``g_lane[3].u_lane_receiver.u_capture.fall_data[0]$_DFF_PN0_/SCD``
scan slow setup      22,826     6.762               6.770            +0.0                   +12.2                   ``g_lane[0].u_burst_decoder.request_count[4]$_DFFE_PN0P_/RESET_B``
scan slow hold       22,696     0.339               0.339            +0.1                   +11.4                   ``u_event_store.g_lane[3].g_bank[1].u_bank_control.read_word[30]$_DFF_PN0_/D``
scan typical setup   22,826     7.543               7.545            +0.0                   +17.9                   ``u_event_store.g_lane[2].u_write_buffer.read_index[2]$_DFFE_PN0P_/RESET_B``
scan typical hold    22,696     0.205               0.205            +0.0                   +5.8                    ``u_event_store.g_lane[3].g_bank[1].u_bank_control.read_word[29]$_DFF_PN0_/D``
scan fast setup      22,826     7.984               7.982            +0.0                   +19.3                   ``g_lane[2].u_lane_receiver.u_fifo_read.read_gray[1]$_DFFE_PN0P_/RESET_B``
scan fast hold       22,696     0.115               0.118            +0.0                   +4.9                    ``g_lane[1].u_lane_receiver.u_grant.lane_grant[1]$_DFFE_PN0P_/RESET_B``
===================  =========  ==================  ===============  =====================  ======================  ==============================================================================

The grade's table is in the run record *Hand-off views against sign-off*,
and equals this run's. Each layout's table of classes is in
``views/agreement/classes.tsv`` of its checks folder.

Rebuilt layouts
---------------

Against the release 1.3 build (commit ``46f4be7``), the final database,
DEF and netlist of each of the four layouts and the four synthesized
netlists have the same sha256, and the GDS files have the same records
without their time stamps (``scripts/gds_records.py``, 346 structures for
releases 1.0 to 1.2 and 345 for the grade). The hand-off SPEF and Liberty
views differ, since they are extracted and timed anew. The hold buffer and
power tables of this run (``make hold-buffers``, ``make power-groups``)
equal those of the run records *Hold buffers of the 160 MHz grade* and
*Power by group*.

Hand-off manifest of the grade
------------------------------

``build/grade160/handoff/graupel_seq.manifest`` of this run (commit
``8263b3b``, flow run 03:45), with each sha256 cut to 16 characters::

    graupel_seq.gds            75570388  fb85eb5320f610a7
    graupel_seq.lef               74840  64e7ee495a30030e
    graupel_seq.v               7338854  a4621b36aaef8314
    graupel_seq_fast.lib         607815  5e0c599350513e8e
    graupel_seq_fast.spef      53298015  b1f802b6ce7c5cd6
    graupel_seq_func.sdc          72862  c26e38b6980f9a34
    graupel_seq_scan.sdc          77500  27a4bbc1c76da81d
    graupel_seq_slow.lib         605642  fcaec0688b0fb7ee
    graupel_seq_slow.spef      53298015  ab918ac6808f9a35
    graupel_seq_typical.lib      612015  461baae7c06488f1
    graupel_seq_typical.spef   53298014  267add239c96b7dd
    lane_timing.rst               15612  0aa90857c7d11bd5

The kit's extra DRC rules on the grade
--------------------------------------

The release bars leave out the kit's extra DRC rules for a design of over
10,000 cells. For the grade they were run by hand with ``make
grade-extra-rules`` on the grade's GDS of the release 1.3 run, whose records
equal this run's (``scripts/gds_records.py``), in tiles of 500 um with 30 um
borders on eight threads, as for releases 1.1 and 1.2. It started at 00:42
and finished at 02:44 on 22 December, in 122 minutes, beside other jobs
(18 GB at the end)::

    2026-12-22 02:44:34 +0000: Memory Usage (18240808K) : KLayout DRC run for maximum ruleSet completed in 7324.53 seconds
    markers: pSD.d 228
    markers: 228 in 1 of 272 rules

271 of the 272 rules flag nothing. ``make grade-tile-markers`` puts every
marker within 1 um of one of the four vertical tile borders::

    tile-markers: pSD.d: 107 within 1.0 um of the border at 370.4 um
    tile-markers: pSD.d: 8 within 1.0 um of the border at 870.4 um
    tile-markers: pSD.d: 7 within 1.0 um of the border at 1370.4 um
    tile-markers: pSD.d: 106 within 1.0 um of the border at 1870.4 um
    PASS tile-markers: all 228 markers lie within 1.0 um of a tile border

``make grade-extra-rules-strips`` then cut strips 40 um wide around each
border from the same GDS and ran the deck on them without tiles, in deep
mode, four strips side by side on three threads each, from 02:06 to 02:26::

    border-markers: strip at 370.4 um: 2133 markers at its cut edges, {'pSD.d': 0, 'pSD.d1': 0, 'pSD.e': 0} of the tiled run's rules, 0 within 2.0 um of the border
    border-markers: strip at 870.4 um: 3838 markers at its cut edges, {'pSD.d': 0, 'pSD.d1': 0, 'pSD.e': 0} of the tiled run's rules, 0 within 2.0 um of the border
    border-markers: strip at 1370.4 um: 2383 markers at its cut edges, {'pSD.d': 0, 'pSD.d1': 0, 'pSD.e': 0} of the tiled run's rules, 0 within 2.0 um of the border
    border-markers: strip at 1870.4 um: 3110 markers at its cut edges, {'pSD.d': 0, 'pSD.d1': 0, 'pSD.e': 0} of the tiled run's rules, 0 within 2.0 um of the border
    PASS border-markers: no marker of the tiled run comes back without tiles

The markers therefore come from the tiles, as on releases 1.1 and 1.2, and
nothing in the layout was changed for them. The grade flags pSD.d alone,
where release 1.2 also flagged pSD.d1 and pSD.e, because its cells lie
differently along the borders. The strips' own markers of other rules lie at
their cut edges, where shapes are cut. No untiled run of the whole die was
made.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit ``8263b3b``, with an empty ``HOME``,
passed in 990 s (16.5 minutes) while this release run shared the machine.
Its three groups ran side by side. On a clean clone of commit ``1bf47dc``,
which adds only documents, it passed in 887 s (14.8 minutes) with the
machine otherwise idle. A clone of commit ``4bf7ed6``, which has the same
groups without the flush probe benches, passed in 528 s beside the extra
DRC rules' run.

Not checked
-----------

* The ``views-timing`` miss of the grade above.
* The extra DRC rules were run on the grade's GDS of release 1.3, whose
  records equal this run's, not on this run's file.
