ECO V4
======

Release 1.2 changes the slot scheduler's hold timer (review rows V4 and V5,
and L1 to L6 of the review of the change) on the routed database of release
1.1, in metal only, and puts the spare flops that hold state on the scan
chains. The RTL, patches and scripts of releases 1.0 and 1.1 are unchanged,
so ``make gds`` and ``make eco-gds`` still build their databases. The 1.2
RTL and testbench are the patches in ``eco/v4``, which ``make v4-sources``
applies after those of ``eco/w5`` to a copy under ``build/eco/v4/src``, and
the layout change is ``flow/eco_v4.tcl`` (``make v4-gds``), which writes the
flow variant ``eco_v4``. The layout of this record was written at 10:33.

Cause and change
----------------

On release 1.1 a lane's wait for an event grant ended at the 900th tick after
the block decoded the request, up to 0.19 us after the die's own limit, so an
event grant issued in the last cycles reached a die that had discarded its
events. The limit cases of the testbench's ``crossing`` run (commit
``ad580a3``) place grants on those cycles on every lane, and on release 1.1
the run stops with::

   ERROR at 309681.3 ns: lane 0: event grant without a request

and with ``+follow=1`` it counts four event grants without a request,
253,370 ns of unused event grants and four unmarked limits, and events held up
to 1,106 us come out stamped an epoch late.

In release 1.2 the wait ends at the 898th tick, the discard of a wait whose
last cycle issued an event grant is not marked, a wait that ends in a pause
starts again, and the ``idle`` is held back in the last four ticks of a wait
and after a wait that ends in a pause (section "The 900 us limit" of the
interface specification, derived in the plan's section "Hold limit").

The release 1.1 register ``lane_discard`` keeps its input and becomes
``expired_seen`` of the 1.2 RTL, so the mark is decided a cycle after the
end from registers only, and the ``idle`` hold is registered as well. Every
new gate then reads registers, except the two that merge into the next state
of ``waiting`` and ``hold_time[1]``. In gates, for each lane (``seen`` is the
old discard register, ``toggle`` and ``allows`` the registers
``toggle_pending`` and ``grant_allows_events``, ``acked_n`` the inverted
``pause_acked``, ``paused_n`` the inverted ``paused``):

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Net
     - Spare
     - Function
   * - ``start``
     - mux2
     - ``waiting ? old : 1``, the new next state of ``hold_time[1]``, so
       that a new wait starts at 2
   * - ``restart``
     - nor2
     - ``~(seen_n | paused_n)``, a wait that ended in a pause
   * - ``stay``
     - mux2
     - ``restart ? 1 : old``, the new next state of ``waiting``
   * - ``issue_n``
     - nand2
     - ``~(toggle & allows)``, an event grant in the wait's last cycle
   * - ``marked``
     - mux2
     - ``issue_n ? seen : 0``, drives the loads of the old discard output
   * - ``top_n``, ``waiting_top_n``, ``near``
     - nand2, nand2, nor2
     - ``waiting & hold_time[9] & hold_time[8] & hold_time[7]``, the last
       four ticks of a wait
   * - ``restarted``
     - flop
     - set by ``restart``, cleared by ``hold_time[3]`` (two mux2)
   * - ``block``
     - flop
     - ``near | restarted | seen`` (one nor2 and one mux2)
   * - ``resume_n``
     - mux2
     - ``block ? 1 : acked_n``, replaces ``acked_n`` at the input of the
       resume term
   * - ``waiting_b``, ``seen_b``, ``seen_n``
     - buf, buf, inv
     - keep the new loads off ``waiting``, which the grant logic reads, and
       carry ``seen`` to the far spares

Spares and nets
---------------

``flow/eco_v4.tcl`` finds the registers of each lane by name and the resume
term as the one load of ``pause_acked`` outside its own next state, takes
for each row of its table the nearest free spare to the register that the row
serves, lanes 2 and 3 first, moves the spares' inputs off their ties, and
routes only the touched nets. The free spares near lane 2's scheduler, at
the east end of the block, are 300 to 800 um away, so the change reads
registers wherever it can and buffers the nets that it takes far. 72 spares
are used, 18 a lane: 7 mux2, 3 nand2, 3 nor2, 2 buf, 1 inv and 2 flops.
``make v4-gds`` writes every spare with its place and its distance from the
register that it serves to ``build/eco/v4/changes.tsv``.

.. list-table:: Spare of each net, by group (row and column of the spare grid)
   :header-rows: 1

   * - Net
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - ``resume_n``
     - r9 c04
     - r8 c07
     - r8 c15
     - r9 c14
   * - ``stay``
     - r9 c05
     - r9 c06
     - r7 c15
     - r7 c09
   * - ``restart``
     - r9 c05
     - r9 c06
     - r7 c15
     - r7 c09
   * - ``start``
     - r7 c07
     - r8 c08
     - r2 c09
     - r9 c07
   * - ``marked``, ``issue_n``
     - r2 c06
     - r2 c07
     - r3 c09
     - r3 c07
   * - ``near``
     - r7 c05
     - r8 c06
     - r7 c14
     - r9 c07
   * - ``block``
     - r8 c03
     - r7 c06
     - r8 c14
     - r9 c13
   * - ``restarted``
     - r9 c03
     - r6 c06
     - r9 c15
     - r9 c08

The script routed 236 nets again: the 72 new nets, the registers' outputs and
old next states that the change reads or replaces, 8 core_clk leaves, 8
reset nets, the scan nets and the spares' tie nets. The router moved 22 more,
so sign-off counts 258 rerouted nets. Detailed routing ended with no
violation and no antenna fault. No cell was added, removed, resized or moved,
and the instance count is checked at the end of the script.

.. figure:: eco-v4.png
   :width: 100%

   The whole block in release 1.2, with the 72 spares of the change and its
   new nets highlighted (``make v4-picture``). The lanes' schedulers lie
   under the north edge, lane 2's at the east end; the centre column holds
   the spares that the far lanes take.

Scan
----

The eight W5 count flops of release 1.1 and the eight new flops join the
core_clk chains 5 to 8, four on each, so every chain grows from 2,048 to 2,052
flops. Each flop goes between two neighbours of a chain, on its own clock leaf
where it can, and takes the scan input and enable of the flop after it, whose
scan input then comes from it. 12 of the 16 go between two flops of their own
leaf and one follows a flop of its leaf. The other three, on chain 7, found
no flop of their leaf on a chain with room, and their links are longer.

``make v4-chains`` checks the new chain record against the lengths 180, 180,
180, 180, 100, 2052, 2052, 2052 and 2052, ``make v4-checks`` flushes every
chain of the 1.2 netlist (``SCAN PASS 9 chains``), and ``make
v4-scan-flush-bad`` fails on a copy with the first new link left out::

   scan: chain 5, 2052 flops, 80 bits checked, 41 wrong
   SCAN FAIL 1 of 9 chains

Timing
------

Sign-off's slack check on the changed layout (``signoff run
signoff/graupel_seq_v4.toml --only slack,electrical,equiv,frozen`` at 10:37)
against the release 1.1 sign-off:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.1 (ns)
     - Setup 1.2 (ns)
     - Hold 1.1 (ns)
     - Hold 1.2 (ns)
   * - func, slow
     - +0.6893
     - +0.6897
     - +0.3389
     - +0.3389
   * - func, typical
     - +1.0440
     - +1.0441
     - +0.2389
     - +0.2379
   * - func, fast
     - +1.1047
     - +1.1048
     - +0.1302
     - +0.1302
   * - scan, slow
     - +6.7634
     - +6.7620
     - +0.3389
     - +0.3389
   * - scan, typical
     - +7.5434
     - +7.5426
     - +0.2049
     - +0.2052
   * - scan, fast
     - +7.9846
     - +7.9843
     - +0.1153
     - +0.1153

