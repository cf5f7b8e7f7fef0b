Release 1.0
===========

Release 1.0 was built by ``make release`` on a clean clone of commit
``55723f9``, with ``build/`` a link to an empty folder, at 23:49. The target
removes every earlier result, runs the flow from synthesis to GDS and the
hand-off views (flow run of 23:52), runs the sign-off command under the release
bars (``signoff run signoff/graupel_seq.toml -j 8 --release``) and then the
project's own checks. It took 31 minutes on 15 cores and ended with exit 0. The
commit that carries this record differs from ``55723f9`` only in ``README.md``,
``runs/`` and ``doc/integration.rst``, which the build does not read.

The layout is the one of the sign-off run of 23:21 in the working tree: the
final DEF and netlist of both builds are equal byte for byte. Their GDS files
differ in 2,082 bytes, which are the creation dates of the library and of its
346 structures.

Verdict
-------

::

    PASS  bench        19 of 19 items passed, 287 s
    PASS  slack        42 of 42 items passed, 324 s
    PASS  mutants      2 of 2 items passed, 1251 s
    PASS  drc          3 of 3 items passed, 1309 s
    PASS  lvs          11 of 11 items passed, 1349 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 130 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS graupel_seq: 30 passed; not applicable: lock, frozen, rebuilt, levels
    PASS lane-timing: every lane within its spread and offset targets at both corners
    PASS core-skew: skew and insertion delay within their targets
    PASS cell-count: under the ceiling and at the planned utilization
    PASS check-views: every view is present, marked, listed and consistent with the routed database
    PASS views-timing: the timing model is within 20 ps of the block at every port and corner
    PASS views-timing: the timing model is within 50 ps of the block at every port and corner

``scan-flush`` ended with ``SCAN PASS 9 chains`` and ``reset-check`` with
``RESET PASS``. The pending list is empty, and the report lists no check as not
run. The lock check is not applicable in a clone, because the locked files are
not beside it; it passed in the run of 23:21 in the working tree, and CI's
``make ci`` on a clean clone of ``55723f9`` passed in 9 minutes 45 seconds.

Figures
-------

==============================================  ==================  ==================
Figure                                          third run (20:01)   release 1.0
==============================================  ==================  ==================
setup slack, ``func``, slow corner              +0.619 ns           +0.689 ns
setup slack, ``scan``, slow corner              +6.505 ns           +6.764 ns
hold slack, every mode and corner               +0.112 ns           +0.115 ns
hold slack, ``func``, fast corner               +0.112 ns           +0.130 ns
``core_clk`` insertion, slow corner             2.978 ns            2.546 ns
``core_clk`` skew, register and SRAM pins       0.311 ns            0.420 ns
lane capture spread, slow corner                0.128 to 0.134 ns   0.127 to 0.134 ns
data less clock, both corners                   -0.290 to -0.033    -0.268 to -0.035
static IR drop                                  0.20%               0.11%
power, workload run, typical corner             38.8 mW             38.8 mW
cell area, fill aside                           877,742 um2         894,281 um2
synthesized cells                               26,387              26,387
placed cells, fill aside                        -                   43,541
line and branch coverage                        99.8%, 99.3%        99.8%, 99.3%
mutants caught, all and control                 86.7%, 90%          90%, 95%
review faults caught                            -                   7 of 7
largest uncontended grant turnaround            92.5 ns (181)       102.5 ns (1,491)
events per 1,000 core cycles                    505.0               505.0
core cycles between row packets                 1590.8              1590.8
Liberty model against the block                 -                   within 5.0 ps
==============================================  ==================  ==================

The hold figure includes the removal checks of the resets; the worst is the
shift-mode removal of ``lane2_rst_n`` at the fast corner. The skew grew
because the SRAM clock pins now hang one level above the leaves, which the
plan allows (run record *Core clock insertion delay*). The cell area includes
the 408 spare cells (run record *Spare cells*). The Liberty figure is the
largest difference of a port slack between the model and the block, with no
driving cell on the inputs, over 151 ports at each corner; with the
constraints' ``sg13g2_buf_4`` drivers it is 25.9 ps, within the 50 ps allowed
for that case.

