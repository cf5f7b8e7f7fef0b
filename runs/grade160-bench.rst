160 MHz grade, testbench
========================

The 160 MHz grade's RTL is the release 1.2 RTL with the slot timer's burst
guards counted in 6.25 ns cycles: 112, 138, 189 and 291 cycles in place of
97, 119, 163 and 251. ``make grade-sources`` builds it in
``build/grade160/src`` from the patches of ``eco/w5``, ``eco/v4`` and
``eco/g160``, with ``core_clk`` at 6.25 ns in the copy's ``design.json``.
Unless a section says otherwise, everything below ran on that copy at
6.25 ns, and is compared with the release 1.2 RTL at 6.25 ns of run record
*Testbench at any core period*. No layout of the grade
was built or checked here.

Commands::

   make grade-bench grade-bench-credit grade-limit-probe grade-limit-probe-bad
   make -f build/grade160/src/tb/bench.mk bench-credit-bad PERIOD_NS=6.25 \
       DESIGN_JSON=build/grade160/src/design.json \
       BENCH_CREDIT_DIR=build/grade160/tb-credit \
       BENCH_PROBE=build/grade160/src/tb/credit_probe.sv
   signoff run signoff/graupel_seq_160.toml \
       --only lock,design,bench,coverage,mutants,faults -j 4 --out build/signoff-grade-fn

The make targets are in ``flow/grade_bench.mk`` and keep their builds and logs
in ``build/grade160/tb``, ``tb-credit`` and ``tb-limit-probe``.

Testbench runs
--------------

All twelve runs pass on the grade's RTL, with and without the credit probe.
On the release 1.2 RTL at 6.25 ns, ``storm``, ``directed``, ``random`` with
seed 1 and ``crossing`` failed the burst room check. With the guards counted
for the period, the smallest spare between a granted burst and the next row
slot is 304 ns (``workload``), against 54 ns before and 311 ns on release 1.2
at 7.2727 ns. Each pair of columns below gives release 1.2 and then the grade:
the result, the requests timed at the pins, the requests undecided at the pins
and with the credit probe, and the smallest spare in nanoseconds.

==============  ====  =====  =====  =====  ======  ======  ===  =====
Run             1.2   grade  1.2    grade  1.2     grade   1.2  grade
==============  ====  =====  =====  =====  ======  ======  ===  =====
workload        PASS  PASS   1,418  1,401  4, 4    5, 5    229  304
storm           FAIL  PASS   281    285    91, 0   89, 0   54   326
crc             PASS  PASS   1,577  1,569  19, 6   18, 6   226  306
stall           PASS  PASS   424    421    32, 0   32, 0   284  399
epoch           PASS  PASS   984    979    0, 0    0, 0    219  366
resets          PASS  PASS   1,595  1,588  69, 12  68, 12  242  322
reconfig        PASS  PASS   2,775  2,764  15, 13  17, 14  212  310
directed        FAIL  PASS   2,353  2,341  46, 9   46, 8   116  309
random, seed 1  FAIL  PASS   674    654    90, 1   97, 1   159  321
random, seed 2  PASS  PASS   1,132  1,110  25, 5   41, 5   209  306
powerup         PASS  PASS   402    392    46, 3   45, 5   212  308
crossing        FAIL  PASS   111    118    30, 18  31, 20  130  339
==============  ====  =====  =====  =====  ======  ======  ===  =====

The figures of the workload run and the request counts over all twelve runs:

=====================================  ===================  ===================
Figure                                 release 1.2,         grade,
                                       6.25 ns              6.25 ns
=====================================  ===================  ===================
``events_per_kcycle``                  505.0                505.0
``row_cycles``                         1844.3               1844.3
largest uncontended turnaround         92.5 ns              82.5 ns
                                       (random, seed 2)     (every run)
requests sent                          15,062               14,746
timed at the pins, with the probe      13,726, 14,045       13,622, 13,958
undecided at the pins, with the probe  467, 71              489, 76
=====================================  ===================  ===================

The longer guards grant fewer bursts close to a row slot, which changes the
traffic of every run, so the counts differ by a few percent. A run goes on
after a failed check, so the failing runs of release 1.2 are counted over
their whole length. The workload's throughput
line reads::

   throughput: 10504 events in windows 1 to 13 (130 us, 20800 core cycles)
   FIGURE events_per_kcycle 505.0

``row_cycles`` is the mean spacing of the row packets at the output, as
explained in *Testbench at any core period*, section "Row spacing"; the slots
themselves run at the loaded 1,851 cycles. The twelve runs took 47.4 s in
``grade-bench``, two simulations side by side, and 37.0 s of simulation under
the sign-off command (``rtl_simulation_s``).

Credit bench and limit probe
----------------------------

