Release 1.8
===========

Release 1.8 mends the rest of review row N10: the hold after a 900 us count
covers the die's limit for any number of restarts in one pause, and the early
count after that hold still ends before the die's limit. It lays out again the
three parts that are delivered: the 137.5 MHz part, the 160 MHz grade and the
low-power revision. All times are of 26 December.

The hold after many restarts
----------------------------

A count that ends in a pause starts again a cycle later, at the block and at
the die, but the block counts 898 ticks from its own end and the die 900 us
from its limit, so each restart puts the die's limit up to 2.2 us further
behind the end of the block's count. Release 1.7 grew the hold after a count,
which keeps back the ``idle`` and in which the block ignores the requests of a
lane that held none, by three ticks for each restart, but stopped the restart
count at 15. The 51-tick hold covered the die's limit through 21 restarts
(3.04 + 2.2 x 21 = 49.2 us); ``out_ready`` may stay low for any time, and
after more restarts the die's limit came after the hold, so that an ``idle``
could reach the die before its limit and an event grant after it. A wider
count only moves that bound.

No bound on the restarts holds, but the die's limit in a pause comes every
900 us at most, so its next limit is never more than 900 us away. The
scheduler now keeps the hold that a count's end asks for in a register of its
own: six ticks, or the early count's quiet ticks plus 10, when the count
starts, and three more at each restart, until it has passed 903 ticks. After a
count that ends outside a pause the hold lasts at most 903 ticks, so it covers
the die's limit however often the count started again. In a pause the hold
keeps back the ``idle`` that ends the pause and is set again at each restart,
so a hold as long as the restarted count itself would keep the lane paused for
good: there the hold may last at most 876 ticks, and a count whose hold would
be longer is marked lost. The scheduler then holds back nothing in that pause,
and the ``idle`` that ends the pause ends the count as a count ends outside a
pause with no request held, with the 903-tick hold after it; the trailer marks
the lane when that hold ends, after the die's limit. A count with no early
start is marked lost at its 292nd end in one pause, after about 262 ms.

The second place was the early count's backdate. A die that requested after
its limit in the hold keeps its request until the lane's next ``idle``, and the
request that answers that ``idle`` starts an early count, backdated by the
quiet ticks when the ``idle`` was sent. The quiet time stopped at 63 ticks, so
after a hold that outlasted it by more than a few ticks the early count could
end after the die's limit. The quiet time is now 10 bits and starts again,
from 16 ticks or fewer, where a count ends outside a pause, since the die's
request came after the count's end; the early start is loaded into the idle
timer when the ``idle`` issues. An ``idle`` after more than 893 quiet ticks
could not start a count early enough, and the lane gets none then: a request
that the die still holds ends at its limit without a mark, and its next
request is answered as usual.

Tests
-----

The release's bench patch adds a pauselimit case with 26 limits in one pause
to ``stall``, on lane 2 after that lane's three-limit case, which puts the
die's limit about 54 ticks after the end of the block's count, past the
51-tick hold of release 1.7. On the release 1.7 RTL with this bench
(``+test=pauselimit``, 7.2727 ns)::

   [1526844 ns] pauselimit, 26 limits in the pause: lanes 0100 get one event each 480 ns before their limit at die time 41678, a row slot 153 ns after it
   ERROR at 1529606.2 ns: lane 2: event grant without a request

On the mended RTL the case ends with the die's limit holding the event and no
event grant after it.

Each pause case also bounds the ``idle`` that ends the pause: the hold after
the count's k-th end in the pause is 6 + 3 (k - 1) ticks, and the die's k-th
limit comes about 2 + 2 (k - 1) ticks after that end, so the case fails when
the ``idle`` comes more than k + 8 us after the die's last limit. The mutant
draw of the sign-off command on commit ``959f857`` left control mutant 99
alive::

   survivor 99 (control): build/r15/src/rtl/slot_lane.sv:390: 'lane_flush | issue_events | (hold_expired & ~paused) | resume_lost' stuck at 0 as the condition of 'hold_next <= 10'd6;', in the logic of u_slot_scheduler.g_lane[2].u_slot_lane

With it lane 2's hold register does not start again at 6 after a count, so
the next count's hold starts from the previous one's. With that change planted
on lane 2 alone and the 26-limit case on lane 2 after its three-limit case::

   [1523593 ns] pauselimit, 26 limits in the pause: lane 2's idle 50.1 us after the die's last limit
   ERROR at 1523593.1 ns: pauselimit, 26 limits in the pause: lane 2's idle came 50.1 us after the die's last limit, more than the 34 us that the hold after 25 restarts allows

