graupel-seq low-power revision plan
===================================

The low-power revision, level ``graupel_seq_lp``, is the release 1.2 design at
137.5 MHz with its clock power recovered. It has the function, clocks, ports,
pin places and outline of release 1.2 and drops into the chip floorplan made
for that release. Its RTL is release 1.2's (the patches of releases 1.1 and
1.2), with patches of its own in ``eco/lp``. It is laid out again from
synthesis on the die, pins, macro places and power grid of release 1.2, with
the 160 MHz grade's placement bands, lane grant branches and per-corner ECO.
Releases 1.0 to 1.3 do not change.

The specification's goal is ``power_mw`` at most 32.0 mW in the window from
20,000 to 145,000 ns of the ``workload`` run (seed 1), functional mode, typical
corner. That window is sustained traffic, after the start-up backlog and
before the drain. Release 1.2 reads 40.38 mW there and 38.94 mW over the whole
run, so a fifth of its power must go.

Every figure in this plan that is not marked as an estimate comes from one of
these records:

* run record *Power by group* (release 1.2 over the whole run, with the energy
  of one register clock transition, 21.51 fJ for ``sg13g2_sdfrbpq_1``);
* the same tables for release 1.2 in the goal's window, made by
  ``make power-groups-lp`` from sign-off's power check on the release 1.2
  layout with the revision's window (``signoff/graupel_seq_v4_window.toml``);
* run record *Hold buffers of the 160 MHz grade*;
* the synthesis log and register table of the revision's netlist.

Where the power goes
--------------------

Release 1.2 in the goal's window, by group (sign-off's power check, typical
corner):

================================  ======  ========
Group                             Cells   mW
================================  ======  ========
clock tree buffers and inverters  2,826   12.267
clock gates                       127     0.283
registers                         9,080   22.300
SRAMs                             10      2.450
logic                             25,987  2.891
hold buffers                      5,511   0.189
total                                     40.379
================================  ======  ========

Of the registers' 22.30 mW, 19.48 mW is their clock pins, and only 0.61 mW of
that is behind a clock gate. The clock tree draws 12.27 mW, of which 2.11 mW is
the load of the register clock pins. So three quarters of the block's power is
the clock reaching registers that do not need it: 3,599 of the 9,028 clocked
registers have no gate, and in the workload their outputs change in under 2%
of the cycles.