``make grade-bench-credit`` passes every run and prints the probe's
comparison. The 29,468 credit samples stay inside their bounds, the decode
came 37.5 to 43.7 ns after the CRC word (inside the derived 35.9 to 45.9 ns),
and the probe decided 448 requests that the pins left open. The failing twin
fails as it must::

   credit offset -10: workload fails as it must
     ERROR at 12368.8 ns: lane 0: credit 245 at the decode of the request sent at 12328.8 ns is below the bound of 250 from the pins
   credit offset 10: workload fails as it must
     ERROR at 19993.8 ns: lane 3: credit 182 at the decode of the request sent at 19956.2 ns is above the bound of 178 from the pins

``make grade-limit-probe`` passes with ``limit-probe: PASS, 12 placements in
the cycles intended`` and ``BENCH PASS``. On the release 1.2 RTL at 6.25 ns
the placements landed too, but the run failed the burst room check. ``make
grade-limit-probe-bad`` moves every placed tick a cycle late, its check
reports the four event grants of the count's last cycle and the four held
``idle`` grants as missing, and the target prints ``grade-limit-probe: ticks
placed a cycle late fail as they must``.

Sign-off command
----------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  bench        20 of 20 items passed, 169 s
   PASS  mutants      2 of 2 items passed, 578 s
   FAIL  faults       10 of 11 items passed, 485 s
           fail g160_s4_flush_keeps_cut_burst: no item of bench:run/test=resets went from pass to fail
   SIGNOFF FAIL graupel_seq_160 (not signed off): 5 passed; failed: faults

The S4 fault is now judged by a target of its own, ``make
grade-resets-seed8`` (section *S4 at 6.25 ns*). The layout's sign-off
runs, recorded in *160 MHz grade, layout and closure*, catch all eleven
faults.

Coverage is 99.8% of lines (1,038 of 1,040) and 99.3% of branches (444 of
447), as on release 1.2. The sign-off draw's mutants are caught at 86.7%
(26 of 30, bar 85%) and the control mutants at 95% (19 of 20, bar 70%),
against 90% and 95% on release 1.2. These mutants survive:

======  =======  ==========================================================
Number  Draw     Change
======  =======  ==========================================================
5       all      ``u_timebase.us_tick`` never reset
19      all      lane 2's aligner ``burst_open`` reset to 1
24      all      ``update`` inverted in ``update | refresh_start`` of the
                 ring's ``shadow_toggle`` (``config_chain``)
26      all      lane 3's read-pointer synchronizer ``q`` never reset
100     control  lane 3 bank 0's ``write_time_high`` stuck at 1 in the logic
                 of ``time_high``
======  =======  ==========================================================

Mutants 5, 19, 26 and 100 are the known survivors of every release (review
row W2). Mutant 24 is new at 6.25 ns. The same change, made by hand in a
scratch copy of the release 1.2 RTL, fails ``resets`` at 7.2727 ns::

   ERROR at 67041.3 ns: row slot after 1590.9 cycles, expected 1400

and passes all twelve runs at 6.25 ns apart from the four burst room
failures of that RTL. With the mutant the ring announces its shadow register
in every ring cycle without an update, so after the ring reset that follows
an odd number of updates the core takes the shadow's reset ``ROW_TIME`` of
1,591. At 7.2727 ns the slot tracker sees a row slot at that value. At
6.25 ns the run passes, and why no slot shows it there was not traced. The testbench is frozen, so no test was
added.

The faults of releases 1.0 to 1.2 are planted in the grade's copy by copies
of their patches in ``tests/cases/faults/`` named ``g160_*``, because the
command applies each patch with ``patch -p1`` from the root of its copy of
the project: the release 1.0 patches name ``rtl/``, which the grade does not
use, and those of 1.1 and 1.2 name ``build/eco/w5/src`` and
``build/eco/v4/src``. M2 and M3 were rewritten for the grade's
``slot_lane.sv``, in which ``resume_wanted`` also holds ``~limit_block`` (M2)
and the held request is ``request_taken`` (M3). The others carry the same
change at new paths and lines. ``g160_guards_137mhz.patch`` is new and puts
back the guards of 97, 119, 163 and 251 cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Fault
     - Result
     - First failing line
   * - S1, ``full_bank_holds_window``
     - caught
     - ``storm``: ``gated_fifo.sv:72`` assertion in lane 1's write buffer
   * - S2, ``timebase_not_aligned``
     - caught
     - ``epoch``: window 0 starts at 5 us, not where the timebase aligns
   * - S3, ``window_starts_undrained``
     - caught
     - ``directed``: window 21 starts at 1254 us, later than 1234
   * - S4, ``flush_keeps_cut_burst``
     - missed, then caught
     - none of the twelve runs; ``make grade-resets-seed8``: window 3:
       lane 0 event 8a871025 out of order or lost
   * - S5, ``rollback_keeps_time_high``
     - caught
     - ``crc``: window 0 starts at 1024 us, the timebase aligned at 0
   * - M2, ``no_idle_after_core_reset``
     - caught
     - ``resets``: lane 0: event grant before the idle grant that follows a core reset
   * - M3, ``request_kept_through_pause``
     - caught
     - ``workload``: lane 0: event grant 22.5 ns after the request that followed a pause
   * - W5, ``crossing_request_kept``
     - caught
     - ``crossing``: lane 0: event grant without a request (6,831 ns)
   * - V4, ``wait_ends_at_900``
     - caught
     - ``crossing``: lane 0: event grant without a request (308,261 ns)
   * - V5, ``idle_not_held``
     - caught
     - ``crossing``: lane 0 passed no limit in round idle against the end of a wait in a pause
   * - ``guards_137mhz``
     - caught
     - ``storm``: lane 2: grant of 64 events ends 144 ns before the next row slot

