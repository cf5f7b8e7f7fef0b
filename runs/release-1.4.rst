Release 1.4
===========

Release 1.4 adds the low-power revision of the 137.5 MHz part,
``graupel_seq_lp``, beside releases 1.0 to 1.3. It was built by ``make
release`` on a clean clone of commit ``ea61c25``, with ``build/`` a link to
an empty folder, starting at 15:54 on 22 December. The target removes every
earlier result, builds the five layouts and their hand-off views, runs the
sign-off command under the release bars on the five configurations side by
side, three threads each, while the project's own checks run on each
layout, and then times each layout's hand-off views against its sign-off
run and writes the power, hold and clock tree records.

Five sign-off runs side by side took more than the machine's 48 GB. At
16:52 the kernel killed the run of release 1.2 (``graupel_seq-v4``, exit
137) for memory, 25 minutes after it had started its last checks; the
other four ran to their end. That configuration was then run alone under
the release bars on the same clone and build, from 17:39 to 18:35, with
the same command into a folder of its own, which then took the place of the
killed run's folder; ``make views-agreement`` for release 1.2 was run again
on it and passed (+19.3 ps, as in release 1.3.1). The killed run's power
check had ended before it was killed, and the power and hold tables of
this run that read it equal those of the repeated run (38.944 mW). ``make signoff`` now starts at most four sign-off runs at
once (``SIGNOFF_PARALLEL``, commit after ``ea61c25``); that change has not
yet been through a whole release run.

Verdicts
--------

The sign-off command gave SIGNOFF PASS under the release bars on all five
configurations. The lock check is not applicable in a clone without the
locked files beside it.

