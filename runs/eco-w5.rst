ECO W5
======

Release 1.1 changes the request rule of the slot scheduler (weakness W5 of the
review table) on the routed database of release 1.0, in metal only. The
release's RTL and scripts are unchanged, so ``make gds`` still builds the
release 1.0 database. The changed RTL and testbench are the patches in
``eco/w5``, which ``make eco-sources`` applies to a copy under
``build/eco/w5/src``, and the layout change is ``flow/eco_w5.tcl``
(``make eco-gds``), which writes the flow variant ``eco_w5``.

Cause and change
----------------

On the release 1.0 RTL the ``crossing`` run fails on every lane. Its first
message is::

   ERROR at 6881.3 ns: lane 0: event grant without a request
   [6881 ns] run stopped at the first protocol fault; +follow=1 carries on
   1 errors
   BENCH FAIL

With ``+follow=1`` the run goes on and ends with::

   crossing: 5 core resets, 9 unrequested event grants, 77412 ns of unused event grants, 43 late events after the core resets and 358 in the pauses, 0 discards
   events sent 1722, received 1722; rows received 12, dropped 0; windows 16

A request that crosses the ``idle`` after a core reset is kept, its event grant
answers the die's new request, and the new request then earns a second grant
that the die did not ask for. The change makes each lane count the lane words
that its decoder takes after an event grant, up to three, and ignore a request
whose CRC word is one of the first two while the grant is open. The first form
of the change, which ignored every request while the grant was open, lost the
die's request after a damaged burst header (review row V1). It was replaced,
and its layout of 03:27 (four spare muxes) was not kept.

In gates, for each lane (``count`` is the two-bit word count, ``outstanding``
the lane's ``event_outstanding`` register, ``word`` the decoder's
``word_valid`` register and ``request`` its ``request_valid`` register):

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Net
     - Spare
     - Function
   * - ``taken``
     - mux2
     - ``open ? request : 0``; drives the four functional loads that
       ``request`` drove. The scan input on ``request`` stays.
   * - ``open``
     - nand2
     - ``~(outstanding & below3)``
   * - ``below3``
     - nand2
     - ``~(count0 & count1)``
   * - ``count0``, ``count1``
     - flop
     - the count, on a core_clk leaf and a scheduler reset net
   * - ``count0_n``
     - inv
     - ``~count0``
   * - ``same0``
     - mux2
     - ``word ? count0 : count0_n``
   * - ``step0``
     - nand2
     - ``~(below3 & same0)``, count bit 0 toggled unless saturated
   * - ``next0``
     - mux2
     - ``outstanding ? step0 : 0``
   * - ``outstanding_n``
     - inv
     - ``~outstanding``
   * - ``carry_n``
     - nand2
     - ``~(count0 & word)``
   * - ``carry``
     - nor2
     - ``~(carry_n | outstanding_n)``
   * - ``next1``
     - mux2
     - ``count1 ? outstanding : carry``

Spares and nets
---------------

``flow/eco_w5.tcl`` finds the request, word and grant registers of each lane
by name, takes the nearest free spare of each kind to the lane's centre in the
table's order (the request's gate first, lane by lane within each row), moves
each spare's inputs off its tie cells, and routes only the touched nets. 52
spares of 16 groups are used: per lane 4 mux2, 4 nand2, 2 inv, 1 nor2 and 2
flops. The flops join the nearest core_clk leaf with fewer than eight sinks
and the nearest scheduler reset net; they stay off the scan chains, whose
lengths are unchanged, so the eight count registers are not scanned.

.. list-table:: Spare of each net, by group (row and column of the spare grid)
   :header-rows: 1

   * - Net
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - ``taken``
     - r8 c04
     - r8 c05
     - r8 c13
     - r7 c12
   * - ``open``
     - r8 c04
     - r8 c06
     - r8 c13
     - r7 c12
   * - ``below3``
     - r7 c04
     - r8 c05
     - r7 c13
     - r7 c11
   * - ``count0``
     - r8 c04
     - r8 c05
     - r8 c13
     - r7 c12
   * - ``count1``
     - r7 c04
     - r8 c06
     - r7 c13
     - r7 c11
   * - ``count0_n``
     - r8 c04
     - r8 c06
     - r8 c13
     - r7 c12
   * - ``same0``
     - r7 c04
     - r8 c06
     - r7 c13
     - r7 c11
   * - ``step0``
     - r8 c03
     - r7 c06
     - r9 c13
     - r8 c14
   * - ``next0``
     - r8 c03
     - r7 c05
     - r8 c14
     - r9 c13
   * - ``outstanding_n``
     - r7 c04
     - r8 c05
     - r7 c13
     - r7 c11
   * - ``carry_n``
     - r7 c03
     - r7 c05
     - r7 c14
     - r7 c10
   * - ``carry``
     - r8 c04
     - r8 c05
     - r8 c13
     - r7 c12
   * - ``next1``
     - r7 c03
     - r7 c06
     - r7 c14
     - r7 c10