and on the RTL the idles come 4.1 to 7.9 us after the die's limit in the
short cases and 29.1 us in the 26-limit case.

Two long cases run in a hold probe bench, the testbench with
``tb/hold_probe.sv`` built in, which hands the bench the ticks that each count
of a lane's scheduler has left when a request starts it. Its ``longhold`` run
(``make r15-hold-probe``, ``grade-hold-probe``, ``lp-hold-probe``) holds
holdbackdate, 100 restarts in one pause followed by a request that the die
sends just after its limit in the 306-tick hold, and lostlimit, the pauselimit
case with 300 limits. At 7.2727 ns on the mended RTL::

   [2906531 ns] holdbackdate: lane 2's request at 2802194 ns ignored in the hold, idle at 2906406 ns, count started at 2906480 ns with 577 ticks left
   [2906531 ns] holdbackdate: lane 2's early count ends 219 ticks before the die's limit, event grant 0.12 us after the idle
   [10866064 ns] pauselimit, 300 limits in the pause: lane 0's request at 10852079 ns, die limit at 10852541 ns with the event, no event grant after it

and 223 ticks at 6.25 ns on the grade. With the quiet time stopping at 63
ticks, as in release 1.7, on the mended RTL otherwise::

   [2906531 ns] holdbackdate: lane 2's request at 2802194 ns ignored in the hold, idle at 2906406 ns, count started at 2906480 ns with 832 ticks left
   ERROR at 2906531.1 ns: holdbackdate: lane 2: the block's count ends at die time 92889, 36 ticks after the die's limit at 92853

On the release 1.7 RTL the 51-tick hold ends before the die's limit and the
die's request is taken at once::

   ERROR at 2707217.0 ns: holdbackdate: lane 2: the request at 2702214 ns was not ended by an idle

