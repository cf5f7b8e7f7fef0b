Release 1.3.1, testbench
========================

Release 1.3.1 changes the testbench of every configuration and leaves the RTL,
the layouts and the mutant draw as they are. The changes are in the base
``tb/``, so the patches of ``eco/w5``, ``eco/v4`` and ``eco/g160`` carry them
into the copies of releases 1.1, 1.2 and the 160 MHz grade. The patches still
apply, with line offsets and no fuzz. ``tb/README.rst`` describes each case.

S4 at both periods
------------------

The S4 fault leaves a burst that a lane reset cuts open in its bank, so its
events are committed with the lane's next burst. A lane reset shows it only
when the burst's first event has reached the aligner before the flush. In
release 1.3 no lane reset of the twelve runs did so at 6.25 ns, and the grade's
fault was judged by ``make grade-resets-seed8``, outside the twelve runs
(*160 MHz grade, testbench*, section "S4 at 6.25 ns").

The ``resets`` run now ends with one directed case on each lane. The die
collects events for 1 us and requests, and the bench resets the lane 1 ns
after the lane edge at which the ninth word of the next long enough event
burst has left the die. The word count is 3 + ceil((t_decode + T) / 10 ns),
with T the core period and t_decode the testbench's longest decode (51 ns at
7.2727 ns, 45.9 ns at 6.25 ns), and comes to 9 at both periods. A trace in a
scratch copy of the testbench measured the first event at the aligner 41.6 to
48.9 ns after burst word 2 left the die at 7.2727 ns and 37.5 to 43.7 ns at
6.25 ns, so the reset, 63.5 ns after that word, comes at least 14 ns after the
event.

``tb/flush_probe.sv`` is bound into ``event_store`` and reads the aligner at
the first cycle of every lane flush. With it built in, ``resets`` fails unless
each placed reset takes back at least one event of its burst. ``make
bench-flush-probe-bad`` moves the resets to the burst's third word with
``tests/cases/cut_reset_early.patch`` and must fail.

S4 entries: ``signoff/graupel_seq.toml`` already judged S4 by
``bench:run/test=resets``, and ``signoff/graupel_seq_160.toml`` now does too.
The configurations of releases 1.1 and 1.2 do not plant S4.
``make grade-resets-seed8`` stays as a second case.

Mutant 24
---------

Mutant 24 inverts ``update`` in ``update | refresh_start`` of the ring's
``shadow_toggle``. The ring then announces its shadow register in every ring
cycle without an update. The interface specification (section "Resets") says
that a ring reset alone leaves the core's configuration as it is, but with the
mutant the core takes the shadow's reset values at the next row slot. In
release 1.3 the ``resets`` run followed each ring reset at once with a ring
access, so only a row slot that started in that 1.3 us showed the reset
``ROW_TIME``. One did at 7.2727 ns and none at 6.25 ns.