.. figure:: eco-w5.png
   :width: 100%

   The north lane bands of release 1.1 (x 400 to 2,150 um, y 950 to
   1,400 um), with the 52 spares of the change and its new nets highlighted
   (``make eco-picture``). Lanes 0 and 1 are on the left, lanes 2 and 3 on
   the right of the keep-out.

Rows 7, 8 and 9 of the grid lie at y = 1,043 to 1,051, 1,183 to 1,191 and
1,323 um, and the groups of columns 3 to 6 and 10 to 14 at x = 505 to 931 and
1,481 to 2,045 um. ``make eco-w5`` writes every spare with its coordinates to
``build/eco/w5/changes.tsv``. The script routed 104 nets again: the 52 new
nets, the request, word and grant nets of each lane, 8 core_clk leaves, 8
reset nets and the spares' tie nets. The router moved 10 more, so sign-off
counts 114 rerouted nets. Detailed routing ended with no violation and no
antenna fault, in under a minute with the stock final steps and the GDS.

Timing
------

Sign-off's slack check on the changed layout (``signoff run
signoff/graupel_seq_w5.toml --only ...``, the layout, timing and logic checks
of 03:37) gives the same worst slacks as release 1.0 in every mode and corner,
because the change is far from the worst paths:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.0 (ns)
     - Setup 1.1 (ns)
     - Hold 1.0 (ns)
     - Hold 1.1 (ns)
   * - func, slow
     - +0.689
     - +0.689
     - +0.339
     - +0.339
   * - func, fast
     - +1.105
     - +1.105
     - +0.130
     - +0.130
   * - scan, slow
     - +6.764
     - +6.763
     - +0.339
     - +0.339
   * - scan, fast
     - +7.985
     - +7.985
     - +0.115
     - +0.115

``make eco-paths`` times the paths through the change on the flow's extracted
parasitics with 5% derates. Before the change the request's paths had at
least 3.054 ns of setup slack (func, slow) and 0.206 ns of hold slack (func,
fast, into a scan input). After it:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst setup, func slow (ns)
     - Worst hold, func fast (ns)
   * - through ``taken`` (request to scheduler)
     - +1.971 (lane 0, to lane 3's ``event_outstanding``)
     - +0.369 (lane 2)
   * - into ``count0`` (``next0``)
     - +4.043 (lane 3)
     - +0.430 (lane 0)
   * - into ``count1`` (``next1``)
     - +3.579 (lane 3)
     - +0.357 (lane 2)

In shift mode the same paths have at least 33.7 ns of setup slack and the same
hold slack.

Layers
------

``make eco-layers`` compares the GDS of release 1.0 and 1.1 as a hierarchy: every
library cell, every placed cell and the top's own shapes, layer by layer. It
fails on any change outside the metal and via layers, and fails on a copy with
one cell moved by a site (``make eco-layers-bad``)::

   layer-diff: 693585 and 694177 placed cells and vias, 0 cell placements differ
   layer-diff: 345 library cells compared, 0 differ
   layer-diff: 9 of 36 layers differ: Metal1.drawing Metal2.drawing Via1.drawing Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing Via4.drawing Metal5.drawing
   PASS layer-diff: only metal and via layers differ

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS number
     - XOR area (um2)
   * - Metal1
     - 8/0
     - 71.6
   * - Via1
     - 19/0
     - placements of via cells
   * - Metal2
     - 10/0
     - 428.7
   * - Via2
     - 29/0
     - placements of via cells
   * - Metal3
     - 30/0
     - 1,072.0
   * - Via3
     - 49/0
     - placements of via cells
   * - Metal4
     - 50/0
     - 1,122.2
   * - Via4
     - 66/0
     - placements of via cells
   * - Metal5
     - 67/0
     - 909.5

No base layer (Activ, GatPoly, Cont, the implants and wells), no TopVia or
TopMetal layer and no pin or text layer differs, so a metal-only revision
needs new masks for Metal1 to Metal5 and Via1 to Via4.

Not checked here
----------------

The run of 03:37 left out the function checks, DRC, LVS, power and the
faults; the full runs of both configurations are in run record *Release 1.1*. The
spare flops are not scanned, so the stuck-at coverage of the eight count
registers rests on the functional testbench alone.