The lines on the mended RTL are of commit ``959f857`` (working tree, 00:57).
The run with the quiet time stopping at 63 was made on the first form of the
mend, commit ``4e9d2bd``, whose scheduler differs only in how it keeps the
hold and the early start. The planted
faults ``*_n10_hold_stops_at_51`` (the hold stops growing at 51 ticks, caught
by ``stall``) and ``*_n10_quiet_stops_at_63`` (caught by the hold probe,
rebuilt in the fault's copy by ``make *-hold-probe-again``) take each part of
the mend back in every configuration. ``make *-hold-probe-bad`` runs
holdbackdate with the die's limit taken 300 ticks early and passes only when
the check fails.

The longhold cases take 3 and 8 ms of simulated time, about 45 and 100 s of
run time, too long for the twelve runs that the sign-off command repeats for
its coverage and mutant checks, so those checks do not reach the lost count,
the 903-tick bound or the 893-tick quiet bound. The holdbackdate case holds
``out_ready`` low from the end of the pause until 5 us after the die's
limit, so that the trailer that marks the block's count follows the die's
limit: the testbench's model takes a mark that comes more than 50 us before
the die's discard as false, and the block's count ends about 200 us before
it, as the specification allows after 100 restarts.

Layouts
-------

The first form of the mend (commit ``4e9d2bd``) widened the restart count,
the quiet time, the backdates and the hold, with a multiplier for the
restarts, and its layouts took the floorplan's utilization of the 137.5 MHz
part to 53.27%, over the 52% +- 1 that the floorplan check asks for (CI run
of ``4e9d2bd``, ``r15-check-floorplan``). The second form keeps one 10-bit
register for the hold that the count's end asks for, in place of the restart
count and the early count's backdate, and loads the early start into the
idle timer when the recovery ``idle`` issues, in place of a copy of the quiet
time. Each lane's scheduler then holds two flops more than in release 1.7,
and the core chains 2,096 flops each.

The three parts of the second form were laid out from synthesis in the
working tree with the flow of release 1.7 unchanged, at six threads each
(00:52 to 00:57), and recorded with ``--record`` on the figure checks (00:57
to 01:18). Against the release 1.7 layouts:

======================================  ==================  ==================  ==================
Figure, release 1.7 to 1.8              137.5 MHz part      160 MHz grade       low-power rev.
======================================  ==================  ==================  ==================
cells after synthesis                   27,553 to 27,839    27,513 to 27,783    23,918 to 24,167
utilization at the floorplan            52.85 to 52.93%     52.83 to 52.90%     52.24 to 52.32%
setup slack, ``func``, slow             +0.835 to +0.433    +0.160 to +0.178    +0.948 to +0.545
hold slack, worst mode and corner       +0.113 to +0.107    +0.132 to +0.142    +0.090 to +0.118
power, typical corner (mW)              37.30 to 38.10      43.61 to 43.51      29.74 to 29.18
======================================  ==================  ==================  ==================

The revision's power is that of the goal's window, 20 to 145 us of the
workload.

The first release run, on a clean clone of commit ``afb0932`` (02:15 to about
04:05), built these layouts again, identical to the working tree's, and its
project checks found the ``core_clk`` skew of two parts over the target::

   core-skew: earliest 2.066 ns at u_event_store.g_lane[1].g_bank[1].u_bank_control.u_bank.u_macro/A_CLK
   core-skew: latest 2.675 ns at u_event_store.g_lane[3].g_bank[0].u_bank_control.time_high[4]$_DFFE_PN0P_/CLK
   core-skew: skew 0.609 ns (target 0.6), insertion delay 2.675 ns (target 3.0)

   core-skew: earliest 2.034 ns at u_event_store.g_lane[0].g_bank[0].u_bank_control.u_bank.u_macro/A_CLK
   core-skew: latest 2.680 ns at u_event_store.g_lane[3].g_bank[1].u_bank_control.read_word[10]$_DFF_PN0_/CLK
   core-skew: skew 0.647 ns (target 0.6), insertion delay 2.680 ns (target 3.0)

(the part, then the grade; the revision's was 0.417 ns). The tree hangs every
SRAM clock pin one level above the leaves, one cell ahead of the registers,
which the read port's path into the capture registers needs, and in the
grade the read capture registers get a later clock on purpose; the earliest
pins of both parts were SRAM write ports, which serve no path that an early
clock helps. The sign-off command passed the part under the release bars in
that run (31 passed), and its fault check caught all 22 planted faults of the
part, ``*_n10_hold_stops_at_51`` in ``stall`` and
``*_n10_quiet_stops_at_63`` in the hold probe among them; the run was
stopped before the grade's and the revision's verdicts.

The routed ECO now runs a step of its own first (``tools/sram_clock_eco.tcl``,
commit ``9a513fa``): every SRAM clock pin that comes more than 0.57 ns before
the latest register clock pin, on the routed wires, gets an ``sg13g2_buf_1``
beside it, a read pin only while the worst setup slack at its data outputs
is at least 0.15 ns; the ECO's hold repair follows. With a room of 0.3 ns two
of the grade's read pins, with 0.21 and 0.26 ns of read slack, kept their
early clock and the grade's estimate stayed at 0.605 ns, so the room is
0.15 ns, of which a cell of delay leaves some. In the working tree (03:46 to
04:05) the step delayed 8 pins of the part and 8 of the grade and none of the
revision's, the project's skew check gave 0.561 and 0.564 ns, and the sign-off
command's slack check passed on the part and the grade.

Release run
-----------

``make release`` ran on a clean clone of commit ``9a513fa`` from 04:08 to
06:04, with ``build`` a link to an empty folder. The three layouts were built
side by side at six threads each, the sign-off command ran under the release
bars on the three configurations side by side, and the project's checks ran
beside it, each failing twin failing as it must; ``make release`` exited 0.
The sign-off command's verdicts::

   SIGNOFF PASS graupel_seq: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS graupel_seq_160: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS graupel_seq_lp: 31 passed; not applicable: lock, rebuilt, levels

The lock check compares nothing in a clone that has no locked originals
beside it; ``signoff lock`` in the working tree passed (0 of 11 locked files
missing or changed, no pending row). The fault check caught 22 of 22 planted
faults in the part and the revision and 23 of 23 in the grade. The mutant
check caught 28 of 30 mutants and 19 of 20 control mutants in each
configuration; the survivors are mutants 5 and 27 and control mutant 102, as
in release 1.7. Coverage is 99.1% of lines and 98.2% of branches (release
1.7: 99.8% and 99.4%); the lines of the lost count and of the 903-tick and
893-tick bounds are among those that the sign-off runs do not reach. The bench
check's twelve runs took 62.8 s of simulation together for the part (71.1 s
for the grade, 60.5 s for the revision), against 34.1 s in release 1.7, with
the sign-off command's note that over 40 s makes its gate-level and mutant
checks slow; the 26-limit case adds about 0.8 ms of simulated time to
``stall``.

======================================  ==============  ==============  ==============
Figure                                  137.5 MHz part  160 MHz grade   low-power rev.
======================================  ==============  ==============  ==============
setup slack, ``func``, slow             +0.433 ns       +0.073 ns       +0.545 ns
setup slack, ``scan``, slow             +6.567 ns       +6.321 ns       +6.453 ns
hold slack, worst mode and corner       +0.107 ns       +0.139 ns       +0.118 ns
``core_clk`` skew (``core-skew``)       0.561 ns        0.564 ns        0.417 ns
``core_clk`` insertion                  2.675 ns        2.679 ns        2.738 ns
earliest clock pin (SRAM)               2.113 ns        2.115 ns        2.320 ns
lane port skew, worst lane              0.461 ns        0.441 ns        0.441 ns
farthest port buffer                    45.5 um         42.7 um         39.3 um
views-timing, without / with drivers    3.2 / 8.6 ps    5.4 / 6.5 ps    9.4 / 9.0 ps
views-agreement, optimistic side        +23.8 ps        +8.5 ps         +12.7 ps
power, typical corner                   38.13 mW        43.54 mW        29.18 mW
IR drop, worst rail                     0.107%          0.098%          0.104%
cells after synthesis                   27,839          27,783          24,167
cell area                               908,301 um2     913,893 um2     884,671 um2
======================================  ==============  ==============  ==============

The part's hold slack is in scan mode at the fast corner, the others' in
``func`` mode. The revision's power is that of the goal's window, 20 to
145 us of the workload. The grade's setup slack fell from +0.178 ns on the
layout before the SRAM clock step to +0.073 ns: two of the SRAM read clock
pins that the step delayed had 0.21 and 0.26 ns of read slack. ``.ci/run``
with an empty ``HOME`` exited 0 on a clean clone of commit ``afb0932`` (02:15
to 02:57) and of commit ``69bd650``, which holds this run's code and
documents (06:08 to 07:00). ``runs/signoff.csv`` holds ``--record`` on the
working tree's layouts of ``9a513fa``, whose final netlists equal the release
run's.

The manifests of the hand-off views, each written from commit ``9a513fa``
(file, bytes, sha256):

137.5 MHz part (``build/r15/handoff/``)::

   graupel_seq.gds              74447506  6656488d1e3e972e7f3402766cda19dd6f5dd13cc284cef28f393cca35d4028e
   graupel_seq.lef                 71076  6f0d3ff02565110b244189a7cd97a4f6b824c6fe494267f8bbc1033a7b3cb764
   graupel_seq.v                 7497647  80e7c04a2893c74a5753430d3d758235ada45818c8d0dab45985724c03d0e866
   graupel_seq_fast.lib           613105  74cd8c54670b694b9ac6a1cc04bc5885ef023fac54912e2cc93ea5d02d202a85
   graupel_seq_fast.spef        53249658  fd28a388c50cfb0b76d4c8ce638dc22c566a20fdf89fd304cef502011004a395
   graupel_seq_func.sdc            73356  cfccd105c7f1414384aa3479498627157588391106f3ddd24c998876131cad78
   graupel_seq_scan.sdc            77996  9b1b989fd97fccd3d3d9038c1c0b6790f115cc8b4a5361b49116ee884b064f90
   graupel_seq_slow.lib           601764  fbb304c31733c9527c56579f0bed7ff02de0c328c6d7ab2efc90ab8acd224561
   graupel_seq_slow.spef        53249658  2e454d1b5ba5fbfbb6329519d3b01362c8224841123c3a5dc1bb9c0226f4e988
   graupel_seq_typical.lib        613492  3bec6fb950dcd3ca1d0ba9c62d9fd5b403a17e953c7fac029a994f574c828b89
   graupel_seq_typical.spef     53249657  1b358f50dfa35add3a7c42570b947d0c863bd736f58df5f93f4c7e057c6cb7ea
   lane_timing.rst                 15612  24bb2ffa87761b202ef5ccadd67c6b282b5cf34077a5026e76e8146ee1fe20e0

160 MHz grade (``build/grade160/handoff/``)::

   graupel_seq.gds              76483634  859ccaa9bbd0062e9c104cfbc769979e9be81d90985ad7b078333c32425f689e
   graupel_seq.lef                 71778  c733756dc5abf6a9cd08f8ddbc412624eca918fd2a72873fe2a03380ec09ed98
   graupel_seq.v                 7591141  772c8a9a989b1273901778fecd658221d71f6559fee3031b5e65b12e08727bdf
   graupel_seq_fast.lib           615263  842da620176a606c2e32b7941e7b20c1d18de9998ec0a78c13be5725db3264da
   graupel_seq_fast.spef        54679859  91614304e1bf0b9bd18cd81c4bab341e8ea2639839827926e48366382d37a85e
   graupel_seq_func.sdc            72322  a922390633a35478a0aac2680ace85a88803900418bde155f2627e5705093a26
   graupel_seq_scan.sdc            76992  f08d9128727a7c3a6ea5c662336531f79d9badded2729243ff036599105af687
   graupel_seq_slow.lib           606195  78d8ea71a0b00e71ac0e07d4bc2915bea3cd25d6e8cc953e981f000406352c95
   graupel_seq_slow.spef        54679859  1be31cb37026e0466c734ced826ed2d302961d43c65dd4717b51f4fe46b9cce9
   graupel_seq_typical.lib        615997  26b030fe2300c4206980b4f963ce9808da499da4e351db61b3f2d82e4c148b5a
   graupel_seq_typical.spef     54679858  daa47203852616c28d0d1fe15d61bcbc1cd0430d9cfa690bbeb966b2b8a44573
   lane_timing.rst                 15612  1705eaf54b65dd93de2ce13408613bb610b7a052722d022b184e1576387ba105

low-power revision (``build/lp/handoff/``)::

   graupel_seq.gds              72813522  d63cad37d8d279d7aaac2cd8a50b46695d7bed89a8450c7bc41a50d41d23c985
   graupel_seq.lef                 71495  63b6e42e1f22cf3a449bee531b215b28bfd0472b4cfc890d7a9faf9cf50fb258
   graupel_seq.v                 7107949  fcd3f6b7adccbacb5cf57e750fc50b1d60e40e7d0f24fdb56fd861741e4b3f75
   graupel_seq_fast.lib           614965  252ef739de4613a783174db7286f21fb1428304b9c9cbdf3927be031a0d72574
   graupel_seq_fast.spef        50819081  956de95a8d0c7a11edea35b3ba656bd7ebab710d5d21430973b4bc45e224a6da
   graupel_seq_func.sdc            73356  5814bf6f5f6a3a73240c6c4b96f397e79edba55423e3fcc6df01e494f6b5b3af
   graupel_seq_scan.sdc            77996  f1d20117a5bfdff6ec5ce2c17417a1a5a70d2cd05d3db0e4fad37a4a7477b2b8
   graupel_seq_slow.lib           601930  ad456133cc3209b84279c0401b82f57ae4b6f20130990b53f4fb9e2b7c3d0168
   graupel_seq_slow.spef        50819081  fa625a907fbe4f2ab81ef7e825e0930c752faa4f944fb1b3e5da416540175c37
   graupel_seq_typical.lib        615492  fc64999a095c4f5f30fa39d060eead11c47bdbec614772b0855cf531e31477c4
   graupel_seq_typical.spef     50819080  c60fb95afada7eaf03dc14caefa4191a55ef9b3c5851c9c1b24b5c9224eb81fe
   lane_timing.rst                 15612  02fbdf28fecc4912f777fc5859afc83c9028f0503b4297a6def571447c4ea86d

``runs/r18-layout.png`` is the part's layout picture from ``make r15-picture``
in that run.

Not checked
-----------

The sign-off command's coverage and mutant checks do not run the longhold
cases, so no run that they make reaches the lost count, the 903-tick bound or
the quiet time past 893 ticks. No run has a request lost on the link in a
hold of more than 63 ticks, or an early count that restarts in a pause after
such a hold. The N10 cases run with dies that count their microsecond
boundaries; a die that counts elapsed time, whose limit comes up to 2.2 us
later each restart, is not run against them. The turnaround check places the
block's hold from the die's limits, not from the block's own count. The
protocol models in ``model/`` do not describe releases 1.5 to 1.8.
