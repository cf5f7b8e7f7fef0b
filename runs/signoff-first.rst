First full sign-off run
=======================

The first run of the sign-off command with every check, on the layout of
17:36 (RTL of 16:51, ``WB_DEPTH`` 16), started at 18:45 with eight cores and
took 28 minutes. It passed 28 checks and failed one, ``drc``. Frozen,
rebuilt, levels, faults and record had nothing to judge.

::

    PASS  slack        42 of 42 items passed, 450 s
    PASS  ir           2 of 2 items passed, 1440 s
    FAIL  drc          3 of 4 items passed, 1554 s
            fail rule/M1.e: 4 of '5.16. M1.e Min. space of Metal1 lines if, at least one
            line is wider than 0.15 um and the parallel run is more than 1.0 um is 0.22 um'
            at (764.51, 877.14) in graupel_seq, (1585.20, 877.14) in graupel_seq,
            (2116.42, 877.14) in graupel_seq and 1 more
    PASS  mutants      2 of 2 items passed, 1670 s
    SIGNOFF FAIL graupel_seq (not signed off): 28 passed; failed: drc

Cause
-----

All four markers lie at y = 877.04 to 877.25 um, under the bottom edges of the
upper banks of lanes 0 and 3, which stand at y = 877.25 um. The layout held a
top-level Metal1 wire, 0.16 um wide and up to 102 um long, 0.21 um below each
of these macros. The SRAM layout carries Metal1 up to its boundary, but its
abstract keeps the Metal1 obstruction inside, so the router saw a legal wire
and its own check (``routing``) passed.

Fix
---

``flow/route_layers.tcl`` now puts a Metal1 routing obstruction 0.5 um wide
around every macro before global routing. After the flow was rerun from global
routing, no top-level Metal1 shape lies within 0.3 um of a macro, and the lane
timing report read as before (spread 0.121 to 0.141 ns at the slow corner).

=====================================  =============  ==============
Figure                                 layout 17:36   after the fix
=====================================  =============  ==============
M1.e markers                           4              see the next run
setup WNS, slow (ns)                   +0.412         see the next run
hold WNS, fast (ns)                    +0.119         see the next run
power, workload run (mW)               38.1           see the next run
=====================================  =============  ==============

Not checked
-----------

The kit's extra DRC rules were not run (``extra_rules = false``), and density
was not checked. The SRAMs are black boxes to DRC and LVS.