The cause is in how releases 1.0 to 1.2 were built. The RTL gates only the
wide storage (write buffer and prefetch entries, lane FIFO entries, row stages
and the ring's shadow words), and synthesis turned every other enable into a
multiplexer in front of the register. About 2,400 of the ungated registers
have an enable in the RTL. The rest load every cycle, and most of them hold the
same value from one cycle to the next.

An ungated ``core_clk`` register costs two clock transitions a cycle at
21.51 fJ each, or 5.92 uW at 137.5 MHz, plus 0.58 uW for its clock pin's load
(half of 2.94 fF times 1.2 V squared, for each of 275 million transitions a
second) in the tree's switching. That is 6.5 uW a register. The pin load of
all 9,028 register clock pins comes to 2.11 mW in the window, which agrees.

Lever 1: clock gates on register enables
----------------------------------------

Synthesis infers a clock gate (``sg13g2_slgcp_1``) for every set of register
bits that share an enable. The options are in ``tools/`` with the rest of the
synthesis settings:

* at most 8 bits behind one gate, so that a gate's output keeps the library's
  fanout limit of 8 and the layout needs no tree of its own below it; the
  gate then lies beside its registers, and the tree below it stops with it;
* at least 2 bits behind one gate, the smallest group that pays. A gate draws
  2.2 uW in the window (0.283 mW for the RTL's 127 gates) and loads the tree
  with one clock pin (about 0.6 uW), against 6.5 uW for each register it
  stops. Two registers enabled in under half of the cycles already save more
  than the gate costs;
* no gate for the three kinds of register named under *Scan, reset and lane
  clocks* below.

Synthesis leaves an enable as a multiplexer where the enable is untimed or on
a path with a timing exception. The functional constraints bound the reset
ports by ``set_max_delay`` and ``set_false_path -hold``, so every register
behind a reset synchronizer reads as untimed, and a lane reset port also
reaches the core through the lane's flush synchronizer, which enables most of
the burst decoder. Synthesis therefore reads a copy of the constraints in
which every reset port and ``test_mode`` are plain inputs of ``core_clk``
(the layout and sign-off read the constraints unchanged). With that copy,
synthesis puts 2,242 bits behind 346 gates, leaves 167 bits in sets too small
to pay, and none for want of timing.

Estimate. The 2,242 bits draw 13.11 mW at their clock pins in release 1.2's
window, and their pin load is 1.30 mW more in the tree. Their outputs change
in 1.9% of the cycles on average, which only bounds their enable rate from
below. The enable rate is the share of cycles in which a gate passes the
clock, read from the workload run of the revision's netlist in the goal's
window: 14.2%, weighted by registers (the burst decoder's sets 15%, the
writers' 12%, the merge's 18%, the slot lanes' 44%). The registers then keep
14.2% of their 14.41 mW, which saves 12.4 mW. The 346 gates cost 2.2 uW each
and 0.6 uW of pin load, about 1.0 mW. The tree loses the leaf buffers that
drove these registers, but gains the two cells that the tree builder puts
behind every gate for its drive and balance, so no saving is counted for
the tree. The estimate for lever 1 is 11.4 mW, from 40.4 to 29.0 mW, which
leaves 3.0 mW under the goal.

Lever 2: registers that load every cycle
----------------------------------------

Of the registers that load every cycle, two groups are large enough to pay for
an RTL change, both capture registers of SRAM read data:

=======================================  ====  ===========  =================
Registers                                Bits  Pin power    Output changes
=======================================  ====  ===========  =================
``u_bank_control.read_word``             256   1.30 mW      1.0% of cycles
``u_row_reader.captured_data``           128   0.70 mW      1.6% of cycles
=======================================  ====  ===========  =================

An enable from the read's own pipeline register would save about 1.8 mW
(estimate). The change leaves a value in these registers between reads that no
output may see, so it needs a review row, an assertion in a file of its own
and the testbench's runs. It is kept in reserve: lever 1 is expected to meet
the goal with room, and the RTL then stays release 1.2's, so that equivalence
and the faults carry over unchanged. Lever 2 is taken only if the measured
power after lever 1 and the hold change is above 31 mW.

Lever 3: the clock tree
-----------------------

The tree must keep every bound that applies now:

===========================  ==========================================
Bound                        Limit
===========================  ==========================================
fanout of clock nets         8, gate outputs included
clock slew                   150 ps at the typical corner
``core_clk`` skew            0.6 ns
``core_clk`` insertion       3.0 ns (release 1.2: 2.735 ns)
lane clock spread            0.5 ns
lane port skew               0.5 ns
===========================  ==========================================

The run record *Core clock insertion delay* shows that a few cells can move
insertion by 0.6 ns, and release 1.2 is 0.265 ns under the limit. The
inferred gates make that room smaller: every gate must be reached earlier
than its registers by its own delay and the two cells behind it, and the
tree builder balances the rest of the tree against them. Without a slew aim
the tree builder drives the trunks with slow, lightly driven stages, and on
the revision's placement it estimated 2.56 to 2.73 ns of latency, which came
to 3.12 ns routed. The revision's tree hook therefore gives it an aim of
0.125 ns at the slow corner (``CLOCK_MAX_SLEW`` in ``flow/lp_settings.mk``,
under sign-off's 150 ps at the typical corner), with which it estimated 2.12
to 2.27 ns from 12 more cells.

A gate's own subtree can still be built of weak stages where its registers
lie apart. On the revision's first release 1.6 layout the latest register, a
lane 3 write buffer entry, came 3.016 ns after the port behind three
``inv_1`` and a ``buf_1`` of its gate's subtree and weak trunk stages. The
revision's tree hook therefore gives the clock path of every register within
0.2 ns of the latest one, on placement estimates, drive 4 inverters and
buffers in place of drive 1 and 2 ones (``LATE_CLOCK_WINDOW`` in
``flow/lp_settings.mk``, ``flow/late_clock_stage.tcl``). On release 1.6's
layout that replaced 495 of the 1,242 tree cells on those paths; insertion
came to 2.602 ns and skew to 0.542 ns, and the power in the goal's window
rose from 29.63 to 30.34 mW (run record *Release 1.6*). On release 1.8's
layout, from the RTL with the hold bounds of review row N10, insertion is
2.738 ns, skew 0.417 ns and the power in the window 29.18 mW (run record
*Release 1.8*).

In release 1.2, 1,711 tree cells sit behind the RTL's gates, which pass 2.2%
of the cycles in the window (the lane FIFO gates 8.2%), so trimming them
would save almost nothing. The saving comes from the cells above the gates
and on ungated leaves: 1,115 cells there toggle every cycle and draw
11.8 mW. Lever 1 takes 2,242 register pins off those leaves. The tree is counted by level and by clock, with the
sinks and the wire below each cell and the cells that toggle, before and after
(``make clock-levels``).

Hold buffers
------------

The hold record of the 160 MHz grade gives the cause. The ECO's functional
repair added 1,631 buffers, but only 201 of them went to endpoints under the
0.11 ns margin. The shift repair added 1,549, though only 27 shift endpoints
were under 0.13 ns once the functional buffers were in. 88% of the buffers
went to endpoints already within 0.06 ns above their margin, because the
router's hold repair pads endpoints that meet the margin. Routing moved the
fast-corner clocks 30 to 40 ps earlier, and shift mode was not repaired at
global route.

The revision's flow follows the cause:

* every hold repair mends only the endpoints under its margin
  (``tools/hold_repair.tcl``);
* the repairs after the tree keep the releases' margins of 0.11 ns and
  0.13 ns. An allowance there would buffer every endpoint within it, and the
  record counts 2,092 functional and 4,933 shift endpoints within 0.04 ns
  above the margins after the tree;
* the repair at global route covers shift mode as well, and aims 0.02 ns
  above the margins (``ROUTE_HOLD_ALLOWANCE`` in ``flow/lp_settings.mk``).
  Most of routing's clock shift is already there on the global routes: the
  grade's worst fast-corner hold fell by 12 ps from global to detailed
  routing (``flow/lp_route_layers.tcl``);
* the ECO repairs at the releases' margins of 0.11 ns and 0.13 ns.

Release 1.2 has 5,511 hold cells (44,108 um2) drawing 0.19 mW in the window.
The estimate is about 1,000 fewer cells, most of them from the ECO, which
saves little power but area and ECO routing. The record counts the revision's hold cells
by class against release 1.2's.

Inputs
------

Every input port drives one cell beside its pin. The grade's ``views-timing``
miss at ``scan_in[8]`` (52.7 ps) came from a long wire between the pin and the
first cell, which the Liberty model lumps into a pin capacitance. In release
1.2, 24 input ports other than the clocks drive more than one cell or a cell
more than 60 um from the pin (``ring_in`` and ``ring_update`` over 1 mm).
Before the legalization of the placement, ``flow/port_buffers.tcl`` moves
each such port's own buffer to its pin, or puts a new ``buf_4`` there in
front of all its loads, and keeps the port nets from later repairs. The
clock ports keep their tree roots. ``make lp-port-buffers`` checks the
result on the final layout, and ``views-timing`` with and without driving
cells is run on the revision's views. The grade's miss stays listed on the
grade.

Scan, reset and lane clocks
---------------------------

* Scan. Every new gate has its test enable on ``scan_en``
  (``flow/gate_test_enable.tcl`` moves it off the tie cell that synthesis
  gives it, and stops the stage if a gate is left). In shift mode every gate
  is then open and the chains shift through it. The scan flush check runs on
  the revision with its chain lengths, and its failing twin runs with one
  gate's test enable tied low.
* Reset. Reset, boot and the reset synchronizers do not change. The
  synthesis copy of the constraints changes only what synthesis reads: the
  layout and sign-off time the reset ports as before.
* Registers without a gate. The lane capture registers take both edges of
  their lane clock; the synchronizers must stay plain two-flop stages for the
  crossing check; the lane grant registers are moved onto their lane's capture
  branch after the tree, and an inferred gate in front of them would then
  drive nothing and be removed, which would leave the grant bits loading
  every lane cycle. All three are excluded by name in ``tools/synth_gating.tcl``.
  The four grant bits of each lane would have saved about 0.07 mW in all.
* Enable timing. A gate's enable is timed at the gate's clock pin, which lies
  earlier in the tree than its registers' pins. Sign-off's clock gating check
  gives the enable slack, and the run record gives it by class.
* Asynchronous flush. Each lane's flush is asserted at once by its lane
  reset through the flush synchronizer, and it enables much of the burst
  decoder, so an enable of an inferred gate can change at any time when a
  lane reset falls. The same change reaches the multiplexers of the same
  registers in release 1.2. The flush then stays asserted until two
  ``core_clk`` edges after the reset's release, so the registers that it
  loads are loaded again on clean edges, and the ones that it stops hold
  words of the burst that the flush discards. No timing check covers this
  path, and it stays listed as open.

Equivalence
-----------

The final netlist is proven equal to the revision's RTL by the equivalence
tool with the hints that synthesis writes for its clock gates. While lever 2
is not taken, the revision's RTL is release 1.2's RTL (``make lp-rtl-same``
compares the two patched copies), and no proof against release 1.2 is
needed. CI runs the same proof on the placed netlist. Equivalence holds
``scan_en`` at 0, so it does not see a gate whose test enable is left tied
low; the scan flush and its gate twin do (``make lp-scan-gate-bad``).

What the power check leaves out
-------------------------------

Sign-off's power check simulates without cell delays, so glitch power is not
counted. It runs functional mode at the typical corner alone: the slow and
fast corners and shift mode have no power figure. Clock gating cuts none of
the shift-mode clock power, because scan enable opens every gate.