The low-power revision (``signoff run signoff/graupel_seq_lp.toml -j 3
--release``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    6 of 6 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 386 s
    PASS  crossings    12 of 12 items passed, 421 s
    PASS  grid         7 of 7 items passed, 695 s
    PASS  placement    3 of 3 items passed, 1073 s
    PASS  frozen       4 of 4 items passed, 1109 s
    PASS  routing      6 of 6 items passed, 1297 s
    PASS  power        8 of 8 items passed, 1531 s
    PASS  lvs          11 of 11 items passed, 1909 s
    PASS  bench        20 of 20 items passed, 2184 s
    PASS  antenna      1 of 1 items passed, 2219 s
    PASS  macros       11 of 11 items passed, 2370 s
    PASS  parasitics   3 of 3 items passed, 2441 s
    PASS  electrical   19 of 19 items passed, 2441 s
    PASS  slack        42 of 42 items passed, 2448 s
    PASS  corners      12 of 12 items passed, 2450 s
    PASS  ir           2 of 2 items passed, 2617 s
    PASS  drc          3 of 3 items passed, 2914 s
    PASS  coverage     3 of 3 items passed, 2928 s
    PASS  exceptions   3 of 3 items passed, 3068 s
    PASS  constrained  19 of 19 items passed, 3069 s
    PASS  clocks       40 of 40 items passed, 3069 s
    PASS  sdc          25 of 25 items passed, 3070 s
    PASS  rtl          6 of 6 items passed, 3337 s
    PASS  gatesim      24 of 24 items passed, 3600 s
    PASS  mutants      2 of 2 items passed, 3927 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       10 of 10 items passed, 674 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_events_per_kcycle=505 bench_row_cycles=1590.8 bench_grant_turnaround_ns=102.5
      synth_cells=22906 cell_area_um2=8.7041e+05 power_mw=28.227 period_ns=7.2727
      setup_slack_ns=0.86415 hold_slack_ns=0.11972 timed_endpoints=46353
    SIGNOFF PASS graupel_seq_lp: 31 passed; not applicable: lock, rebuilt, levels

The ``goals`` check holds the specification's power goal: ``power_mw``
28.227 (at most 32) in the window from 20,000 to 145,000 ns. Mutants are
caught at 93.3% (28 of 30) and 95% in control logic, lines and branches
are covered at 99.8% and 99.3%, the ten review faults are each caught by the
twelve runs, and the ``frozen`` check finds no change to ports, pins, pin
order or outline against release 1.2's DEF. The lane port skew reads 0.433
to 0.451 ns at the slow corner (limit 0.5 ns), as close as the grade's.

The other configurations::

    SIGNOFF PASS graupel_seq: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS graupel_seq-w5: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS graupel_seq-v4: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS graupel_seq_160: 31 passed; not applicable: lock, rebuilt, levels

Their figures equal those of release 1.3.1: setup +0.689, +0.689, +0.690
and +0.160 ns, hold +0.115 and +0.131 ns, power 38.76, 38.85, 38.94 and
45.31 mW.

Rebuilt layouts of releases 1.0 to 1.3
--------------------------------------

Releases 1.0 to 1.3 were also built from commit ``ba75939`` (release 1.3.1)
on this machine, in folders of their own, and compared with this run (each
sha256 cut to 16 characters; GDS by ``scripts/gds_records.py``, without
time stamps):

=========================================  ================  ================
File                                       ``ba75939``       this run
=========================================  ================  ================
release 1.0, ``base/6_1_fill.odb``         1af75df2704ac487  1af75df2704ac487
release 1.1, ``eco_w5/6_1_fill.odb``       c1d8871a5ec47f46  c1d8871a5ec47f46
release 1.2, ``eco_v4/6_final.odb``        ed177f91c458ea19  ed177f91c458ea19
release 1.2, ``eco_v4/6_final.def``        6ae5f73c35b667ad  6ae5f73c35b667ad
release 1.2, ``eco_v4/6_final.v``          5347b5f4074619b2  5347b5f4074619b2
grade, ``6_final.odb``                     69ecac3335ef9943  69ecac3335ef9943
grade, ``6_final.def``                     056c368ef6279adc  056c368ef6279adc
grade, ``6_final.v``                       0c7ed9cfc8a39503  0c7ed9cfc8a39503
grade, synthesized netlist                 e482a52a1fdd07ef  e482a52a1fdd07ef
grade, GDS records                         4454b1795e44a88c  4454b1795e44a88c
=========================================  ================  ================

The release 1.0 and 1.1 builds of ``ba75939`` stopped at their routed ECO
databases, which the final databases are written from.

Project checks of the low-power revision
----------------------------------------

Every project check passed on the revision's layout in this run::

    PASS lane-timing: every lane within its spread and offset targets at both corners
    core-skew: skew 0.537 ns (target 0.6), insertion delay 2.660 ns (target 3.0)
    PASS core-skew: skew and insertion delay within their targets
    SCAN PASS 9 chains
    RESET PASS 2100 cycles read
    PASS cell-count: under the ceiling and at the planned utilization
    PASS check-views: every view is present, marked, listed and consistent with the routed database
    PASS views-timing: the timing model is within 20 ps of the block at every port and corner
    PASS views-timing: the timing model is within 50 ps of the block at every port and corner
    PASS port-buffers: every input port drives one buffer within 50 um of its pin
    equivalence: eqcheck exit 0
    lp-rtl-same: the revision's RTL equals release 1.2's
    PASS views-agreement: no endpoint reads more than 50 ps better than sign-off; largest +45.5 ps
      at g_lane[3].u_lane_receiver.u_fifo_read.read_gray[0]$_DFFE_PN0P_/RESET_B (scan fast setup)

and their failing cases failed as they must: the scan flush with chain 6
cut and with the test enable of ``clockgate$_1`` tied low (``SCAN FAIL 1 of
9 chains`` each), and the port buffer check on release 1.2's layout (20 of
59 ports). The views-agreement margin is the smallest of the five layouts
(release 1.2: +19.3 ps), on a recovery check of a lane reset in shift mode.

Worst paths
-----------

