Second full sign-off run
========================

The second run of the sign-off command with every check, on the layout
rerouted with Metal1 kept off the SRAM edges (commit ``ea5b4ed``, RTL
unchanged since ``a4cd482``), started at 19:22 with eight cores and took 18
minutes. It gave SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels,
faults and record had nothing to judge. Its figures were written to
``runs/signoff.csv`` with ``--record``.

::

    PASS  slack        42 of 42 items passed, 266 s
    PASS  power        8 of 8 items passed, 486 s
    PASS  lvs          11 of 11 items passed, 991 s
    PASS  mutants      2 of 2 items passed, 1000 s
    PASS  drc          3 of 3 items passed, 1036 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS graupel_seq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==============  ==============
Figure                                 first run       second run
=====================================  ==============  ==============
M1.e markers                           4               0
setup WNS, func, slow (ns)             +0.412          +0.453
hold WNS, func, fast (ns)              +0.119          +0.121
setup WNS, scan, slow (ns)             +6.609          +6.613
core_clk latency, slow (ns)            -               2.080
clock skew, sign-off's figure (ns)     -               0.485
power, workload run (mW)               38.1            38.1
static IR drop (%)                     -               0.077
cell area (um2)                        877,950         874,123
=====================================  ==============  ==============

The project's own checks on the same layout passed: ``lane-timing`` (spread
0.121 to 0.141 ns at the slow corner, data less clock -0.328 to -0.038 ns),
``core-skew`` (0.394 ns over 8,192 register and 18 SRAM clock pins, insertion
2.344 ns), ``scan-flush`` (9 of 9 chains), ``reset-check`` and ``cell-count``
(26,409 cells, 52.25 % at the floorplan).

Not checked
-----------

The kit's extra DRC rules and the density rules were not run. The SRAMs are
black boxes to DRC and LVS, and their timing rests on the kit's Liberty views.
The IR drop is fed over all 37 TopMetal2 pin shapes as ideal supplies, so it
shows the block's own share only. The protocol models' counterexamples M2 and
M3 of the review table are open and not tested.
