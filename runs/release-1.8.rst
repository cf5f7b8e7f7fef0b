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

``make release`` started on a clean clone of commit ``9a513fa`` at 04:08,
with ``build`` a link to an empty folder, and had not finished when this
record was written. By 05:20 the three layouts were built, the project's
checks on them had passed, each failing twin failing as it must, the
``core_clk`` skew at 0.561, 0.564 and 0.417 ns (part, grade, revision), and
the sign-off command had passed 29 of its checks on the part and the grade
and 27 on the revision under the release bars, with its fault check still
running. ``runs/r18-layout.png`` is the part's layout picture from ``make
r15-picture`` in that run.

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
