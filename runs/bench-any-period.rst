Testbench at any core period
============================

The testbench took ``+period_ns`` but assumed 137.5 MHz elsewhere: its timing
generator ticked every 137 or 138 core cycles, the workload's rows ran at the
reset ``ROW_TIME`` of 1,591 cycles, ``events_per_kcycle`` converted
microseconds at 137.5 cycles, and the block delays behind the turnaround and
credit checks were fixed in nanoseconds. At 6.25 ns its microsecond would have
lasted 859 ns. The bench now derives all of these from the period
(``tb/README.rst``), and the patches of releases 1.1 and 1.2 were changed
where they touch the same lines and still apply without fuzz.

Changes
-------

* The timing generator counts the microsecond in hundredths of a core cycle,
  100,000 divided by the period and rounded: 137.50 cycles at 7.2727 ns and
  160.00 at 6.25 ns. Restarts after fast ticks load the whole cycles and keep
  the remainder, as the fixed count of 137 did.
* Every run but ``powerup`` loads the row time of 120 frames/s for its period
  (11,574 ns in whole cycles, 1,851 at 6.25 ns) through the ring while its
  first events are generated. At 7.2727 ns that is the reset value and the
  ring is not written.
* ``events_per_kcycle`` divides by the core cycles counted between the ticks
  that started the first and the last measured window.
* The block delays of the turnaround and credit checks (decode, grant issue,
  slot start, tick lag) keep their 137.5 MHz values and move by their number
  of core cycles times the change of period. The slot guard of an 8-event
  burst is the specification's 680 ns in whole cycles plus three.
* The limit cases of release 1.2 place their ticks one microsecond of cycles
  apart, and the crossing bound of release 1.1 moves its seven core cycles.
* Each run prints the period, the tick spacing and the row time first::

      graupel_tb: test workload, seed 1, core_clk 6.2500 ns, a tick every 160.00 cycles, row time 1851 cycles

Releases 1.0 to 1.2 at 7.2727 ns
--------------------------------

Every target was run on the unchanged checkout and again after the change.
The logs are the same line for line, apart from the first line and the
throughput line, which now also print the tick spacing, the row time and the
counted cycles. A trace of the core cycle of every tick, taken from a
monitor bound into both benches for this comparison and not kept, is the same for all eleven release 1.0 runs,
the release 1.2 ``crossing`` run (5,193 ticks, the longest) and the limit run
alone (5,149 ticks).

=====================================  ============================  ===================
Target                                 Figures, before and after     Requests timed,
                                                                     undecided
=====================================  ============================  ===================
``make bench``                         505.0, 1590.8, 102.5 ns       13,946, 566
``make bench-credit``                  the same, 0 outside bounds    14,396, 59
``make bench-credit-bad``              fails below 250 and above     -
                                       132, as it must
``make eco-bench``                     505.0, 1590.8, 102.5 ns       14,068, 576
``make eco-bench-credit``              the same, 0 outside bounds    14,522, 61
``make v4-bench``                      505.0, 1590.8, 102.5 ns       14,271, 498
``make v4-bench-credit``               the same, 0 outside bounds    14,622, 84
``make v4-limit-probe``                12 placements as intended     -
``make v4-limit-probe-bad``            caught, as it must            -
=====================================  ============================  ===================

The figures are ``events_per_kcycle``, ``row_cycles`` and
``grant_turnaround_ns``. The sign-off command's ``design``, ``bench``,
``coverage``, ``mutants`` and ``faults`` stages passed with the new bench on
the release 1.1 and 1.2 configurations (``--only``), with the same surviving
mutants as before (three of the sign-off draw and one control mutant), and
CI ran those of release 1.0. The smallest spare between a granted burst and the
next row slot is 311 ns in every release. The twelve release 1.2 runs took
49.9 s before and 48.3 s after, with two simulations side by side.

Release 1.2 at 6.25 ns
----------------------

``make v4-bench PERIOD_NS=6.25``, ``make v4-bench-credit PERIOD_NS=6.25`` and
``make v4-limit-probe PERIOD_NS=6.25`` on the release 1.2 RTL. Eight of the
twelve runs pass.

==================  ======  ===========  ==========  ==============
Run                 Result  Timed        Undecided   Smallest spare
                            (pins)       (pins,
                                         probe)
==================  ======  ===========  ==========  ==============
workload            PASS    1,418        4, 4        229 ns
storm               FAIL    281          91, 0       54 ns
crc                 PASS    1,577        19, 6       226 ns
stall               PASS    424          32, 0       284 ns
epoch               PASS    984          0, 0        219 ns
resets              PASS    1,595        69, 12      242 ns
reconfig            PASS    2,775        15, 13      212 ns
directed            FAIL    2,353        46, 9       116 ns
random, seed 1      FAIL    674          90, 1       159 ns
random, seed 2      PASS    1,132        25, 5       209 ns
powerup             PASS    402          46, 3       212 ns
crossing            FAIL    111          30, 18      130 ns
==================  ======  ===========  ==========  ==============