From ``make lp-paths`` in this run (each corner on its own extracted
parasitics at sign-off's resistance and capacitance; the two worst classes
of each check)::

    func, slow corner
    setup  SRAM inputs     0.863 ns  ...g_lane[1].u_row_lane_stage.staged -> ...g_buffer[1].u_row_buffer.u_macro/A_ADDR[6]
    setup  bank read       0.872 ns  ...g_lane[3].g_bank[1]...u_macro/B_DOUT[27] -> ...read_word[27]/D
    hold   SRAM inputs     0.278 ns  ...g_lane[2].u_writer.write_data[10] -> ...g_bank[0]...u_macro/A_DIN[10]
    hold   core_clk other  0.292 ns  g_lane[3].u_burst_decoder.assembly[21] -> ...u_write_buffer.g_entry[13].word[11]/D
    func, fast corner
    setup  lane0_clk other 1.106 ns  lane0_data[3] -> g_lane[0]...u_capture.rise_data[3]/D
    setup  lane3_clk other 1.109 ns  lane3_data[0] -> g_lane[3]...u_capture.rise_data[0]/D
    hold   output stream   0.117 ns  u_output_packer.out_data[59] -> out_data[59]
    hold   lane0_clk other 0.120 ns  g_lane[0]...u_grant.lane_grant[1] -> lane0_grant[1]
    scan, slow corner
    setup  lane3_clk other 6.310 ns  lane3_rst_n -> g_lane[3]...u_capture.fall_data[1]/RESET_B
    setup  lane2_clk other 6.821 ns  lane2_rst_n -> g_lane[2]...u_capture.fall_data[2]/RESET_B
    hold   SRAM inputs     0.278 ns  ...g_lane[2].u_writer.write_data[10] -> ...g_bank[0]...u_macro/A_DIN[10]
    hold   core_clk other  0.292 ns  g_lane[3].u_burst_decoder.assembly[21] -> ...u_write_buffer.g_entry[13].word[11]/D
    scan, fast corner
    setup  lane3_clk other 7.820 ns  lane3_rst_n -> g_lane[3]...u_capture.fall_data[1]/RESET_B
    setup  lane2_clk other 8.018 ns  lane2_rst_n -> g_lane[2]...u_capture.fall_data[2]/RESET_B
    hold   output stream   0.117 ns  u_output_packer.out_data[59] -> out_data[59]
    hold   core_clk other  0.125 ns  u_timebase.tick_pending -> ...u_write_buffer.g_entry[9].word[55]/SCD

The enables of the inferred gates are timed at the gates' clock pins:
+1.363 ns of setup at the slow corner and +0.239 ns of hold at the fast
corner over the 342 ``core_clk`` gates (+19.8 ns and +0.46 ns for the four
on ``ring_clk``), against +1.376 and +0.381 ns for the RTL's ``core_clk``
gates.

Records
-------

``make lp-records`` ran sign-off's power check alone on release 1.2 in the
goal's window (40.379 mW) and on the revision over the whole run
(26.409 mW), then the tables of the run record *Low-power revision,
layout and power*, whose figures equal this run's. Over the whole workload
run the revision reads 26.41 mW against release 1.2's 38.94 mW.

Hand-off views of the low-power revision
----------------------------------------

``build/lp/handoff/graupel_seq.manifest`` of this run, with each sha256 cut
to 16 characters::

    graupel_seq.gds              71470018  9ad04325063c98d3
    graupel_seq.lef                 70438  6abf78a5cfd71be1
    graupel_seq.v                 6990197  98bd8295265d21ff
    graupel_seq_fast.lib           616947  033cfd46494455f8
    graupel_seq_fast.spef        49674801  77cefa90f95bfae0
    graupel_seq_func.sdc            72266  bf05077dd22d3c6e
    graupel_seq_scan.sdc            76890  d49fa63a1fa66a7b
    graupel_seq_slow.lib           605381  c994039afc6f4f84
    graupel_seq_slow.spef        49674801  9bb1f867cec67735
    graupel_seq_typical.lib        619547  47c219fd56150705
    graupel_seq_typical.spef     49674800  13610961fb30b661
    lane_timing.rst                 15612  28eea5f7ccad0917