The ``resets`` run now adds a third ring reset that is left alone until two
row slots have started, at least three row times after the last change of
``ROW_TIME``, so that the slot tracker accepts no slot at an older value. The
loaded ``ROW_TIME`` is 1500 and the reset value 1591. The ring is loaded again
before the core resets that follow, because each of them fetches a fresh copy
of the shadow register. With the mutant made by hand in a scratch copy of the
release 1.0 RTL, the new case fails at both periods (at 7.2727 ns after the
older case's failure at 67041.3 ns)::

   7.2727 ns: ERROR at 162961.3 ns: row slot after 1590.9 cycles, expected 1500
   6.25 ns:   ERROR at 157331.3 ns: row slot after 1590.4 cycles, expected 1500

Mutant 19
---------

The sign-off command describes mutant 19 as "the value after
'burst_open <= 1'b0;' stuck at 1" at line 60 of ``event_aligner.sv``, which
is the clear after a verdict, not the reset value that design review row W2
assumed. Lane 2's ``burst_open`` then stays set from the lane's first event
on, and every cycle of a lane 2 flush pushes a rollback entry into the write
buffer. A flush while the write buffer cannot drain overflows it and
overwrites buffered events. No lane 2 reset of release 1.3 came while its
buffer was held.

The ``storm`` run now resets lane 2 for 400 ns, 2 us into its first pause while
``out_ready`` is low. With the mutant in a scratch copy of the release 1.0 RTL
the write buffer's assertion fails 22 ns into the reset at 7.2727 ns and 69 ns
into it at 6.25 ns, and with the RTL's
assertions removed, as in the sign-off command's mutant runs, the scoreboard
fails::

   ERROR at 110516.2 ns: window 3: lane 2 event 3fdac41b out of order or lost, expected 9756ec1b

Mutants that remain
-------------------

=======  ==========================================================  ==========================================================
Mutant   Change                                                      Why no allowed input shows it
=======  ==========================================================  ==========================================================
5        ``u_timebase.us_tick`` never reset                          While the core is in reset its input ``tick_pending`` is
                                                                     held at 0, and the reset synchronizer keeps the core in
                                                                     reset for two edges of a running ``core_clk``, so the flop
                                                                     holds 0 whenever it can be seen. Only test mode, which the
                                                                     integration notes tie to 0 in operation, bypasses the
                                                                     synchronizer.
26       lane 3's read-pointer synchronizer ``q`` never reset        The same holds in the lane 3 domain: ``meta`` is reset and
                                                                     the lane reset is released two running ``lane3_clk`` edges
                                                                     after its port, so ``q`` is 0 before the domain leaves
                                                                     reset, also after a stop of the lane clock in reset.
100      lane 3 bank 0's ``time_high`` loaded in every cycle         The register then follows the writer's stage, which differs
         (control)                                                   from bank 0's last time-high word only after an entry of
                                                                     lane 3 bound for bank 1 and before a release or rollback of
                                                                     bank 0. A later bank 0 entry would be older than the bank 1
                                                                     entry, which the rule that a lane sends its events in time
                                                                     order excludes.
=======  ==========================================================  ==========================================================

A damaged payload bit can put an event of a bad burst out of time order, so
mutant 100 can act inside a bad burst. There the difference is one time-high
word, which the burst's rollback removes, unless bank 0 holds exactly 255
entries, where it would close the window early instead of filling the bank.
The bench accepts an early close at 200 entries or more, so it would not tell
the two apart. This was reasoned from the RTL and not tried.

Results
-------

Each configuration was run with
``signoff run CONFIG --only lock,design,bench,faults,coverage,mutants -j 4``,
each into a folder of its own, after ``make eco-sources v4-sources
grade-sources``. Every check passed on all four. The grade's report gives::

   PASS  bench        20 of 20 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  mutants      2 of 2 items passed, 402 s
   PASS  faults       11 of 11 items passed, 430 s
   figures: bench_events_per_kcycle=505 bench_row_cycles=1844.3 bench_grant_turnaround_ns=82.5

The "before" column repeats the sign-off runs of release 1.3 (run records
*Release 1.3* and *160 MHz grade, testbench*); they were not run again.

============================  ==============  ==============  ==============  ==============
Figure                        release 1.0     release 1.1     release 1.2     grade, 6.25 ns
============================  ==============  ==============  ==============  ==============
faults caught, before         7 of 7          1 of 1          2 of 2          10 of 11 in the
                                                                              twelve runs
faults caught, after          7 of 7          1 of 1          2 of 2          11 of 11
mutants of the draw, before   27 of 30        27 of 30        27 of 30        26 of 30
mutants of the draw, after    28 of 30        28 of 30        28 of 30        28 of 30
control mutants, both         19 of 20        19 of 20        19 of 20        19 of 20
lines, after                  99.80%          99.81%          99.81%          99.81%
branches, after               99.31%          99.32%          99.33%          99.33%
``events_per_kcycle``         505.0           505.0           505.0           505.0
``row_cycles``                1590.8          1590.8          1590.8          1844.3
``grant_turnaround_ns``       102.5           102.5           102.5           82.5
============================  ==============  ==============  ==============  ==============

Coverage was 99.8% of lines and 99.3% of branches before as well. The
survivors after the change are mutants 5 and 26 of the draw and control
mutant 100 in every configuration.

The first failing line of the S4 fault is::

   release 1.0, 7.2727 ns:  ERROR at 63088.2 ns: window 4: lane 3 event 6865342b out of order or lost, expected 51e1d82b
   grade, 6.25 ns:          ERROR at 314515.6 ns: window 0: lane 0 event 498203f7 out of order or lost, expected 0f42ac05

At 7.2727 ns the lane 3 reset of the middle of the run still fails first, as in
release 1.3; the placed cases fail after it. Mutant 19 was caught by
``storm`` and mutant 24 by ``resets`` in every configuration.

Run time
--------

The new cases add little simulated time: over the runs of the sign-off bench,
release 1.0 went from 2,844 to 2,850 us and the grade from 3,349 to 3,341 us
(``storm`` is 8 us shorter there, because the release 1.2 die drops its held
events at a lane reset). The wall time of the ``bench`` check
(``--only design,bench -j 4``, build included) was measured on a machine that
other jobs loaded, alternating the release 1.3 checkout and the new one. The
last pair of each configuration ran at a load average of 3, the others at
10 to 12:

=====================================  ===================================  =================================
Configuration and testbench            ``bench`` check (s)                  ``rtl_simulation_s``
=====================================  ===================================  =================================
release 1.0, release 1.3 testbench     38.6, 44.0                           27.0, 29.6
release 1.0, release 1.3.1 testbench   44.7                                 30.4
grade, release 1.3 testbench           54.9, 55.1, 59.8, 66.0, 52.0, 64.7   35.3, 29.2, 35.5, 39.4, 26.8, 38.0
grade, release 1.3.1 testbench         74.9, 68.5, 41.9, 63.2               41.1, 41.1, 25.8, 39.3
=====================================  ===================================  =================================

The spread between repeats is larger than the difference, so no change in
run time can be claimed either way from these figures; the simulated time
above is the firmer measure. The grade's twelve runs stay above the 40 s that
the sign-off command's help advises, as in release 1.3. A first version of the ring case forked a block
that captured a variable of the run task. Verilator then did not inline
``graupel_tb``, the bench's C++ build took 73 s against 39 s, and the check
took 95 s twice. The fork now calls a task that reads the module's
``core_config``, and ``graupel_tb`` is inlined again, as the generated class
names show.


Project targets
---------------

Every target below passed; the failing twins failed as they must.

=================================================  ==========================================================
Target                                             Result
=================================================  ==========================================================
``make bench``                                     11 runs pass; 505.0, 1590.8, 102.5 ns; 15,087 requests,
                                                   14,015 timed, 520 undecided (13,946 and 566 before)
``make bench-credit``                              11 runs pass; 14,414 timed, 61 undecided (14,396 and 59
                                                   before); 30,144 credit samples, none outside the bounds
``make bench-credit-bad``                          fails below 250 and above 132, as it must
``make v4-bench``                                  12 runs pass; 505.0, 1590.8, 102.5 ns
``make v4-limit-probe``, ``v4-limit-probe-bad``    12 placements in the cycles intended; late ticks caught
``make grade-bench-credit``                        12 runs pass at 6.25 ns; 505.0, 1844.3, 82.5 ns;
                                                   29,644 credit samples, none outside the bounds
``make grade-limit-probe``,                        12 placements in the cycles intended; late ticks caught
``grade-limit-probe-bad``
``make bench-flush-probe``                         4 placed resets take back 2 events each, at 7.2727 ns and
                                                   (``PERIOD_NS=6.25``) at 6.25 ns
``make bench-flush-probe-bad``                     ``lane 0: reset 3 words into a burst found no event of it
                                                   at the aligner``, as it must
``make grade-flush-probe``, ``-bad``               the same on the grade at 6.25 ns
``make grade-resets-seed8``                        ``BENCH PASS``; with the grade's S4 patch on a scratch
                                                   copy it still fails first at 51928.1 ns on lane 0
=================================================  ==========================================================


What failed or was not checked
------------------------------

* The "before" figures of the sign-off checks are those recorded for release
  1.3; the release 1.3 testbench was run again only for the run time above.
* The placement of the lane resets inside a burst is shown by the flush probe
  only in ``bench-flush-probe`` and ``grade-flush-probe``, at 7.2727 and
  6.25 ns on release 1.0 and at 6.25 ns on the grade. Releases 1.1 and 1.2
  were not run with the probe; their aligner and decoder are those of
  release 1.0.
* That lane 2's write buffer cannot drain during its reset in ``storm`` rests
  on the overflow of mutant 19, not on a probe.
* Mutants 19 and 24 were made by hand in scratch copies of the release 1.0
  RTL for the failing lines above; the sign-off command's own mutant runs
  caught both in every configuration.
* Mutant 100's case inside a bad burst at exactly 255 entries was reasoned
  and not tried.
* The patches of ``eco/w5`` and ``eco/v4`` were not regenerated: they apply
  with line offsets of up to 93 lines and no fuzz, and the ``tb/README.rst``
  hunks of ``eco/v4`` already applied with an offset before this change.
* The sign-off command's ``gatesim`` check, which runs the testbench on the
  synthesized and final netlists, was not run, so the new cases have not been
  tried on a netlist. The layout checks and ``make release`` were not run
  either; the layouts have not changed.

