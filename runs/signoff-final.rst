Third full sign-off run
=======================

After the protocol models showed that a core reset could lose a lane's
request (counterexample M2 of the review table), the scheduler was changed to
send each lane an idle grant after a core reset and to ignore requests that
meet a pause (commit ``5d8f091``). The flow was rerun from synthesis, and the
third run of the sign-off command with every check, started at 20:01 with
eight cores, took 19 minutes and gave SIGNOFF PASS: 29 checks passed, and
frozen, rebuilt, levels, faults and record had nothing to judge. Its figures
replace those of the second run in ``runs/signoff.csv``.

::

    PASS  slack        42 of 42 items passed, 328 s
    PASS  power        8 of 8 items passed, 577 s
    PASS  ir           2 of 2 items passed, 781 s
    PASS  mutants      2 of 2 items passed, 1055 s
    PASS  drc          3 of 3 items passed, 1078 s
    PASS  lvs          11 of 11 items passed, 1104 s
    SIGNOFF PASS graupel_seq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==============  ==============
Figure                                 second run      third run
=====================================  ==============  ==============
synthesized cells                      26,409          26,387
setup WNS, func, slow (ns)             +0.453          +0.619
setup WNS, scan, slow (ns)             +6.613          +6.505
hold WNS, fast (ns)                    +0.121          +0.112
core_clk latency, sign-off (ns)        2.080           2.749
clock skew, sign-off's figure (ns)     0.485           0.485
power, workload run (mW)               38.1            38.8
static IR drop (%)                     0.077           0.203
cell area (um2)                        874,123         877,742
DRC markers                            0               0
=====================================  ==============  ==============

The project's own checks on the same layout passed: ``lane-timing`` (spread
0.128 to 0.134 ns at the slow corner and 0.053 to 0.055 ns at the fast one,
data less clock -0.290 to -0.081 ns and -0.121 to -0.033 ns), ``core-skew``
(0.311 ns over register and SRAM clock pins, insertion 2.978 ns against
3.0 ns), ``scan-flush`` (9 of 9 chains), ``reset-check`` and ``cell-count``
(26,387 cells, 52.26 % at the floorplan).

The insertion delay now lies 22 ps inside its 3.0 ns target, against 0.66 ns
in the second run. It rose with the new synthesis and placement; the tree's
paths were not analysed yet. It is met, but with little margin.

A ``make signoff`` from a clean clone of commit ``054d1ad`` then rebuilt
everything from the committed files and gave SIGNOFF PASS with 30 checks,
record among them (every main figure within 2% of ``runs/signoff.csv``), and
all five project checks passed, in 21 minutes.

Not checked
-----------

The kit's extra DRC rules and the density rules were not run. The SRAMs are
black boxes to DRC and LVS, and their timing rests on the kit's Liberty views.
The IR drop is fed over the TopMetal2 pin shapes as ideal supplies, so it shows
the block's own share only.