Over all twelve runs 15,062 requests were sent, 13,726 timed at the pins and
14,045 with the probe, and 467 stay undecided at the pins and 71 with the
probe. The workload gives ``events_per_kcycle`` 505.0, ``row_cycles`` 1844.3
and ``grant_turnaround_ns`` 82.5. The largest uncontended turnaround of any
run is 92.5 ns (random, seed 2), against 102.5 ns at 7.2727 ns. The probe
measured decodes of 37.5 to 43.7 ns, inside the derived 35.9 to 45.9 ns.

Every failure is the burst room check::

    storm:           lane 2: grant of 64 events ends 144 ns before the next row slot
    directed:        lane 1: grant of 64 events ends 116 ns ...
    random, seed 1:  lane 0: grant of 32 events ends 159 ns ...
    crossing:        lane 0: grant of 64 events ends 130 ns ...

A granted burst must end at least 200 ns before the next row slot at the
pins. The slot timer's guards are 97, 119, 163 and 251 cycles, rounded up for
7.2727 ns cycles; at 6.25 ns they last 606, 744, 1,019 and 1,569 ns, against
the 680, 840, 1,160 and 1,800 ns that the burst, its start and the grant
path need. A burst granted at the guard therefore ends 54 to 144 ns before
the slot, where at 7.2727 ns the smallest spare is 311 ns. This is a limit of
the release 1.2 RTL at 160 MHz, not of the testbench, and stays failing: the
grade needs guards counted for its period (plan, section *160 MHz grade*).
The credit bench fails the same four runs for the same reason, with no
credit sample outside its bounds.

``make v4-limit-probe PERIOD_NS=6.25`` finds all twelve placements in the
cycle intended, but its run ends ``BENCH FAIL`` on the same check (``lane 0:
grant of 64 events ends 140 ns``), so the target fails. For the same reason
``v4-limit-probe-bad`` prints that the late ticks were not caught, although
its probe lines show every placement a cycle late. The ``crossing`` run's
limit rounds themselves report 12 limits, none unmarked, no false mark and a
longest hold of 936 us, and the crossing cases before them pass.

Bench fault found at 6.25 ns
----------------------------

The first credit run of random, seed 1 at 6.25 ns failed with ``lane 0:
credit 12 at the decode ... is below the bound of 35``. Lane 1 had 230 events
in its bank and a 25-event burst on the wire, filled the bank in mid-burst,
and the window closed early, after which the credit is that of the write
buffer alone. The bench let a window close early only once a bank was nearly
full with bursts whose CRC word had left the die, but a burst writes its
events before its CRC word. It now counts every burst that has started by the
decode. No figure at 7.2727 ns moved.

Row spacing
-----------

``row_cycles`` at 6.25 ns is 1844.3 against a row time of 1,851. The slots
themselves run at the row time, which the bench's slot tracker checks at the
grant pins. The figure is the mean spacing of the 13 row packets at the
output, and a row packet leaves up to about 4.5 us after its slot when it
queues behind an event packet (a debug print of the packet times showed
intervals of 1,529 to 2,580 cycles at 6.25 ns and 1,372 to 2,288 at
7.2727 ns). Over twelve intervals the first and the last packet's delays move
the mean by tens of cycles either way; at 7.2727 ns it happens to read 1590.8.

Other observations at 6.25 ns
-----------------------------

* The lanes carry the workload's 505 events per 1,000 cycles (80 million
  events/s at 160 MHz).
* Window 0 closes early in the start-up backlog. In random, seed 1 (542
  events per 1,000 cycles, uneven lanes), all 11 windows close early, with 867
  events arriving per 10 us window.

Weaknesses and what was not run
-------------------------------

* The tick follows the nominal period, while the simulator runs a 7.2727 ns
  clock at 7.272 ns, so the bench's microsecond is 999.9 ns at that period.
  The drift is -0.1 ns a microsecond, at most -18.1 ns over the longest run of
  normal ticks (powerup), inside the 50 ns of the specification. The
  microsecond after a two-cycle tick stays one cycle long, to keep the
  7.2727 ns pattern.
* The loaded row time is not range-checked: below about 5.65 ns it would
  exceed ``ROW_TIME``'s maximum of 2047.
* The tick lag of eight core cycles and the other moved delays were validated
  at 7.2727 ns and, by the probe's decode times, at 6.25 ns; no other period
  was run.
* At 6.25 ns the bench takes the guard of an 8-event burst as 112 cycles, from
  the specification's rule, while the release 1.2 RTL uses 97. A request
  decoded 97 to 112 cycles before a slot is therefore set aside as contended
  and its turnaround is not judged.
* The new failure for a window start without a logged tick has not been seen
  to fail on a bad input.
* Releases 1.0 and 1.1 were not run at 6.25 ns, apart from one workload run
  of release 1.0, which passed.
