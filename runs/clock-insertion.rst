Core clock insertion delay
==========================

The third sign-off run (layout of 20:01, commit ``5d8f091``) met the
``core_clk`` insertion target with 22 ps to spare: 2.978 ns against 3.0 ns at
the slow corner. The second run (layout of 19:22, commit ``ea5b4ed``) had
2.344 ns, and the RTL between them differs by 22 cells. Both layouts were
rebuilt from their commits and the latest clock pins traced back to the port
with ``make clock-paths`` (slow corner, extracted parasitics).

Cause
-----

In every layout the latest pins are write-buffer registers of lane 2, in the
east bank column, behind the clock gate of their entry. An entry's 57
registers are spread over every bit slice of the buffer, so the tree builder
gives each gate a tree of its own, six to nine levels and 0.7 to 0.9 ns deep,
and then balances every other register against the deepest of them. The
insertion delay is therefore the trunk from the port to the farthest gate plus
that gated tree.

Between the two runs the trunk changed. From the west pin the tree builder
first drove the trunk with ``inv_8`` cells at 245 um spacing in the second
run, 0.33 ns to the center column. In the third it alternated ``inv_4`` and
``inv_16`` cells along a bent path, 0.93 ns to x 1,509, then three
``buf_1`` cells in a row at one place, 0.32 ns, before the branch to the gate.
The cells that drive a single load on that path grew from 1.11 to 1.81 ns.
These are the tree builder's own balancing choices, and they follow the
placement, so a change of a few cells could move the insertion by 0.6 ns. The
root was the west pin, about 2,950 um from the far corner of the east column,
which leaves the balancing little room.

Fix
---

``core_clk`` now enters in the middle of the south edge, between
``out_data[31]`` and ``out_data[32]``, below the center column in which the
plan places the tree's root. The farthest sink is then about 2,500 um away,
and the trunk reaches the center of the die in five cells (0.41 ns). The SRAM
clock pins are hung one level above the leaves, which clocks each SRAM one
cell ahead of its neighbours and gives its read path into the capture
registers about 0.1 ns. Three of the tree builder's own settings were also
tried at the clock tree stage, and none helped.

================================================  =================  ============
Layout                                            tree builder's     routed
                                                  estimate           insertion
================================================  =================  ============
third run, west pin                               2.63 to 2.75 ns    2.978 ns
west pin, clock gates copied per 8 registers      2.39 to 2.51 ns    2.738 ns
south pin                                         2.26 to 2.37 ns    2.556 ns
south pin, clock gates copied per 8 registers     2.28 to 2.42 ns    2.596 ns
south pin, buffers only ``buf_4`` to ``buf_16``   2.67 to 2.77 ns    2.892 ns
south pin, no inverters                           2.88 to 2.99 ns    3.174 ns
south pin, repeaters 400 um apart                 2.41 to 2.53 ns    2.616 ns
================================================  =================  ============

Copying each clock gate next to every eight of its registers cut the gated
trees but not the balancing, and it adds 664 gates, so it was not kept. The
trials ran the flow on three or four threads and the release on six, so
their placements differ a little from the release's.

Latest register pin, by part
----------------------------

=================================  =============  =============  =============
Part of the path                   second run     third run      release
=================================  =============  =============  =============
insertion                          2.344 ns       2.978 ns       2.546 ns
tree cells up to the gate          1.170 ns       1.992 ns       1.552 ns
clock gate                         0.186 ns       0.163 ns       0.209 ns
tree cells behind the gate         0.874 ns       0.732 ns       0.706 ns
wires, port to pin                 0.114 ns       0.091 ns       0.079 ns
cells on the path                  23             26             24
cells that drive a single load     1.111 ns       1.810 ns       1.566 ns
=================================  =============  =============  =============

The release layout was built from commit ``4a1d04d`` at 22:38, which also
changed the hold margins (run record *Release 1.0*). On it ``core-skew``
reads an insertion delay of 2.546 ns and a skew of 0.420 ns over 8,192
register and 18 SRAM clock pins (earliest 2.126 ns, an SRAM clock pin),
against 3.0 ns and 0.6 ns. The margin on insertion is 0.45 ns. The worst SRAM
read path went from +0.65 ns in the third run to +0.73 ns in sign-off's
timing, and the worst lane grant output from +0.62 ns to +0.69 ns.

Still open
----------

The balancing itself is the tree builder's: the single-load cells on the
latest path still add up to 1.55 ns, so the figure can move with the
placement by a few tenths of a nanosecond. A trunk built by script with the
gated trees balanced by hand would fix it, and was not tried.
