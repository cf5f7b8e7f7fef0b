Release 1.6
===========

Release 1.6 mends a start-up fault of release 1.5's lane flush copy (review
row K6) and three faults that the review of the release 1.5 link change
showed (N1, N3 and N11), restores the 160 MHz grade's clock insertion and
view timing, and lays out again the three parts that are delivered: the
137.5 MHz part, the 160 MHz grade and the low-power revision. All times are
of 23 December.

Flush copy after a core reset
-----------------------------

A lane held in reset across the core's release, and released a few core
cycles after it, got a row grant in the slot that starts at the release, and
the block refused the segment that answered it. The core reset cleared the
core's copy of the lane flush, which release 1.5 added behind the raw flush,
so for the core's first two cycles the copy read 0 for a lane that was still
in reset. The slot start in the first cycle set the lane's row request, and
the grant toggle left for the lane before the copy rose. The lane's toggle
detector follows the toggle through a lane reset, so a lane released before
the toggle arrived showed the grant.

The copy now has no reset. While the core is in reset its second stage is
loaded from the raw flush, so at the release it shows whether the lane is in
reset, and from the release on it is a two-flop synchronizer. The scheduler
issues no grant to a lane while the core sees its flush, and a lane in reset
no longer counts as quiet for the ``idle`` that recovers a lost request. The
flops that release 1.5 added were checked for the same start-up gap: the
lane side's ``core_reset_shown`` and ``lane_running`` flags, and the
scheduler's pause, quiet, recovery and hold timers, are all set by their own
domain's reset and cleared by the flush, and none reads another domain's
state through a copy that a reset clears.

The raw flush reaches the copy's second stage only while the core is in
reset, so ``make flush-fanout`` now judges the core out of reset and lists
that stage as detached. It still fails on release 1.2's RTL
(``make flush-fanout-bad``).

The heldlanes cases (``+test=heldlanes``, the end of ``resets``) reset the
core for 299 ns together with lanes 0 and 3, lane 1, or lanes 0 and 1, and
release those lanes 16 to 54.5 ns after the core. On the release 1.5 RTL the
run failed::

   ERROR at 47220.7 ns: row 3 CRC flags 0010, expected 0000
   ERROR at 57223.4 ns: heldlanes: lane 1, in reset when the core left reset, shows a row grant 32.4 ns after its own release in the slot that began at the core's release
   ERROR at 84733.3 ns: heldlanes: lane 0, in reset when the core left reset, shows a row grant 46.8 ns after its own release in the slot that began at the core's release

and it passes on release 1.6's. The copy's reset alone, put back with the
grant rule in place, still fails the run (fault ``*_k6_flush_copy_cleared``).

Review of the release 1.5 link change
-------------------------------------

Three reviews worked cases through the requirements, the plan, the interface
specification and the RTL with its testbench: one on the link-loss side of
the change (the repeated pause, the recovery ``idle``, the early count and
its holds) and two on the reset side (``0011``, the count after a core
reset, the flush copy, reset orders and lane clocks). They showed fourteen
faults, rows N1 to N14 of the review table. Four were shown by a failing
run on the RTL of 1.5 with K6 mended:

=======  ========  ====================================================  =============================
Row      Severity  Case                                                  Outcome
=======  ========  ====================================================  =============================
N1       serious   a request lost after a resume near a count's end      RTL mended, ``resumelost``
N5       serious   a lane reset of 1 to 25 ns as a grant is issued       80 ns asked for, no run
N10      serious   a request in the 3 us before the die's limit after   open
                   a core reset, on a lane that was not paused
N11      serious   a lane reset after a wait that ended in a pause       RTL mended, ``stalehold``
=======  ========  ====================================================  =============================