The worst setup (+0.6897 ns) and hold (+0.1153 ns) are those of release 1.1
or better. Four figures of the table fell by 0.3 to 1.4 ps: the scan-mode
setup figures, which are the recovery of ``lane2_rst_n`` at lane 2's
capture flops, and the typical hold. The new wires of lane 2 pass lane 2's
reset buffer and a branch of its FIFO clock, whose loads grew by 0.1 and
0.3 fF. A run that held the clock and port nets' wires fixed during routing
left the same shifts and broke the capacitance limit on one pin, so it was
not kept.

``make v4-paths`` times the paths through the change on the flow's extracted
parasitics with 5% derates, on release 1.1 and on release 1.2:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup 1.1, func slow (ns)
     - Setup 1.2, func slow (ns)
   * - into ``waiting`` (lane 2)
     - +2.211
     - +1.138
   * - into ``hold_time[1]`` (lane 2)
     - +3.354
     - +1.420
   * - from ``pause_acked`` through the resume term (lane 0)
     - +3.315
     - +1.986
   * - into ``lane_discard``, now ``expired_seen`` (lane 2)
     - +3.447
     - +3.429
   * - into the new flops (lane 2, ``restarted``)
     - 
     - +2.175

The least hold slack of these paths (func, fast) is +0.310 ns, into lane 0's
``block`` flop; on release 1.1 it was +0.189 ns, into a scan input behind
``pause_acked``.

The new scan links have at least 36.9 ns of setup slack (scan, slow) and
0.168 ns of hold slack (scan, fast), the least on the link into
``u_slot_timer.slot_count[2]`` behind ``spare_r8_c03_flop``.

Layers
------

``make v4-layers`` compares the GDS of release 1.2 with those of 1.1 and
1.0, as a hierarchy: every library cell, every placed cell and the top's own
shapes, layer by layer. Both comparisons pass, with no cell placement and no
library cell changed::

   layer-diff: 694177 and 695903 placed cells and vias, 0 cell placements differ
   layer-diff: 9 of 36 layers differ: Metal1.drawing Metal2.drawing Via1.drawing Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing Via4.drawing Metal5.drawing
   PASS layer-diff: only metal and via layers differ

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS number
     - XOR area 1.1 to 1.2 (um2)
     - XOR area 1.0 to 1.2 (um2)
   * - Metal1
     - 8/0
     - 383.0
     - 439.1
   * - Via1
     - 19/0
     - placements of via cells
     - placements of via cells
   * - Metal2
     - 10/0
     - 1,507.0
     - 1,900.7
   * - Via2
     - 29/0
     - placements of via cells
     - placements of via cells
   * - Metal3
     - 30/0
     - 3,248.7
     - 4,000.5
   * - Via3
     - 49/0
     - placements of via cells
     - placements of via cells
   * - Metal4
     - 50/0
     - 4,928.8
     - 5,889.0
   * - Via4
     - 66/0
     - placements of via cells
     - placements of via cells
   * - Metal5
     - 67/0
     - 4,470.9
     - 5,224.9

No base layer, no TopVia or TopMetal layer and no pin or text layer differs,
so release 1.2 needs the same nine masks as release 1.1, Metal1 to Metal5 and
Via1 to Via4, on a chip that holds either earlier release. The sign-off
configuration holds TopVia1, TopMetal1, TopVia2 and TopMetal2 frozen.

Not checked here
----------------

The quick runs of 10:37 left out the function checks, DRC, LVS, power and
the faults. The full runs of all three configurations are in run record
*Release 1.2*.
