graupel-seq design review
=========================

This table holds each fault that the reviews of the plan showed with a failing
case (R1 to R16 from the first review, S1 to S5 from the review of the revised
plan), with its severity, its fix and the test or run that covers it now. Rows
W1 to W5 are weaknesses found since, in verification, rows M1 to M6 the
counterexamples of the protocol models, rows V1 to V12 the faults that the
review of the release 1.1 change (W5) showed, and rows L1 to L11 those that
the review of the release 1.2 change (V4 and V5) and its testbench showed.
Rows P1 to P5 are the faults that the review of the low-power revision's
plan (release 1.4) showed, and rows Q1 onwards those of the second review of
that plan, after its scripts were written. Rows K1 to K6 are faults of the
delivered parts' RTL and sign-off configuration, mended in releases 1.5 and
1.6, and rows N1 to N14 the faults that the review of the release 1.5 change
of the lane link (K1 to K4) showed. Test runs are named as
the testbench names them (``+test=...``), the protocol models by their file
names in ``model/``, and the project's checks by their make targets.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a 2 us close, an event made just before a row slot waits behind the
       2.02 us row segment and reaches the aligner 2.15 to 2.8 us later. In
       about one window in ten it falls into the next window and leaves out of
       order across lanes.
     - serious
     - ``CLOSE_US`` defaults to 3 us, derived from the row segment, the grant
       path and the shortest burst (2.89 us). An event that still arrives late
       is counted in the trailer.
     - ``workload`` (events held across row slots in every slot, no late event
       after the start-up backlog), ``directed`` (lane 0's old events reaching
       the aligner around six window closes), ``reconfig`` (late events only
       after ``CLOSE_US`` drops to 1)
   * - R2
     - Windows restarted at every frame start leave a 3.33 us last window. Its
       bank is reopened while the previous window is still draining, and all
       lanes pause at each frame start.
     - serious
     - Windows run on from the timebase across frame starts. The header of the
       window in which a frame starts carries the frame number.
     - ``workload`` (at least two frame starts, no pause, every window exactly
       ``WINDOW_US`` long), window sequence check of every run
   * - R3
     - A 33-bit write-buffer entry has no room for its time-high mark in a 32-bit
       bank entry, so the merge cannot tell a time-high word from an event.
     - serious
     - Time-high words carry row 1023, which no event uses, and bank entries
       stay 32 bits. Since S1 the time-high words are made at the write
       buffer's output, and the 57-bit buffer entry carries the full 24-bit
       time.
     - ``epoch``, ``crc`` (bad first burst across the epoch change), entry
       check of every run, ``window_pipeline`` model (time extension and
       time-high words)
   * - R4
     - A close does not wait for entries still in the write buffer. An event
       assigned in cycle c to a window that closes in c + 1 is written in c + 2
       while the merge reads that bank, or is never read and later overwritten.
     - serious
     - The close passes a marker through each write buffer, and the merge starts
       only when every marker has reached the buffer's output.
     - ``window_pipeline`` model (bank reused before it is drained, both ports
       active on one bank), ``directed`` (old events around six window closes).
       Covered in part: no run places an event in the closing cycle itself,
       and the RTL assertion on the two bank ports is not enabled in the
       project's testbench build (not checked under the sign-off command).
   * - R5
     - A level grant code cannot be told from a new grant of the same size, so
       the die misses the second grant, or reuses the first and overruns into a
       row slot.
     - serious
     - Grant bit 3 inverts with every new grant, and each grant is used once.
     - ``lane_link`` model, grants check of every run (sequence bit on every
       new grant), ``workload`` and ``directed`` (each requires two equal
       grants in a row)
   * - R6
     - The turnaround budget assumed a two-word request while the plan allowed a
       payload word, which adds 20 ns.
     - minor
     - A request is a header word that carries the count, and its CRC word.
     - ``workload`` (largest uncontended turnaround 102.5 ns over 1,491
       requests), every other run, see W1
   * - R7
     - Pause cannot stop a burst that is already granted. With a bank draining
       late, a 200-event burst meets 16 free entries and about 130 events are
       lost.
     - serious
     - Event grants are credit based and never larger than the space that is
       sure to be free. Pause follows when the credit falls below 8 events.
       ``WB_DEPTH`` is 16.
     - ``storm`` (a pause must occur, nothing lost), ``stall``, ``lane_link``
       model (no granted event finds no room). The credit itself is not
       visible at the pins, so whether a grant is the largest that fits is not
       checked.
   * - R8
     - A CRC error at the end of a burst cannot recall the events already
       written, and the merge may already have sent them.
     - serious
     - Each bank has a committed pointer that advances on a good CRC. The merge
       reads only committed entries and waits for all bursts into the window.
       A bad CRC rolls back and is counted.
     - ``crc`` (a bad 64-event burst into a window close, and seven other
       kinds of bad burst), ``window_pipeline`` model
   * - R9
     - A pause longer than 1,024 us stamps the held events one epoch late, with
       no flag.
     - serious
     - A 900 us hold timer per lane runs through pause. Events that still find
       no space are discarded by the die, and the lane is marked in the next
       trailer.
     - ``stall`` (``out_ready`` low for 1,110 us, lanes discard after 900 us,
       every output time checked against its window), discards check of every
       run
   * - R10
     - A ring reset alone or a core reset alone applies a stale or partial
       configuration, depending on the parity of earlier updates.
     - serious
     - The core's toggle detector is held while the synchronized ring reset is
       asserted and is re-armed from the toggle. After a core reset the core
       fetches a fresh copy.
     - ``resets`` (ring reset after an odd and after an even number of
       updates, each with a ring access right after it, core reset in
       mid-traffic), ``reconfig``, ``reset-check``, ``powerup`` (the ring
       clock stopped at each step of the fresh-copy handshake across a core
       reset, row slots at the reset ``ROW_TIME`` until it runs again)
   * - R11
     - The FIFOs of lanes 2 and 3 do not fit within 50 um of their pins east of
       the keep-out (about 35,000 um2 needed, 22,000 um2 available).
     - serious
     - Only the capture flops and the grant register sit in the pin band. The
       FIFOs sit directly behind them.
     - floorplan check in CI (capture and grant flop reach, at most 50 um),
       38.1 um for capture flops and 30.8 um for grant registers in the run
       record *Placement trial*
   * - R12
     - The ``out_*`` budget left out the launch clock latency. At 3.0 ns of
       insertion a bare register reaches the pin 0.03 ns late.
     - serious
     - Each ``out_*`` is driven straight from a register at the pins. The
       planned early clock for those registers was not needed, since the tree
       reached 2.340 ns of insertion.
     - sign-off setup in both modes at the slow corner, +0.412 ns worst over
       every path (run record *First layouts to GDS*), ``core-skew``
   * - R13
     - With scan capture flops (0.32 ns setup) the DDR window is -1.0 to
       +0.75 ns, not plus or minus 1.0 ns, and the planned tree sits at its
       edge.
     - serious
     - The capture flops get a branch of their own, two cells deep on both
       edges.
     - ``lane-timing`` (hand-off lane timing report: spread 0.118 to 0.142 ns,
       data less clock -0.327 to -0.039 ns over both corners), sign-off slack
       on the lane inputs
   * - R14
     - A request decoded just before a row slot waits behind the 2.02 us row
       segment, so the largest turnaround would read about 2.1 us.
     - serious
     - A request that meets a row slot is contended by definition, and the
       testbench reports it apart.
     - ``directed`` (a request 250 to 350 ns before a row slot, at least one
       contended request required), every run prints the largest contended
       turnaround apart
   * - R15
     - Counting clock-gate pins in the 0.6 ns skew makes it unreachable under the
       fanout limit of 8.
     - minor
     - Skew is measured over register and SRAM clock pins.
     - ``core-skew`` (0.387 ns skew, 2.340 ns insertion on the layout of
       17:36)
   * - R16
     - The east stack leaves about 13 um under the keep-out at the estimated
       outline.
     - minor
     - The floorplan script takes any shortfall out of the 40 um gap between
       the pairs. The gap was 17.9 um in the placement trial and is back at
       40 um with 26.29 um to spare at 26,419 cells.
     - floorplan check in CI (east stack clearance of 80 um)
   * - S1
     - Counting write-buffer space as credit can deadlock the merge behind a full
       bank. Four events already assigned to the full bank's window wait in the
       write buffer ahead of the close marker, the bank cannot take them, and
       the other bank is still draining, so the marker never arrives.
     - serious
     - Windows are assigned and time-high words inserted at the write buffer's
       output. A full bank closes its window there at once, and the queued
       events wait for the next drained bank.
     - ``window_pipeline`` model, ``storm`` (the open window's bank fills while
       the closed one drains with entries in the write buffers), ``random``
       with seeds 1 and 2,
       sign-off fault ``s1_full_bank_holds_window`` (caught by ``storm``)
   * - S2
     - After a core reset the timebase is never realigned with the die's
       offsets, so events are extended with the wrong upper bits and land in the
       wrong windows.
     - serious
     - The timing generator holds ``tg_us_tick`` high for two cycles in the
       microsecond in which the die's offset wraps, and the timebase sets its
       low 10 bits to 0 there. No event grant or pause is issued before that
       mark.
     - ``epoch``, ``resets`` (core resets from 26 us before a wrap, then a lane 2
       reset after the timebase aligns again), grants check of every run (no
       event grant before alignment), ``lane_link`` model,
       sign-off fault ``s2_timebase_not_aligned`` (caught by ``epoch``
       and every other run)
   * - S3
     - A grant can admit events for the next window while its bank is still
       undrained. With ``out_ready`` low from 13 to 18 us and a row slot near
       the 20 us boundary, a burst granted just before the boundary brings
       events of window 2 while bank 0 still holds window 0.
     - serious
     - Changed since the review. A window now lasts until the bank that the
       next window needs has been drained, and the next window starts at the
       first tick after that. No event waits for an undrained bank, and the
       grant guard of the first fix was removed.
     - ``directed`` (``out_ready`` low for 5 us with a row slot near the next
       window start), ``stall``, window sequence check of every run,
       ``window_pipeline`` model (time held until the bank is drained),
       sign-off fault ``s3_window_starts_undrained`` (caught by ``directed``)
   * - S4
     - Resetting one lane can stop the merge for all lanes. The reset flushes
       the lane's close marker, or cuts off a burst whose commit then never
       comes, and the merge waits for that lane.
     - serious
     - A lane reset rolls back the uncommitted burst, keeps the close state, and
       counts the lane as closed for every window that closes before or during
       the reset.
     - ``resets`` (lane 1 reset as a window closes, lane 2 reset inside an
       event burst, and since release 1.3.1 a reset on every lane a few words
       into an event burst whose first event has reached the aligner),
       ``window_pipeline`` model, sign-off fault ``s4_flush_keeps_cut_burst``
       (caught by ``resets`` at 7.2727 ns, and in the 160 MHz grade at
       6.25 ns)
   * - S5
     - A CRC rollback removes a time-high word that the aligner does not write
       again, so the bank's next events are read with the wrong upper bits.
     - serious
     - A rollback clears the bank's last time-high word, so the lane's next
       event in that bank gets a new one. The credit's time-high reserve holds
       its entry.
     - ``crc`` (bad first burst of every lane across the epoch change, where
       the upper bits change, followed by a good burst into the same bank, and
       a bad burst into a window close), ``window_pipeline``
       model,
       sign-off fault ``s5_rollback_keeps_time_high`` (caught by ``crc``)
   * - W1
     - The testbench classed a request as uncontended by what it saw at the
       pins, with conditions stricter than the specification's definition, so
       the 160 ns bound was asserted on 181 of the 1,543 requests of the
       ``workload`` run.
     - minor
     - The testbench now places each condition of the definition at the
       request's decode from the pins: the row grants and the end of each
       lane's segment, the 97-cycle guard, a lower bound of the credit from
       the events of each window, the alignment tick, and the pause and
       ``idle`` grants and resets. It times every request that it judges
       uncontended once the run has drained. From the pins alone a request
       stays undecided when its decode lies within the 11 ns decode and 13 ns
       slot start uncertainty of the guard (52 requests over the eleven runs),
       when no credit bound of 8 events can be found, because the write
       buffer's fill and the moment of an early close do not show at the pins
       (508), or within two row slots of a ``LANE_ENABLE`` change (6). The
       credit is the block's own state, so the credit bench adds a probe that
       reads it at each decode and checks it against the bounds from the
       pins. It decides all 508: 450 are timed (largest 92.5 ns) and 57 are
       contended. Open: the 59 requests within the guard's uncertainty or
       near a ``LANE_ENABLE`` change.
     - every run; in ``workload`` 1,491 of 1,544 requests uncontended and
       timed, largest 102.5 ns, 5 undecided. ``bench-credit``: 14,396 of
       15,058 requests timed over all runs, largest 102.5 ns, 59 undecided;
       ``bench-credit-bad`` (a credit offset by -10 or +10 must fail). The
       counts of every run are in *graupel-seq testbench*, section
       "Figures".
   * - W2
     - Four of the 30 mutants that the sign-off command draws survived:
       ``us_tick`` never reset, the output of the lane 3 read-pointer
       synchronizer never reset, lane 2's aligner ``burst_open`` set after a
       verdict, and the ring's fresh-copy request in ``config_apply`` raised before the
       ring has seen the previous one low. Of the 20 control mutants, a row
       header that does not use up its grant (lane 1) and the value of lane 3
       bank 0's last time-high word loaded in every cycle survived.
     - minor
     - The ``powerup`` run stops the ring clock at each step of the fresh-copy
       handshake across a core reset, and the ``crc`` run sends each lane's row
       segment twice. With ``burst_open`` set after every verdict, each
       cycle of a lane 2 flush pushes a rollback entry, so since release
       1.3.1 the ``storm`` run resets lane 2 in a pause while its write
       buffer cannot drain, which the mutant overflows. The 160 MHz grade
       also left the ring's shadow toggle announced without an update
       (``resets`` caught it only at 7.2727 ns) until release 1.3.1 added a
       ring reset alone to ``resets``. Open: three survivors that no input
       the specification allows can show. The inputs of ``us_tick`` and of
       the synchronizer's second flop are held at their reset values while
       their domain is in reset, and the reset synchronizer keeps the domain
       in reset for two edges of its running clock, so each flop holds its
       reset value whenever it can be seen (only test mode, which bypasses
       the synchronizers, would differ). The time-high value follows the
       write stage and differs from the bank's own only after an entry of lane 3 bound for
       the other bank, with no release or rollback of bank 0 in between,
       which the rule that a lane sends its events in time order excludes.
     - ``powerup`` (fresh-copy request), ``crc`` (row header), ``storm``
       (``burst_open``, since release 1.3.1); with the release 1.3.1
       testbench 28 of 30 and 19 of 20 caught under the sign-off command in
       every configuration, 93.3% and 95%, and 99.8% of lines and 99.3% of
       branches covered
   * - W3
     - The shadow register and the core's configuration registers sit behind
       clock gates. A simulation that holds reset from time 0 sees no reset
       edge and leaves them unknown until the first enabled clock.
     - minor
     - Their clock gates are also enabled while reset is asserted, so the clock
       loads the reset values. In silicon the asynchronous reset does this
       alone.
     - ``reset-check`` (four-state, all resets from power-up), ``resets``
   * - W4
     - After a long stall two complete row packets can be waiting, and the
       second may follow an event packet instead of the first row packet.
     - minor
     - Accepted. The interface specification states the order of that row
       packet and that event packet as free, and that an event packet is held
       off for no more than one row packet.
     - ``directed`` (after a 13.5 us stall the waiting row packet must go
       first). Back-to-back rows after a stall are not checked.
   * - W5
     - A request whose CRC word leaves the die just before an ``idle`` grant
       reaches it is decoded after the ``idle`` and kept by the block, while
       the die counts it as ended by the ``idle`` and requests again. The
       block then holds one request more than the die. On the release 1.0
       RTL the ``crossing`` run shows it on every lane: the kept request's
       grant answers the die's new request, the new request earns a second
       event grant that the die did not ask for ("event grant without a
       request"), and an empty die leaves it unused until the next row grant
       voids it. With the run carried on past the fault, nine unrequested
       grants held the lanes for 77.4 us in all, events waited at the die for
       up to 10 us instead of 1 us, and 43 events were late, against 16 with
       the fix. No event was lost and no lane waited toward the 900 us limit.
     - serious
     - Fixed in release 1.1 as a metal-only change (run record *ECO W5*). The
       block ignores a request whose CRC word is one of the first two lane
       words that it decodes after issuing an event grant, while that grant
       is unused or its burst is in progress, so the new request after a
       crossed ``idle`` is answered by the grant of the kept one. The
       interface states the rule and the crossing interval (section
       "Requests that cross a grant"), and the review of the change found V1
       to V12.
     - ``crossing`` (release 1.1 run list; fails on the release 1.0 RTL with
       "event grant without a request"), ``lane_link.m`` (fault 7 restores
       the release 1.0 rule and is found), sign-off fault
       ``w5_crossing_request_kept`` (caught by ``crossing``)
   * - M1
     - A core reset meets a burst in progress. The die's burst then arrives
       with no grant, or a row segment granted before the reset arrives after
       the first row grant that follows it and is taken as its answer.
     - minor
     - A burst without an unused grant ends as a CRC error, and words without
       a header are dropped. The interface now states that the die abandons a
       burst in progress when its grant goes to ``0000``. A row segment whose
       header arrives after the new row grant is still taken.
     - ``resets`` (a core reset inside a 40-event burst of lane 0 while a
       packet is half sent, and one inside a row segment of lane 0, each
       followed by a status read that must count no bad burst). The interface
       now also states that rows, windows and a packet in progress are given
       up. A row header that reaches the block after the new row grant is not
       tried, because the die abandons its segment at the ``0000``.
   * - M2
     - A core reset while a request is outstanding and the grant already reads
       ``0000`` (idle with bit 3 clear). The forced ``0000`` shows no change,
       so the die keeps waiting for an answer that the core has lost, until
       its 900 us limit.
     - serious
     - After a core reset every lane is paused and acknowledged: it receives
       row grants only, its requests are ignored, and once the timebase is
       aligned and it has credit it receives one idle grant. Every idle grant
       ends the die's outstanding request.
     - ``resets`` (a second core reset while lane 1's request waits on a grant
       of ``0000``; lane 1 is granted within 50 us of alignment, and failed on
       the RTL before the fix), the check in every run that the first grant
       after a core reset, rows aside, is an idle grant,
       sign-off fault ``m2_no_idle_after_core_reset`` (caught by ``resets``
       and every other run)
   * - M3
     - A request sent just before the die sees a pause is kept by the block
       through the pause. After the idle grant the die sends a second request,
       and the block answers the stale one first.
     - minor
     - A request that arrives while the lane is paused is ignored, since the
       die requests again after the idle grant.
     - ``lane_link.m`` (fault 6), and every run: the requests that the dies
       send before the first ``idle`` grant after the power-on reset meet the
       pause that follows the reset, and the first event grant must come at
       least 40 ns after the die's next request. With the request rule of the
       fix taken back (a request in a pause is kept, and the ``idle`` does not
       end it) every run fails there with "event grant 32.5 ns after the
       request that followed a pause". Either half taken back alone changes
       no output, since each removes the kept request. The RTL before the fix
       cannot show the fault at the pins: it sends no ``idle`` after a core
       reset, and a die holds no request while it is paused, so no request
       meets a pause (the release 1.0 ``lane_link.m`` with fault 6 and no
       core reset found no error in 7,101,242 states; since release 1.1 its
       fault 6 also covers the pause after a core reset and is found). Every
       run fails on that RTL at the rule of
       M2 instead. Sign-off fault ``m3_request_kept_through_pause`` takes both
       halves back and is caught by ``workload``.
   * - M4
     - A pause issued in answer to a request overwrites an event grant that
       the die has not used yet, and the burst then arrives with no grant.
     - serious
     - The scheduler issues no grant but a row grant while an event grant is
       unused or its burst is in progress.
     - testbench grant checks (no second event grant before the granted
       burst). ``lane_link.m`` found it with fault 4 until release 1.1. Since
       the W5 rule the block holds no request while an event grant is open,
       so fault 4 changes no state and is no longer run.
   * - M5
     - Credit counts the bank of a window that time then leaves behind, so the
       burst's events need an undrained bank and the write buffer overflows.
     - serious
     - A window does not start before the bank it needs has been drained, so a
       granted burst always finds its bank or waits in credit that covers it.
     - ``window_pipeline.m`` (fault 3), ``storm`` and ``stall`` with the write
       buffer's overflow assertion
   * - M6
     - An event stamped one tick earlier than the event before it, on the same
       lane, goes into the older window and leaves first.
     - minor
     - The interface requires each lane to send its events in time order.
     - ``window_pipeline.m`` (fault 7); the testbench's die sends in order
   * - V1
     - With the first form of the W5 change, which ignored every request while
       the lane's event grant was unused or its burst in progress, a damaged
       header of the granted burst (type ``01`` read as ``11``, or ``H`` lost)
       leaves the grant open. The die's next request, decoded about 380 ns
       after the grant, is ignored, the row grant then voids the grant, and
       the die waits until its 900 us limit and discards its events without a
       trailer mark. Release 1.0 kept that request.
     - serious
     - The block ignores a request only when its CRC word is one of the first
       two lane words decoded after the event grant's issue. A request after
       a damaged burst follows at least four other words and is kept.
     - ``crossing`` (the granted burst's header sent with its type bits or
       its ``H`` flag damaged, then a request that must be answered before
       the second row grant after it; it fails on all four lanes on the
       first form of the change)
   * - V2
     - A lane reset while the lane's grant already reads ``0000`` (an
       ``idle`` with bit 3 clear, after a core reset) shows the die no change,
       so it keeps a request that the block has dropped and waits until its
       900 us limit. The M2 fix relies on the grant pins, which this case
       does not change. Present in release 1.0.
     - serious
     - The interface now requires that ``laneN_rst_n`` also resets the die's
       end of lane N, which forgets its request, as the testbench's die model
       already did. No RTL change.
     - ``crossing`` (a lane reset 25 ns after an ``idle`` that reads
       ``0000``, with the die's new request in flight; the lane's next
       request must be answered), ``resets``
   * - V3
     - The interface did not say whether an event or pause grant answers a
       request that is still in progress when the die sees the grant. A die
       that keeps it outstanding, as the ``idle`` rule suggests, waits until
       its 900 us limit, because the block ignores it.
     - serious
     - The interface states it: an event or pause grant answers a request
       whose header the die sent before it saw the grant. The die model does
       so.
     - ``crossing`` (the die's new request after an ``idle`` delayed so that
       the event grant meets it in progress)
   * - V4
     - The block ends a request at its 900 us limit between 0.94 us before and
       61 ns after the die does, so an event grant issued in that last gap
       reaches a die that has discarded its events, and the trailer's
       discard field misses it. An event grant in the cycle in which the
       block's limit expires marks a discard that the die does not make.
       Present in release 1.0.
     - serious
     - Fixed in release 1.2. The wait ends at the 898th tick (the timer is
       loaded with 2), 896.96 to 898.17 us after the die's header, so an
       event grant issued up to its last cycle reaches the die by 898.23 us,
       before the die's limit at 899 us or later. No discard is marked for an
       event grant issued in the last cycle. The metal change leaves the
       shared comparator alone and sets bit 1 of the timer's load with a
       spare gate (run record *ECO V4*).
     - ``crossing``, limit rounds 1 to 3: on every lane an event grant issued in the
       last cycle of the count and one in the cycle before it, where
       ``make v4-limit-probe`` confirms the cycles inside the block, and a
       row that ends where release 1.1 would issue an event grant that
       reaches the die just after its limit. On release 1.1 the run fails
       with ``lane 0: event grant without a request``, and with
       ``+follow=1`` each of the four lanes gets such a grant and passes an
       unmarked limit, which bears out the rating. Fault
       ``v4_wait_ends_at_900``. The limit cases are described in the
       testbench notes, section "The 900 us limit".
   * - V5
     - Following V4, an unused event grant waits for the next row grant. If
       ``LANE_ENABLE`` turns the lane off first, no row grant comes, the die
       sends no request, and events that it gets meanwhile are stamped one or
       two epochs late once the lane is enabled again.
     - serious
     - Fixed in release 1.2 with V4: no event grant reaches a die after its
       limit, so none is left unused. The ``idle`` hold (L2) closes the
       other way to an unused grant.
     - ``crossing``, limit cases: after round 3 every lane is off in ``LANE_ENABLE`` for
       1,100 us while its die gets new events, then on again; in round 3
       each lane was enabled for one row slot only. On release 1.1 with
       ``+follow=1`` the unused grants of round 3 wait through that time and
       the eight new events come out stamped an epoch late (held up to
       1,106 us), which bears out the rating. Fault ``v5_idle_not_held``
       (the ``idle`` hold).
   * - V6
     - The interface counted the die's 900 us "from its request, through any
       pause". A die that restarts the count at the request after an ``idle``
       holds events past the block's limit, which marks a discard that does
       not happen, and the late events are stamped an epoch late.
     - serious
     - The interface states that the die counts from its first request that
       no event grant has answered, through pauses, ``idle`` grants and the
       requests after them, as the block's hold timer does. The die model
       counts so.
     - the die model of every run; ``storm`` and ``stall`` reach the 900 us
       limit
   * - V7
     - An ``idle`` whose bit 3 is clear reads ``0000``, like the reset value.
       The rule for a grant that changes to ``0000`` tells the die to abandon
       a request in progress, and the crossing rule tells it to finish it.
       A die that abandons it leaves a lone header that the block counts as a
       CRC error.
     - minor
     - Open. A grant reset value that no grant uses would remove the case,
       but a die built to this interface takes ``0000`` as the reset value,
       so the fix needs a new die as well as a change of the lane's grant
       register, which no metal change of the block alone can make. The
       crossing rule defers to the reset rule: a die that sees ``0000``
       abandons its burst.
     - not covered
   * - V8
     - The 160 ns limit applied to requests that the block ignores or keeps
       across an ``idle``: a kept crossing request waits for the 8-cycle grant
       spacing and is answered 161.9 ns after its CRC word.
     - minor
     - The definition of an uncontended request leaves out requests that the
       block ignores and requests that cross an ``idle``, because the die
       waits for no answer to them.
     - ``crossing``, every run (the testbench leaves such requests untimed)
   * - V9
     - The crossing interval was one lane period short (93 ns against the
       100.9 ns that the plan's cycle counts give), and its decode time did
       not follow the plan.
     - minor
     - The interval is derived in the plan (section "Scheduler, credit and
       pause") and given in lane periods: from ten before the ``idle``'s
       launch edge to one after it.
     - ``crossing``
   * - V10
     - The text said that the grant answering a crossing request allows no
       more events than that request asked for; the scheduler rounds the
       count up to a size class.
     - minor
     - The text says "rounded up to a size class".
     - testbench grant checks in every run
   * - V11
     - After a core reset, a die whose grant did not change still holds a
       request that the reset lost, and the block has no hold timer for it.
       If the die reaches its 900 us limit before the lane's ``idle``, no
       trailer marks the discard. Present in releases 1.0 to 1.4.
     - minor
     - Mended with K4: the grant pins read ``0011`` after a core reset, the
       die ends its count there, and both sides count from the first grant.
     - the core reset cases of ``resets`` (``+test=corewait``)
   * - V12
     - The plan still described the release 1.0 scheduler, and the ways a
       die's request ends were spread over five places of the interface.
     - minor
     - The plan's scheduler section holds the rule and the interval's
       derivation, and the interface gathers the ways a request ends in one
       table.
     - (documents)
   * - L1
     - The first form of the 1.2 change ended the wait at the 899th tick,
       which suits a die that counts 900 us of elapsed time. A die that counts
       900 boundaries of its own microsecond reaches its limit 899.0 to
       900.0 us after its header. With a header launched 30 ns before a
       boundary, the block's wait ended 21.8 ns after such a die's limit,
       and the event grant of the last cycle reached a die that had already
       discarded.
     - serious
     - The wait ends at the 898th tick. The interface states that the die's
       limit comes 899 to 900 us after the header, which covers both
       readings.
     - ``crossing``, limit cases (dies that count boundaries on every lane in rounds 1 to 3,
       and on lanes 0 and 2 in round 4)
   * - L2
     - The ``idle`` was held only after the wait's end. An ``idle`` issued in
       the last 14 to 19 core cycles before it let the die's new request be
       decoded after the end, where the block took it as a new wait and
       answered it before the die's limit (a false mark), or after it, when
       the 97-cycle guard delayed the grant (an unused grant). A die that
       waits before its request after an ``idle`` opens the same gap at any
       time.
     - serious
     - The ``idle`` is held back in the last four ticks of a wait, at least
       3.9 us before its end. The interface now requires the die's request
       within 200 ns of taking the ``idle``.
     - ``crossing``, limit round 4 (on every lane an ``idle`` due 16 cycles before the
       end of a count in a pause, which the block must hold), fault
       ``v5_idle_not_held``. A die that requests later than 200 ns after an
       ``idle`` is not modelled.
   * - L3
     - The interface did not say what a lane reset does to the die's count
       and held events, so a die could keep them and count on while the
       block's count restarted, or restart with events older than the wait.
     - serious
     - The interface states that a lane reset makes the die forget its
       request, drop the events that it holds and end its count. The lane
       reset is the chip's own action, so the trailer does not mark it.
     - ``resets`` and ``crossing`` with the die model that drops its events
   * - L4
     - After a discard in a long pause the die held its new events with no
       count, because it may send no request in a pause. With ``out_ready``
       low for 2.5 ms, events were up to 1.6 ms old and stamped an epoch
       late. Present since release 1.0.
     - serious
     - A wait that ends while the lane is paused starts again, and the
       interface requires the die to start a new count at its limit in a
       pause, whether or not it holds events. Both counts end at the next
       event grant or limit, and the discard field marks limits.
     - ``crossing``, limit round 4 (both counts end in the pause and start again, and
       the die then gets an event grant), and ``stall`` (one limit in a pause
       of 1,110 us). No run holds a pause through two limits.
   * - L5
     - Figures of the proposal were wrong: a two-cycle tick gives one
       ``us_tick`` and counts once, the decode follows the header by 56.4 to
       70.9 ns, and the die's lag behind the block's end was misstated.
     - minor
     - The plan (section "Hold limit") and the interface give the figures
       derived from the cycle counts.
     - (documents)
   * - L6
     - The first form loaded the ``idle`` hold also when an event grant in
       the wait's last cycle answered the request, which delayed a later
       ``idle`` for nothing.
     - minor
     - The hold after the end applies only to a wait that ends in a pause,
       and an event grant cannot be issued to a paused lane.
     - not covered: no run issues an ``idle`` after an event grant in the
       last cycle of a count
   * - L7
     - ``grant_issue`` is not masked by ``lane_flush``. An event grant issued
       as a lane reset begins can be launched after a reset shorter than the
       lane's internal reset, after the block has dropped the grant. Present
       since release 1.0.
     - minor
     - Open. Masking the grant with the flush lies on the grant path of
       every lane, and the integration notes ask for a lane reset of at least
       40 ns, which covers the grant register's release.
     - not covered
   * - L8
     - After a core reset the block's counts are lost while the die counts
       on, so a wait that a core reset cuts can still end at the die first
       (V4 and V5 for that wait), and a core reset between the block's end
       and the die's limit clears the mark. Present in releases 1.2 to 1.4.
     - minor
     - Mended with K4: the die ends its count when its pins read ``0011``.
     - the core reset cases of ``resets`` (``+test=corewait``)
   * - L9
     - The interface did not state the end of the wait, the unmarked grant
       of the last cycle, the mark's timing against the die's discard or
       the ``idle`` hold.
     - minor
     - Section "The 900 us limit" of the interface, new in release 1.2.
     - (documents)
   * - L10
     - The proposal did not say how the change is built, whether its flops
       are scanned, or how the new paths into the grant logic are timed.
     - minor
     - A metal-only change with 72 spares. The eight new flops and the
       eight W5 count flops are on the core_clk chains. The ``idle`` hold is
       registered off the grant path. Run record *ECO V4* gives the paths.
     - ``v4-checks`` (scan flush with the new chain lengths),
       ``v4-scan-flush-bad``, ``v4-paths``, sign-off slack
   * - L11
     - The die's count runs from its request, not from its oldest event. A
       die that gets event grants smaller than its backlog, one after another
       for about a millisecond, sends each new request with a new count and
       can hold events past 1,024 us without a discard, which are then
       stamped an epoch late. Present since release 1.0.
     - serious
     - Open. The fix is a rule for the die (discard each event 900 us after
       it was taken), which the block cannot check or mark.
     - not covered by a run of release 1.2. The limit cases of ``crossing`` show it on
       release 1.1 with ``+follow=1`` and with fault ``v5_idle_not_held``:
       after the early ``idle`` a die sends its backlog in 64-event bursts,
       each on a new request, and events held over 1,024 us are stamped an
       epoch late.
   * - P1
     - The lane grant registers load only on a new grant, so inferred
       gating gives them a clock gate. The grant branch stage then moves their
       clock pins onto the lane's capture branch, the tree's clean-up removes
       the gate that now drives nothing, and the grant bits load every lane
       cycle with no hold of their value. The equivalence run of CI proves
       the placed netlist, before that stage, so only the full sign-off would
       show it.
     - serious
     - The lane grant registers are left out of gating by name, with the
       lane capture registers and the synchronizers (``tools/synth_gating.tcl``).
     - sign-off ``equiv``, ``rtl`` and ``gatesim`` on the revision's final
       netlist; the twelve runs of the testbench, whose die models check
       every grant they receive; ``lp-equivalence`` on the final netlist
   * - P2
     - The tree was bounded only by slew and skew. The fanout limit of 8
       binds clock nets and gate outputs too, and ``core_clk`` insertion must
       stay within 3.0 ns, which a few cells have moved by 0.6 ns before. About
       760 tree cells already sit behind gates that pass under 7% of the
       cycles, so trimming them saves almost nothing.
     - serious
     - Every tree bound is stated in the plan (fanout 8, 150 ps slew, 0.6 ns
       skew, 3.0 ns insertion, lane spread and port skew 0.5 ns), and the
       tree's saving is estimated from the cells above the gates and on
       ungated leaves.
     - ``core-skew``, ``lane-timing``, ``clock-paths``; sign-off
       ``electrical`` and ``clocks``; ``make clock-levels``
   * - P3
     - The fallback for a missed power goal, a pending row, cannot pass the
       release bars, which allow nothing open, while the release asks for
       SIGNOFF PASS under those bars on all five configurations.
     - serious
     - If the goal is still missed after three well-founded attempts, the
       revision runs without the release bars, ends OPEN on that one row, and
       the README says that it is not signed off.
     - release record (run record *Release 1.4*)
   * - P4
     - Repairing shift-mode hold at global route alone leaves most of the
       ECO's hold buffers. In the grade the ECO's functional repair added
       1,631 buffers for 201 endpoints under the margin, and 88% of all its
       buffers went to endpoints already within 0.06 ns above their margin,
       after routing had moved the fast-corner clocks 30 to 40 ps earlier.
     - moderate
     - Every hold repair of the revision mends only the endpoints under its
       margin, and the repair at global route covers shift mode and aims
       above the ECO's margins (plan, section "Hold buffers").
     - hold cell record of the revision against release 1.2
       (``make hold-cells-lp``)
   * - P5
     - The power figure averages the whole workload run, 17% of which is
       reset, start-up and drain, where gating saves almost everything. A
       run-average goal overstates the sustained saving that a chip budgets.
     - moderate
     - The specification's limits set the power window to 20,000 to
       145,000 ns of the workload run. Release 1.2 reads 40.38 mW there
       (38.94 mW over the run), and the goal is 32.0 mW.
     - sign-off ``power`` and ``goals`` on the revision; ``make power-groups-lp``
   * - Q1
     - The plan counted the clock pin load of a register twice: half of
       2.94 fF times 1.44 V squared for each of 275 million transitions a
       second is 0.58 uW, not 1.16 uW. For the 2,242 gated bits the load is
       1.30 mW, not 2.60 mW, and the whole block's pin load is 2.11 mW.
     - moderate
     - The plan's estimate uses 0.58 uW a register and checks the sum against
       the block's 2.11 mW.
     - ``make power-groups-lp``; sign-off ``power``
   * - Q2
     - The plan took a 10% enable rate for the inferred gates. In the first
       layout they passed 13.3% of the cycles, weighted by registers, and
       some passed 39% to 76%. That layout read 32.05 mW against the goal of
       32.0 mW, 8.3 mW less than release 1.2 where the plan expected 13.9 mW.
     - serious
     - The estimate takes each gate's enable rate from the workload run in
       the goal's window (14.2% on 2,242 bits), counts no tree saving, and
       states the room left under the goal (3.0 mW). Synthesis now also
       gates the 373 bits whose enables come from the flush synchronizers,
       which the first layout left ungated.
     - sign-off ``power`` and ``goals``; ``make power-groups-lp``
   * - Q3
     - Eight bits behind a gate do not stop the tree there: the tree builder
       put two inverters behind each inferred gate, the tree grew from 2,826
       to 3,514 cells, and ``core_clk`` insertion rose from 2.735 ns to
       2.868 ns on the first layout and to 3.197 ns on the second, over the
       3.0 ns bound, while the plan changed no tree setting.
     - serious
     - The cells behind the gates are counted in the estimate, and the tree
       hook gives the tree builder a slew aim of 0.125 ns at the slow corner
       (``flow/lp_clock_prepare.tcl``), which took its latency estimate from
       2.56 to 2.73 ns down to 2.12 to 2.27 ns on the same placement.
     - ``core-skew``, ``clock-paths``, ``make clock-levels``; sign-off
       ``clocks``
   * - Q4
     - An allowance of 0.04 ns on the repairs after the tree buffers every
       endpoint within it, 2,092 functional and 4,933 shift endpoints by the
       hold record. The second layout took 3,285 and 3,000 hold buffers
       there.
     - moderate
     - The repairs after the tree keep the releases' margins. Only the
       repair at global route aims above them, by 0.02 ns, the fall that the
       grade's hold showed from global to detailed routing.
     - ``make hold-cells-lp``; sign-off ``slack``
   * - Q5
     - The shift-mode repair at global route read the scan constraints with
       ideal clocks, since the stage does not set ``::clock_tree_built``: it
       read a hold slack of -2.12 ns and added 840 buffers on that timing.
     - serious
     - The hook sets ``::clock_tree_built`` before it reads either file, and
       reports only hold after the functional constraints are read over the
       shift ones, as the ECO does.
     - ``make hold-cells-lp`` (each stage's count against its log); sign-off
       ``slack``
   * - Q6
     - Nothing showed that the ECO repaired only missed endpoints, and the
       repair option was also added to setup-only calls.
     - moderate
     - The option goes only to calls that repair hold, each stage's log
       names the setting, and the hold record counts each stage's cells
       against the count in its log.
     - ``make hold-cells-lp``
   * - Q7
     - The gate test-enable hook moved all 473 gates, the RTL's among them,
       onto the ``scan_en`` port net, round the port buffer, so the pin drove
       five cells up to 555 um away, the same kind of wire that the grade's
       ``views-timing`` miss came from.
     - moderate
     - The hook moves only the gates whose test enable is tied, and
       ``flow/port_buffers.tcl`` gives every input port but the clocks one
       buffer beside its pin before legalization and keeps the port nets
       from later repairs.
     - ``make lp-port-buffers`` and its failing case on release 1.2's layout;
       ``check-views``, ``views-timing``
   * - Q8
     - Equivalence holds ``scan_en`` at 0, so a gate whose test enable is
       left tied proves equal, and no check had a gate twin.
     - moderate
     - ``make lp-scan-gate-bad`` ties the test enable of one inferred gate
       low on the final netlist; the flush must fail, and did on chain 7.
     - ``scan-flush``, ``make lp-scan-gate-bad``
   * - Q9
     - A lane's flush is asserted at once by its lane reset through the
       flush synchronizer and enables much of the burst decoder. With the
       synthesis copy of the constraints, those enables drive clock gates: a
       lane reset that falls just before a ``core_clk`` edge changes a gate's
       enable while its latch closes, and can give up to eight registers a
       short clock pulse. Layout and sign-off see that path only under the
       reset port's ``set_max_delay`` and ``set_false_path -hold``.
     - moderate
     - Mended with K3. The core takes the flush through a two-flop
       synchronizer, so every enable that holds it changes on ``core_clk``
       edges. The raw flush reaches only the lane FIFO's read pointer and the
       decoder's word valid flop, which it clears on every edge while it is
       held, and a gate whose enable it changes is then enabled on the
       following clean edges too.
     - ``make flush-fanout`` on the RTL, with registers' enables as
       multiplexers, as inferred gates take them; ``make flush-fanout-bad``
       fails on release 1.2's RTL
   * - Q10
     - The plan gave about 760 tree cells behind the RTL's gates and under 7%
       for the lane FIFO gates; release 1.2 has 1,711, and those gates pass
       8.15% of the cycles in the window.
     - minor
     - The plan quotes the window's figures.
     - ``make clock-levels``, ``make power-groups-lp``
   * - K1
     - A pause acknowledge damaged or lost on the link left the lane paused
       for good: ``pause_acked`` was set only by a good acknowledge, and
       nothing asked the die for it again. The die then reached its 900 us
       limit every 900 us until a reset. Present in releases 1.0 to 1.4.
     - serious
     - A pause grant whose acknowledge is not decoded within 16 ticks is
       granted again, with bit 3 inverted, and the die answers each pause
       grant with one acknowledge.
     - the link cases of ``crc`` (``+test=link``)
   * - K2
     - A request damaged or lost on the link left the die waiting up to its
       900 us limit, with no mark, because a bad burst outside a grant left
       no trace in the scheduler. Present in releases 1.0 to 1.4.
     - serious
     - A lane with nothing outstanding at the block gets an ``idle`` after
       16 quiet ticks, or 2 after a bad burst, which ends the die's request.
       A request that answers such an ``idle`` starts the hold timer early by
       the quiet ticks plus 2, and the ``idle`` hold after its wait grows to
       the quiet ticks plus 10.
     - the link cases of ``crc`` (``+test=link``)
   * - K3
     - The lane flush, asserted at once by the lane reset, entered one-shot
       and multi-bit updates: the aligner's verdict and push, and through
       them the write buffer's count, write index and gate enables. Flops
       that caught the flush on different edges could leave a cut burst
       uncommitted (S4) or the buffer's fill apart from its pointers.
       Present in releases 1.0 to 1.4.
     - serious
     - The core takes the flush through a two-flop synchronizer; only the
       FIFO read side keeps the raw flush, which holds it cleared.
     - ``make flush-fanout``, ``make flush-fanout-bad``; ``resets`` and the
       flush probe bench
   * - K4
     - After a core reset the block ignored requests until the ``idle``
       that follows alignment and timed no wait, so a die's limit in that
       time passed unmarked, and an event grant could later reach a die that
       had discarded its events. Present in releases 1.0 to 1.4.
     - minor
     - The grant pins read ``0011`` until the first grant after a core
       reset. The die then ends its count and drops its events, and counts
       from its first grant as in a pause, as the block does from its issue.
     - the core reset cases of ``resets`` (``+test=corewait``), and
       ``powerup``
   * - K5
     - The sign-off configuration gave the shadow register's crossing an
       acknowledge from the core that does not exist.
     - minor
     - The reason states the timing that keeps the word stable: the core
       loads it at most five core cycles after the ring edge that inverts
       the toggle, and the next update comes one ring period later at the
       earliest.
     - sign-off's crossings check reads the entry
   * - K6
     - A lane held in reset across the core's release, and released a few core
       cycles after it, got a row grant in the slot that starts at the release
       and its segment was refused. The core reset cleared the core's copy of
       the lane flush, which then read 0 for two cycles, so the slot start set
       the lane's row request and the grant toggle left for the lane before
       the copy rose. Present in release 1.5.
     - serious
     - The core reset no longer clears the copy: while the core is in reset
       its second stage is loaded from the raw flush. The scheduler issues no
       grant to a lane while the core sees its flush, and a lane in reset does
       not count as quiet.
     - the heldlanes cases of ``resets`` (``+test=heldlanes``), with the fault
       ``*_k6_flush_copy_cleared``
   * - N1
     - A paused lane resumes 16 to 19 ticks before the block's count ends, and
       the die's request after the ``idle`` is lost on the link. The lane is
       quiet while the count runs, and the ``idle`` for the lost request
       follows three cycles after the count ends, before the die's limit. The
       die's next request is granted before its limit, so the trailer marks a
       discard that the die does not make.
     - serious
     - Every ``idle`` after a count waits six ticks, not only after a count
       that ends in a pause.
     - the resumelost case of ``crc`` (``+test=resumelost``), which also
       fails when the first ``idle`` after the resume comes less than 2.86 us
       after the die's limit, with the fault ``*_n1_no_hold_after_count``
   * - N2
     - A request lost on the link while its lane is out of ``LANE_ENABLE``,
       or while an event grant is open whose burst header was also lost, is
       not recovered by an ``idle`` in time, and the die's discard at its
       limit is not marked.
     - minor
     - None. A lane that is not enabled receives no grant at all, and the
       second case needs two words of one lane lost on the link in the same
       row slot gap. The specification states the limit of the marks.
     - no run
   * - N3
     - The early count's start, its ``idle`` hold and the quiet time were six
       bits wide, so after a quiet time of 54 ticks or more the hold wrapped
       and an ``idle`` could come before the die's limit.
     - minor
     - The backdate and the hold are seven bits wide.
     - no run reaches a quiet time of 54 ticks
   * - N4
     - The specification said that after a core reset the die counts until
       its next ``idle`` or event grant, where the block and the testbench's
       die count through the ``idle``. A die built to that text would stop at
       the ``idle`` and find marks for limits that it never reaches.
     - minor
     - The specification says that the count runs through the ``idle`` until
       the next event grant or the die's limit.
     - the corewait cases of ``resets``
   * - N5
     - A lane reset of 1 to 25 ns, asserted as the scheduler issues a grant to
       the lane, lets the grant reach the die after the lane's release, while
       the block has dropped it. The die answers with a row segment or burst
       that the block counts as a CRC error, and an event burst's events are
       lost.
     - serious
     - The specification asks for a lane reset of at least 80 ns, which holds
       the lane in reset until such a grant arrives even where both
       synchronizers resolve late (59 ns at 137.5 MHz). No grant is issued
       while the core sees the flush.
     - no run; every lane reset in the testbench lasts 100 ns or more
   * - N6
     - Lanes released while ``core_clk`` is stopped, with ``core_rst_n``
       released before the clock's first edge, are taken as still in reset at
       the core's release, while their pins read ``0011``. The block then
       counts no wait, and a limit of the die passes unmarked.
     - minor
     - The specification and the integration notes ask for ``core_rst_n`` to
       be released at least two ``core_clk`` cycles after the clock starts.
     - ``powerup`` releases the core 900 ns after the clocks start
   * - N7
     - A lane clock stopped for more than a few microseconds across the
       core's release delays the die's first grant, so the die counts its wait
       after the core reset from later than the block, and the trailer can
       mark a discard that the die does not make.
     - minor
     - The specification asks for each lane clock to run from the core's
       release, or the lane to be held in reset until it does.
     - the core resets of ``resets`` with lane clocks stopped for 100 ns
   * - N8
     - A lane reset that lies inside a core reset shows ``0000`` only while it
       lasts, and the pins read ``0011`` again after it. The specification
       said that a lane reset ends the ``0011``.
     - minor
     - The specification says so. The block and the die agree on the lane.
     - no run
   * - N9
     - A row slot that starts in the four core cycles after a lane reset ends
       gives that lane no row grant, which the specification did not say.
     - minor
     - The specification gives the time without grants around a lane reset.
     - no run
   * - N10
     - After a core reset, and in a count restarted in a pause that has since
       ended, the die counts with no request. Where the lane is not paused
       when the block's count ends, a request that the die sends between that
       end and its own limit, 0.83 to 3.04 us later and 2.2 us more for each
       restart, was taken as a new one, and its event grant could reach the
       die after its limit behind a row slot. The six-tick hold after a count
       also fell short of the die's limit after three or more restarts, and
       a hold that grew with the restarts up to a fixed count fell short
       again after more restarts; the quiet time that backdates the early
       count after such a hold stopped at 63 ticks, less than the age of a
       request sent after the die's limit in a longer hold.
     - serious
     - When a count ends outside a pause with no request held at the block,
       the block ignores every request decoded in the hold after it, and
       drops a request decoded in the end cycle unless it grants it there.
       The hold after a count grows by three ticks for each restart in a
       pause, up to 903 ticks outside a pause, longer than any count of the
       die. In a pause a hold of more than 876 ticks marks the count lost,
       and the ``idle`` that ends the pause ends it with that 903-tick hold.
       A request that the die sent after its limit is ended by the lane's
       next ``idle`` and sent again, with an early count backdated by the
       quiet time since the count's end; past 893 quiet ticks the lane gets
       no ``idle``.
     - the resetlimit case of ``resets`` (``+test=resetlimit``), the
       pauselimit cases of ``stall`` (``+test=pauselimit``, 26 restarts on
       lane 1 among them), and the longhold run of the hold probe bench
       (``make r15-hold-probe``, ``make grade-hold-probe``), with the faults
       ``*_n10_request_taken_in_hold``, ``*_n10_hold_not_grown``,
       ``*_n10_hold_stops_at_51`` and ``*_n10_quiet_stops_at_63``
   * - N11
     - A lane reset after a wait that ended in a pause, before the restarted
       wait had counted six ticks, left the ``idle`` hold set for good, so a
       request that the link then lost on that lane was never recovered, and
       resumes were held until a later wait.
     - serious
     - The hold ends when the wait ends, a lane reset included.
     - the stalehold case of ``resets`` (``+test=stalehold``), with the fault
       ``*_n11_restart_hold_kept``
   * - N12
     - A lane reset between the end of the block's count and the die's limit
       leaves the block's mark in the trailer, although the die discards
       nothing.
     - minor
     - None. The mark goes out with the count's end, up to 3.04 us before the
       die's limit and 2.2 us more for each restart in a pause, and the
       specification states the exception.
     - no run
   * - N13
     - The raw flush, asserted at any phase of ``core_clk``, reaches the burst
       decoder's word valid flop through the FIFO's valid, which can go
       metastable at the edge where the flush is asserted.
     - minor
     - None. The flush forces that flop to 0 from the next edge on, and the
       core's copy clears the decoder's state two cycles later, so no state
       that the metastable cycle can reach outlasts the flush.
     - ``make flush-fanout``
   * - N14
     - After a lane reset shorter than the write pointer's path into the
       core, the raw flush can end while the core's copy of the write pointer
       is still stale, and the read side then pops old entries.
     - minor
     - The lane reset of at least 80 ns (N5) is far longer than that path.
     - no run
