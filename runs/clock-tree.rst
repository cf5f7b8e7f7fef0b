Clock trees
===========

The first clock tree runs on the placed design of 16:40 (22,609 cells),
each a run of the clock tree stage alone, judged on placement estimates at
the slow corner.

Core tree
---------

With the buffer distance at 160 um, the tree builder gave ``core_clk``
1,724 buffers, 27 levels and an insertion delay of 2.62 to 2.69 ns, close
to the 3.0 ns limit before any routing. Most of the depth was repeaters on
the long trunks from the west-edge port out to the bank columns::

    [INFO CTS-0901]  Latency 2615.2 - 2690.8 ps, skew 75.6 ps, ... wire 213354 um

At 250 um the same tree took 1.89 to 1.95 ns, so that distance stays. After
the SRAM clock pins were hung on the nearest leaves (24 to 127 um away) the
clock report read 2.055 ns of insertion and 0.073 ns of skew over 6,278
register and SRAM clock pins.

=====================  ==================  ==================
Buffer distance        160 um              250 um
=====================  ==================  ==================
core_clk insertion     2.62 - 2.69 ns      1.89 - 1.95 ns
core_clk skew (tree)   0.076 ns            0.067 ns
ring_clk insertion     1.23 ns             1.02 ns
=====================  ==================  ==================

Lane capture branches
---------------------

The hooks take the 9 rising capture flops and the clock inverter of each
lane off the lane clock before the tree is built, and give them a branch of
two cells after it: a root buffer, then two ``buf_2`` for the rising flops
and the instantiated inverter and one copy of it for the falling flops, at
most five flops a driver. On placement estimates:

==========  ================  ==========================
Corner      capture spread    data less clock, per bit
==========  ================  ==========================
slow        0.146 - 0.152 ns  -0.381 to -0.157 ns
fast        0.064 - 0.067 ns  -0.160 to -0.066 ns
==========  ================  ==========================

The rising flops arrive about 0.13 ns after the falling ones at the slow
corner, since a ``buf_2`` is slower than the inverter. Both figures are
well inside the 0.5 ns spread and the -1.0 to +0.75 ns window, so the cells
stay as they are.

Fanout at the lane clock ports
------------------------------

The first layout failed sign-off's fanout rule on three lane clock ports::

    fail fanout/func/slow_1p08V_125C: 3 pins over; worst lane0_clk 10 (at most 8), lane2_clk 10 (at most 8)

The tree builder clocks the eight FIFO entry gates of a lane early and, on
lanes 0, 2 and 3, had left them on the port's net beside its own root, and
the capture root made ten. The clock hook now moves every load of a port
net but the two roots behind a buffer of their own when the net has more
than eight. The next layout passed every electrical item.

Shift-mode hold
---------------

The functional constraints hold ``scan_en`` at 0, so the repair after the
tree never times the path from a flop to the next one's scan input. A pass
under ``constraints/scan.sdc`` after the tree stage found 43 endpoints under
the 0.1 ns margin (worst +0.07 ns) and added 45 hold buffers; the ECO runs
the same pass again on extracted wires.
