Spare cells
===========

The flow places 408 spare cells after the clock tree (``flow/spare_cells.tcl``,
commit ``d09b781``): 68 groups of an ``inv_2``, a ``buf_2``, a ``nand2_1``, a
``nor2_1``, a ``mux2_1`` and an ``sdfrbpq_1`` scan flop, each with its own
``tiehi`` and ``tielo``, at the points of a 16 by 10 grid that lie 20 um or
more from every macro and from the keep-out. The plan gives their places and
names (section "Spare cells").

To see what they cost, the flow was run twice from the same placed design of
commit ``ddca9ab``, once as committed (22:03) and once with the spare step left
out (22:17), both on six threads. The figures are the flow's own, after the
ECO, and ``core-skew`` on each final database.

==========================================  ==============  ==============
Figure                                      with spares     without
==========================================  ==============  ==============
setup, worst, slow corner                   +0.740 ns       +0.735 ns
hold, worst, fast corner                    +0.123 ns       +0.124 ns
``core_clk`` insertion, slow corner         2.550 ns        2.531 ns
``core_clk`` skew, register and SRAM pins   0.418 ns        0.398 ns
standard cell area, fill aside              885,567 um2     877,451 um2
routed wire length                          3,145,181 um    3,139,730 um
router violations after the last pass       0               0
overflow left to the incremental reroute    40              41 and 93
==========================================  ==============  ==============

The spares add 8,116 um2 of cells (0.9%) and 0.17% of wire. Slack moves by
5 ps and insertion by 19 ps, which is within the spread between two
placements of the same netlist. The sign-off command's structure check, which
fails on constant outputs, unread inputs and undriven nets, passed on the
layout with spares without any entry, and so did the electrical, timing, DRC
and LVS checks (release record).

An ECO that uses a spare connects its inputs to the changed nets in place of
the tie cells and routes its output; the tie cells of the group stay for the
inputs that remain unused.