S4 at 6.25 ns
-------------

The S4 fault leaves a burst that a lane reset cuts open in its bank, so its
events are committed with the lane's next burst. The ``resets`` run shows it
only where a lane reset comes after the cut burst's first event has reached
the aligner. Scratch copies of the RTL that print the aligner's state at each
lane flush show that on the release 1.0 RTL at 7.2727 ns exactly one reset
does so (lane 3 at 48,708 ns), and at 6.25 ns none, on the release 1.0 RTL
or on the grade's. Lane 2's reset, placed for this case, comes as soon as the
die starts a burst of more than 16 words, so the lane flush reaches the
aligner before the burst's first event at both periods. The fault patch on
the release 1.0 RTL fails ``resets`` at 7.2727 ns::

   ERROR at 63088.2 ns: window 4: lane 3 event 6865342b out of order or lost, expected 51e1d82b

and passes it at 6.25 ns. The release 1.2 RTL with the fault gives the same
pair of results.

The testbench is frozen, but its seed moves the die's traffic, and with it
the bursts that the fixed lane resets meet. The grade's RTL with the S4
patch ran ``resets`` at 6.25 ns with seeds 1 to 24. Seeds 8, 14, 17, 21 and
24 fail, each with a lane 0 event lost after lane 0's reset::

   ERROR at 51928.1 ns: window 3: lane 0 event 8a871025 out of order or lost, expected 25031425

and the grade's RTL without the patch passes all five. A thirteenth run in
the grade's design file was tried first, but the sign-off command allows a
bench twelve runs at most (``design`` failed with ``bench/runs: 13 runs (at
most 12)``), and an extra bench does not count at a release. The twelve
runs of release 1.2 therefore stay as they are, and ``make
grade-resets-seed8`` in ``flow/grade_bench.mk`` builds the testbench afresh
from the grade's sources and runs ``resets`` with seed 8 at 6.25 ns. It
passes on the grade's RTL, and the S4 fault of the grade's configuration
names it as its command, which must fail with ``out of order or lost``.
The rollback is still exercised by one run's traffic, not by a lane reset
placed for it, which a later testbench should place a few words into a
burst.

Tick check on a bad input
-------------------------

The workload run fails when a measured window's start has no logged tick,
because ``events_per_kcycle`` counts core cycles between the ticks that
started the windows. In a scratch copy of the grade's testbench outside the
repository, the timing generator no longer logged the core cycle of each
tick (``tick_core_cycle``). The workload at 6.25 ns then ends::

   ERROR at 168002.1 ns: no tick logged at the start of a measured window
   FIGURE row_cycles 1844.3
   FIGURE grant_turnaround_ns 82.5
   BENCH FAIL

Weaknesses and what was not run
-------------------------------

* S4 is caught at 6.25 ns only by the ``resets`` run with seed 8, whose
  traffic puts a burst in lane 0's reset, outside the command's twelve runs,
  and mutant 24 survives at 6.25 ns only. Both come from the frozen testbench's timing at the new
  period, not from the guard change.
* The grade's RTL keeps the reset ``ROW_TIME`` of 1,591 cycles, which gives
  120 frames/s only at 7.2727 ns. The plan (section *160 MHz grade*) makes it
  1,851 for the grade, and the guards package parameters. The testbench's
  model holds the reset value at 1,591 (``ROW_TIME_RESET``), and ``powerup``
  checks the slots at it while the ring clock is stopped, so by that check
  the frozen testbench would fail an RTL that followed the plan (not tried).
  Every other run loads 1,851 through the ring.
* The bench's guard of 112 cycles now equals the RTL's, so no request falls
  between the two guards, as it did on release 1.2 at 6.25 ns.
* Gate-level simulation, equivalence, crossings and every layout check of the
  grade were not run, and this record covers no layout.
* The grade's RTL does not serve 7.2727 ns. A scratch run of ``resets`` there
  fails the turnaround check (``lane 1: uncontended request sent at
  21851.4 ns granted after 3012.5 ns``), because the testbench takes the
  guard of that period as 97 cycles.