N3 (the early count's registers six bits wide) is mended in the RTL with no
run that reaches it. N4, N6, N7, N8, N9 and N12 change only the interface
specification, and N2, N13 and N14 have a reason and no change. On the RTL
before N1 and N11, ``+test=resumelost`` gives::

   ERROR at 135910.4 ns: resumelost: lane 0 reached no limit after the block's count ended at die time 1972 (last event grant at 134381 ns)
   ERROR at 154910.4 ns: trailer at 93042 ns flags lane 0, which discarded nothing

and ``+test=stalehold``::

   ERROR at 143469.3 ns: lane 1: no event grant within 40 us after its request was lost on the link (header without H)

The faults ``*_n1_no_hold_after_count`` and ``*_n11_restart_hold_kept`` put
each mend back in every configuration.

160 MHz grade clock
-------------------

The grade's release 1.5 layout read 3.003 ns of ``core_clk`` insertion, at a
bank read capture register behind the capture offset, and its timing model
with the constraints' driving cells read ``scan_in[8]`` 62.4 ps worse than
the block: that input drove a wire to its first cell, which the model lumps
into the pin. The grade now takes the port buffer stage and the tree
builder's slew aim of 0.125 ns that the other two parts use.

=============================  ============  ==================  ==================  ==================  ==================
Grade layout                   release 1.5   slew aim, 16:00     offset rule, 17:25  SRAM feeds, 19:30   buffers held, 21:50
=============================  ============  ==================  ==================  ==================  ==================
``core_clk`` insertion         3.003 ns      2.634 ns            2.442 ns            2.418 ns            2.426 ns
``core_clk`` skew              0.532 ns      0.621 ns, missed    0.502 ns            0.538 ns            0.522 ns
earliest pin                   2.471 ns      2.013 ns (SRAM)     1.940 ns (SRAM)     1.880 ns (SRAM)     1.905 ns (SRAM)
views-timing, driving cells    62.4 ps       -                   7.6 ps              10.2 ps             9.9 ps
setup slack (sign-off)         +0.108 ns     +0.026 ns           +0.112 ns           +0.091 ns           +0.125 ns
farthest port buffer           -             -                   -                   50.3 um, missed     44.0 um
=============================  ============  ==================  ==================  ==================  ==================

The last two columns are the layouts after the changes below, in the
working build; the last is the release's layout (`Release run`_).

With the aim alone the SRAM clock pins, hung one level above the leaves,
came first, and the offset capture registers last. The capture registers of
the row buffers already came 0.3 to 0.5 ns after their macros, where the
read needs 0.1 ns. The capture offset now leaves out a leaf net whose
registers come 0.25 ns or more behind the latest clock pin of their macros
on placement estimates: 352 of 384 capture registers keep it.

Laid out again after the capture nudge change below, the grade missed
setup by 86 ps at a bank read (lane 1 bank 1, ``B_CLK`` to ``read_word``): the
tree had hung that SRAM's clock buffer on a ``buf_1`` that drove five loads,
so ``B_CLK`` arrived at 2.394 ns, 0.38 ns after its capture registers. The
grade's clock hook now replaces a ``buf_1`` or ``buf_2`` that drives an SRAM
clock pin, or the SRAM's own clock buffer, with a ``buf_4`` before the capture
offset is decided (five drivers on that layout).

Insertion of the other two parts
--------------------------------

The first release 1.6 layouts gave the 137.5 MHz part 3.103 ns and the
low-power revision 3.016 ns of ``core_clk`` insertion (2.618 and 2.766 ns in
release 1.5), with skews of 0.569 and 0.476 ns. The tree builder made the
part's tree 23 to 27 levels deep, against 19 to 22 on a layout of the same
flow from the RTL before the N11 mend: the latest register, a lane 3 write
buffer entry, sat 1.71 ns down the trunk (1.47 ns in release 1.5), behind its
clock gate (0.16 ns) and a gated subtree of six levels (0.82 ns, four levels
and 0.62 ns in release 1.5). The part's layout after the capture nudge change
below reads 2.860 ns with a skew of 0.497 ns.

The revision's tree is 22 to 25 levels deep. Its latest register, lane 3
write buffer entry 11's ``word[21]``, came 3.016 ns after the port, on a path
of 24 tree cells: two ``inv_2`` stages of the trunk (0.134 and 0.132 ns) and
a ``buf_1`` (0.152 ns) before its gate, and behind the gate three ``inv_1``
stages at one place (0.088, 0.052 and 0.083 ns) and a ``buf_1`` that drove a
leaf buffer 100 um away (0.246 ns). The entry's registers lie apart, and the
builder had built the gate's subtree of weak stages. The revision's clock
hook now replaces every inverter or buffer of drive 1 or 2 on the clock path
of a register within 0.2 ns of the latest one, on placement estimates, with
the drive 4 cell of the same function, before the repair
(``flow/late_clock_stage.tcl``). On its layout of 21:05 the estimate put the
latest register at 2.563 ns; 2,159 register clock pins lay in the window, with
1,242 tree cells on their paths, of which 495 were replaced.

=============================  =============  ==================
Low-power revision             first layout   late clock stage
=============================  =============  ==================
``core_clk`` insertion         3.016 ns       2.602 ns
``core_clk`` skew              0.476 ns       0.542 ns
earliest pin                   2.540 ns       2.059 ns (SRAM)
farthest port buffer           45.5 um        39.3 um
=============================  =============  ==================

The stage runs in the revision's flow alone; the 137.5 MHz part meets the
target without it.

Grant flops and port buffers
----------------------------

On the release 1.6 RTL the timing repair of global placement put an inverter
behind lane 3's grant bit 0 flop, so its pin lay three cells ahead, and the
capture nudge, which followed two, left the flop 65 um from the pin. The
floorplan check of the 137.5 MHz part's placement, run in CI, failed::

   FAIL grant-reach: 16 grant pins launched from flops, farthest 60.7 um from its pin (at most 50): g_lane[3].u_lane_receiver.u_grant.lane_grant[0]$_DFFE_PN0P_ 60.7 um

The nudge now follows four cells: 29 flops moved, grant-reach 37.3 um and
capture-reach 43.8 um. On the grade's layout after the SRAM feed change, the port buffer
check failed at one of 59 inputs: ``lane3_data[2]``'s buffer, 44 um or less
from its pin after placement, stood 50.3 um from it after the legalization
that follows the tree builder (reach 50 um). The grade and the low-power
revision now hold every port buffer in place from the start of the clock tree
stage on (``flow/port_buffers_hold.tcl``); their farthest buffers then stand
44.0 and 39.3 um from their pins. The grade now has port buffers, so ``make signoff``
runs its port buffer check, and the failing twin of that check reads the
low-power revision's placement before its port buffer stage, where 17 of 59
input ports have no buffer within 50 um, in place of the grade's layout.

The planted fault N1 at 7.2727 ns
---------------------------------

The release run of commit ``13dcf3d`` on a clean clone (20:16) failed the
sign-off command's fault check of the 137.5 MHz part and the low-power
revision, at 17 of 18 faults::

   fail r15_n1_no_hold_after_count: no item of bench:run/test=crc went from pass to fail

The grade's run caught the same fault. Within ``crc`` at 7.2727 ns, the
``idle`` that the missing hold lets go at the end of the count was kept back
by a slot start until 160 ns after the die's limit, so the die still reached
its limit, and the case passed; ``+test=resumelost`` alone, at another phase
of the slots, failed. The case now also bounds the first ``idle`` that
reaches lane 0's die after the resume: the hold after a count is at least
5.9 us and the die's limit comes at most 3.04 us after the block's count ends
(interface specification, "The 900 us limit"), so that ``idle`` must come
at least 2.86 us after the limit. With the fault, ``crc`` at 7.2727 ns now
gives::

   ERROR at 435604.1 ns: resumelost: idle at 395761 ns, 160 ns after lane 0's limit, less than the 2860 ns that the idle hold after the count gives

and at 6.25 ns it fails as before, with no limit reached. On the mended RTL
no ``idle`` reaches lane 0 after the resume before its next request, at either
period, so the bound is met without being approached.

Release run
-----------

``make release`` ran on a clean clone of commit ``33397f7`` from 22:02 to
23:00, with ``build`` a link to an empty folder. The three layouts were built
side by side at six threads each, the sign-off command ran under the release
bars on the three configurations side by side, and the project's checks ran
beside it; ``make release`` exited 0. The sign-off command's verdicts::

   SIGNOFF PASS graupel_seq: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS graupel_seq_160: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS graupel_seq_lp: 31 passed; not applicable: lock, rebuilt, levels

The lock check compares nothing in a clone that has no locked originals
beside it; ``signoff lock`` in the working tree passed (0 of 11 locked files
missing or changed, no pending row). The fault check caught 18 of 18 planted
faults in the part and the revision and 19 of 19 in the grade. Every figure
equals that of the working build's layouts: the part's of 19:30 and the
grade's and the revision's of 21:50.

======================================  ==============  ==============  ==============
Figure                                  137.5 MHz part  160 MHz grade   low-power rev.
======================================  ==============  ==============  ==============
setup slack, ``func``, slow             +0.682 ns       +0.125 ns       +0.425 ns
hold slack, worst mode and corner       +0.117 ns       +0.135 ns       +0.121 ns
``core_clk`` insertion                  2.860 ns        2.426 ns        2.602 ns
``core_clk`` skew                       0.497 ns        0.522 ns        0.542 ns
earliest clock pin (SRAM)               2.363 ns        1.905 ns        2.059 ns
farthest port buffer                    49.3 um         44.0 um         39.3 um
views-timing, driving cells             8.8 ps          9.9 ps          6.0 ps
views-agreement, optimistic side        +13.3 ps        +11.9 ps        +15.1 ps
power, typical corner                   37.11 mW        43.31 mW        30.34 mW
cells after synthesis                   27,347          27,268          23,708
======================================  ==============  ==============  ==============

The revision's power is that of the goal's window, 20 to 145 us of the
workload. ``.ci/run`` on a clean clone of the same commit with an empty
``HOME`` ran from 22:02 to 22:25 and exited 0.

The manifests of the hand-off views, each written at 22:05 from commit
``33397f7`` (file, bytes, sha256):

137.5 MHz part (``build/r15/handoff/``)::

   graupel_seq.gds            73423382  b273139f3779564a5d4ceae61c67150e74e7481bd71ce3a6e7d4cd2357b113a7
   graupel_seq.lef               72446  a34da53755cc630b4cd3559bb045ec64a334cd34c1e6d40cf6793b0e3b3ef84a
   graupel_seq.v               7347183  debfae1d23579e17a79e02ac698cae0c38e8054687642bd40ffd7ee6be9d8ea7
   graupel_seq_fast.lib         623538  6106e68e2b422640e90559552fbdc6b3438f3a546e899a07ac101aa636fda8af
   graupel_seq_fast.spef      52110105  c4edd98c196616a0602cec32f6f7a3a1d5c223d1934d3393e080147f1f51e037
   graupel_seq_func.sdc          72412  9557dbad00f3ab2f6c34368197dfe76b7b967b67a01d8587cde6bd9f75aa27a5
   graupel_seq_scan.sdc          77064  e6640215c6ab739b25dc9b1ad7e2cafc45f043b9e50a2703963cc0e0f13ab208
   graupel_seq_slow.lib         604902  8c9a054c3a7f35cbabd89b36c25b6a6e7a5d02682f6774cefb12fffa0ddacd05
   graupel_seq_slow.spef      52110105  c6b89d5d2f224ef8eaae300b96627bf31427bc324e08843c9c89802be7721402
   graupel_seq_typical.lib      618896  bf6da6a554498c7591c3fc18906c1f6bfbc67473e32902be32c25e4ab510d3e9
   graupel_seq_typical.spef   52110104  d93256c52016a79b6d74772ce9f4d54dd0f311cbe5fd97f6cd05a232a6aadc51
   lane_timing.rst               15612  f3865541796f41020ae71d26470857509958adeb37b220bc951092c349163497

160 MHz grade (``build/grade160/handoff/``)::

   graupel_seq.gds            74458938  51da4777438fb1959142355e26fb1ab5451ccdda9b3a113e660e4a429754dba5
   graupel_seq.lef               70811  84049e4caeda95beac5ec59edd9c6cb664bacdd2d98f215de310f21636267b67
   graupel_seq.v               7460995  33c72fec452a96411b8e732a1e643d2fa1b826af68e79f1c4b48f6d3b14cdff6
   graupel_seq_fast.lib         615934  639f661b857226f91fec8da55c5281426e6bef4f10f8d93d2186a80cf510a7bc
   graupel_seq_fast.spef      52953656  20c8e6331ee6c2442b524aeec0d62ed4f90b5911bc9cc8e98959ee404ad9ee2c
   graupel_seq_func.sdc          73328  e15a6393adfe876959413210bd0eaf71183955a4eb4e8af6d0c72e64110f2276
   graupel_seq_scan.sdc          78000  e3f1c5b954bb584c1f4291d44e1ee8645975ba9de0c0f9b65d4653ec102d617d
   graupel_seq_slow.lib         616965  aa73a7bbc8c70d7619ac2a5281c5caf9fa4be9318cbf0105af2a1f6ef4c2b265
   graupel_seq_slow.spef      52953656  9a63c4d8f1a844914b6ad6f61f38f3cd49cbd9ae3f1bbbd65bfd425d0faab790
   graupel_seq_typical.lib      615957  49c573176fabb88184a0e90414462704020bc9c650d7bed028a55332839d57bb
   graupel_seq_typical.spef   52953655  f8d6b8f275c6ec9d0e7d424e533bf59708cc5796e314c15ffc552939ee5a2641
   lane_timing.rst               15612  7832f0cf61dc412aa52c23075dc0923b840455a5204aa3fe2a92d69a9a89b57a

low-power revision (``build/lp/handoff/``)::

   graupel_seq.gds            73149028  e48d6d39d6892f923595f4951f3ef9963065b646e4575895cc61cd07cd824a64
   graupel_seq.lef               71831  d0725c7327affc478487414fd0f41f31edfa47a787e1700d54119c1bc895fa23
   graupel_seq.v               7112004  fd363b346f24a7a204cc44d636bcb114497f5c842130b1e9253ef6d209d772b8
   graupel_seq_fast.lib         614397  3b6a20532b88b8ce1abcf9196e073d5839f5814673a09267c9279bdbfa707ca2
   graupel_seq_fast.spef      50990639  790bf5b0aecc57ab9c67ac28b00dd39c720c5ac6bb40a1a9c48d9b9dac85068f
   graupel_seq_func.sdc          71338  7946c227af0547ae23d6742d1a8dfa1ac8d4c15511a33e1dcd62c9241f031397
   graupel_seq_scan.sdc          76004  2f86e7260c4b0d528b9e06cf26f88bef35145c3d91352bad4bdff44aae520fd2
   graupel_seq_slow.lib         603669  630bafdd195b0308215ab42e569996bc52457b842dded2facae0bf9779d80e1c
   graupel_seq_slow.spef      50990639  4de886bc1a7c6d453b1b676db36a00628918405c177343dcc9eb40b67534f140
   graupel_seq_typical.lib      618078  f89b38f52173b374bc4c270a4cf65c235a433a496140af7c98bb626411f690d0
   graupel_seq_typical.spef   50990638  c8cbaf6c4f852e5fa771ad8e02e972328c283e7424ebd524cb68398fa048445b
   lane_timing.rst               15612  afbe874c995dd9742fe41c603ba3698a24fed8e98fb643cd4d6bf21f52383744

``runs/r16-layout.png`` is the part's layout picture from ``make
r15-picture`` in that run.

Not checked
-----------

No run shows a lane reset near the 80 ns that the specification now asks
for, a quiet time of 54 ticks or more, or a lane reset inside a core reset.
The protocol models in ``model/`` do not describe releases 1.5 and 1.6.