Lane timing report
------------------

From ``lane_timing.rst`` of the release (times in ns)::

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

``graupel_seq.manifest`` of the release, written by ``make handoff``. Every
text view names commit ``55723f9855b7`` and flow run 2026-12-20 23:52:14 UTC in
its first line.

==========================  ==========  ================================================================
File                        Bytes       sha256
==========================  ==========  ================================================================
graupel_seq.gds             73,819,180  faa6aa0e74b95ed0816e6a9858a72bd223a018aae228c583cef1b42c919de357
graupel_seq.lef             79,040      c45e3ce692d0f9fcede80ae25b2337e14333c7851464adc5f60ee4b36ba8d759
graupel_seq.v               7,335,725   0a1ea574c6b3a45bf88127368b450c32181be71a685d8f5da821886c0d2f9306
graupel_seq_slow.lib        613,981     0fce75d53938de58fa8d24b7bb89dee9adc8dca2cee4e4a092fffae17ad1e574
graupel_seq_typical.lib     615,147     75ba8f2f4e4ce6f2d7d934afca2fb47c4a58a515ce2da11b6a028c265833f583
graupel_seq_fast.lib        617,689     2d95123e457c109a02a4d5a9a2387f7713677c94ef5a317f85f3b62a5d3f5ae8
graupel_seq_slow.spef       62,459,527  9bb397d2ffcd8610a899d2e104d6859c9cb7e4b46e778d0222c3fde1de20df72
graupel_seq_typical.spef    62,459,635  398fcf46c6e1cea12adc46103a81cc176a91242fdf052cef246e00bfc830d0cd
graupel_seq_fast.spef       62,459,572  e4f286edf98b7f1863bbced90d68009ff850bbceab2774703679aceb54f65882
graupel_seq_func.sdc        71,642      de802a4809cae3201c27c34ed90b1122cb2b1d2d488c6349d85314365ece7f65
graupel_seq_scan.sdc        76,284      8cdaf3fa51f6739c7e502e7cd8c00b5bd4d653a14015b5df3b1b44498f64a4e1
lane_timing.rst             15,541      9d70c686d2e286041fdc0de3fa56961688c1dd801e22f9de24deab7b39781e3f
==========================  ==========  ================================================================

The views are built files and are not committed. ``make release`` on a clean
clone of the release commit writes them again, with equal contents apart from
the GDS dates and the first line of each view.

The kit's extra DRC rules
-------------------------

The release bars leave out the kit's extra DRC rules for a design of over
10,000 cells. They were run under the sign-off command's DRC check with
``extra_rules`` set, in a configuration kept outside the repository, twice:
on the GDS of the layout of 19:49 (from 21:26) and on the GDS of the release
layout of 22:38 (from 22:56, sha256 ``db249059...``, the same DEF as the
release). The check runs the extra rules flat on one core. Both times the
main rules, the well rules and the comparison of the GDS with the database
passed, and the extra rules' run had not finished when the check's limit of
180 minutes ran out, so the check ended with an error::

    ERROR drc          2 of 3 items passed, 11199 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

The kit's full deck (main and extra rules) was then started by hand on the
release layout's GDS in deep mode at 00:56. It had used 104 minutes of one core and not finished at
02:29, when this record was written. The extra rules are therefore not checked on release 1.0, and are
left to the chip's full-chip DRC.

Not run
-------

* The kit's density rules and metal fill. The GDS has no fill.
* The SRAMs' insides in DRC and LVS: they are the kit's black boxes and are
  compared at their pins. Their timing rests on the kit's Liberty models.
* IR drop with the chip's grid or bumps, dynamic drop and electromigration.
  The static drop was analysed with every TopMetal2 pin as an ideal supply.
* Scan capture timing and ATPG. Only shift is timed and simulated.
* The protocol models (``make model``), which are not part of the release
  target; their last results are in the README in ``model/``.