The kit's extra DRC rules on the revision
-----------------------------------------

The release bars leave out the kit's extra DRC rules for a design of over
10,000 cells. For the revision they were run by hand on its GDS, whose
records equal this run's (``scripts/gds_records.py``), as for the grade.

``make lp-extra-rules-strips`` cut strips 40 um wide around each of the four
tile borders and ran the deck on them without tiles, in deep mode, from
18:16 to 18:49. The check failed::

    border-markers: strip at 370.4 um: 2130 markers at its cut edges, {'pSD.d': 0, 'pSD.d1': 0, 'pSD.e': 1} of the tiled run's rules, 0 within 2.0 um of the border
    border-markers: strip at 870.4 um: 3850 markers at its cut edges, {'pSD.d': 0, 'pSD.d1': 0, 'pSD.e': 0} of the tiled run's rules, 0 within 2.0 um of the border
    border-markers: strip at 1370.4 um: 2433 markers at its cut edges, {'pSD.d': 0, 'pSD.d1': 0, 'pSD.e': 0} of the tiled run's rules, 0 within 2.0 um of the border
    border-markers: strip at 1870.4 um: 2963 markers at its cut edges, {'pSD.d': 0, 'pSD.d1': 0, 'pSD.e': 0} of the tiled run's rules, 0 within 2.0 um of the border
    FAIL border-markers: a marker of the tiled run came back

The one pSD.e marker of the first strip is the polygon (350.399, 373.48) to
(350.585, 374.04), which touches the strip's own west cut at x 350.4, like
the strip's thousands of markers of other rules, and lies 20 um from the
tile border at 370.4 um. No marker of any rule lies within 2 um of a tile
border. The check counts the tiled run's rules anywhere in a strip, so it
fails on it; whether the whole layout has a pSD.e fault there is for the
tiled run to say. The check stays as it is, and the item stays open.

The tiled run (``make lp-extra-rules``, tiles of 500 um with 30 um borders
on eight threads) started at 17:29, after a first start at 15:09 had been
killed for memory beside the release run, and finished at 19:37 in 127
minutes (18 GB at the end)::

    2026-12-22 19:37:04 +0000: Memory Usage (18231736K) : KLayout DRC run for maximum ruleSet completed in 7639.91 seconds
    markers: pSD.d 212
    markers: 212 in 1 of 272 rules

271 of the 272 rules flag nothing, pSD.e among them, so the strip's pSD.e
marker at its cut edge has no counterpart in the whole layout.
``make lp-tile-markers`` puts every pSD.d marker within 1 um of a tile
border, as on release 1.2 and the grade::

    tile-markers: pSD.d: 102 within 1.0 um of the border at 370.4 um
    tile-markers: pSD.d: 5 within 1.0 um of the border at 870.4 um
    tile-markers: pSD.d: 3 within 1.0 um of the border at 1370.4 um
    tile-markers: pSD.d: 102 within 1.0 um of the border at 1870.4 um
    PASS tile-markers: all 212 markers lie within 1.0 um of a tile border

The strips show no pSD.d marker, so those markers come from the tiles.
Nothing in the layout was changed for them. No untiled run of the whole
die was made.

CI
--

``.ci/run`` passed on a clean clone of ``ea61c25`` with an empty ``HOME`` in
1,046 s (17.4 minutes), while this release run shared the machine. The
low-power revision's lock, design file and bench, its RTL comparison, and
its flow through placement with equivalence of the placed netlist run in a
fourth group beside the other three.

What was not checked
--------------------

* The revision's power has no figure outside functional mode at the typical
  corner, and glitch power is left out (run record *Low-power revision,
  layout and power*).
* The asynchronous assertion of a lane flush into the enables of inferred
  gates is covered by no timing check (review row Q9, open).
* ``make signoff`` with at most four sign-off runs at once was not run in
  full.
