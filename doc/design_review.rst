graupel-seq design review
=========================

This table holds each fault that the reviews of the plan showed with a failing
case (R1 to R16 from the first review, S1 to S5 from the review of the revised
plan), with its severity, its fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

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
     - ``workload`` (no late events at sustained load), directed case
       ``event_across_row_slot``
   * - R2
     - Windows restarted at every frame start leave a 3.33 us last window. Its
       bank is reopened while the previous window is still draining, and all
       lanes pause at each frame start.
     - serious
     - Windows run on from the timebase across frame starts. The header of the
       window in which a frame starts carries the frame number.
     - ``workload``, crossing at least two frame starts with no pause
   * - R3
     - A 33-bit write-buffer entry has no room for its time-high mark in a 32-bit
       bank entry, so the merge cannot tell a time-high word from an event.
     - serious
     - Time-high words carry row 1023, which no event uses, and bank entries
       stay 32 bits. Since S1 the time-high words are made at the write
       buffer's output.
     - ``epoch``, ``window_pipeline`` model
   * - R4
     - A close does not wait for entries still in the write buffer. An event
       assigned in cycle c to a window that closes in c + 1 is written in c + 2
       while the merge reads that bank, or is never read and later overwritten.
     - serious
     - The close passes a marker through each write buffer, and the merge starts
       only when every marker has reached the buffer's output.
     - ``window_pipeline`` model, the assertion in every run that no bank has
       both ports active in one cycle, directed case ``event_in_closing_cycle``
   * - R5
     - A level grant code cannot be told from a new grant of the same size, so
       the die misses the second grant, or reuses the first and overruns into a
       row slot.
     - serious
     - Grant bit 3 inverts with every new grant, and each grant is used once.
     - ``lane_link`` model, directed case ``equal_grants_back_to_back``
   * - R6
     - The turnaround budget assumed a two-word request while the plan allowed a
       payload word, which adds 20 ns.
     - minor
     - A request is a header word that carries the count, and its CRC word.
     - ``workload``, turnaround of every uncontended request
   * - R7
     - Pause cannot stop a burst that is already granted. With a bank draining
       late, a 200-event burst meets 16 free entries and about 130 events are
       lost.
     - serious
     - Event grants are credit based and never larger than the space that is
       sure to be free. Pause follows when the credit falls below 8 events.
       ``WB_DEPTH`` stays within 4 to 16.
     - ``storm`` with ``out_ready`` held low, ``lane_link`` model (no stored
       event is overwritten)
   * - R8
     - A CRC error at the end of a burst cannot recall the events already
       written, and the merge may already have sent them.
     - serious
     - Each bank has a committed pointer that advances on a good CRC. The merge
       reads only committed entries and waits for all bursts into the window.
       A bad CRC rolls back and is counted.
     - ``crc_errors``, with a bad burst that spans a window close
   * - R9
     - A pause longer than 1,024 us stamps the held events one epoch late, with
       no flag.
     - serious
     - A 900 us hold timer per lane runs through pause. Events that still find
       no space are discarded by the die, and the lane is marked in the next
       trailer.
     - ``long_stall``, which checks each output time against its window
   * - R10
     - A ring reset alone or a core reset alone applies a stale or partial
       configuration, depending on the parity of earlier updates.
     - serious
     - The core's toggle detector is held while the synchronized ring reset is
       asserted and is re-armed from the toggle. After a core reset the core
       fetches a fresh copy.
     - ``resets`` (ring reset after an odd and after an even number of updates,
       core reset alone, each in mid-traffic), ``ring_reconfig``
   * - R11
     - The FIFOs of lanes 2 and 3 do not fit within 50 um of their pins east of
       the keep-out (about 35,000 um2 needed, 22,000 um2 available).
     - serious
     - Only the capture flops and the grant register sit in the pin band. The
       FIFOs sit directly behind them.
     - floorplan check script (distance of each capture flop to its pin)
   * - R12
     - The ``out_*`` budget left out the launch clock latency. At 3.0 ns of
       insertion a bare register reaches the pin 0.03 ns late.
     - serious
     - Each ``out_*`` is driven straight from a register at the pins, clocked
       at the early end of the skew window.
     - sign-off setup on ``out_*`` at the slow corner, core clock skew script
       (offset of the launch registers)
   * - R13
     - With scan capture flops (0.32 ns setup) the DDR window is -1.0 to
       +0.75 ns, not plus or minus 1.0 ns, and the planned tree sits at its
       edge.
     - serious
     - The capture flops get a separate branch of about 0.4 ns, aimed at
       -0.3 ns.
     - lane timing report, bit by bit at both corners, and sign-off slack on the
       lane inputs
   * - R14
     - A request decoded just before a row slot waits behind the 2.02 us row
       segment, so the largest turnaround would read about 2.1 us.
     - serious
     - A request that meets a row slot is contended by definition, and the
       testbench reports it apart.
     - ``workload`` (every request classified, largest uncontended turnaround
       reported), directed case ``request_before_row_slot``
   * - R15
     - Counting clock-gate pins in the 0.6 ns skew makes it unreachable under the
       fanout limit of 8.
     - minor
     - Skew is measured over register and SRAM clock pins.
     - core clock skew script
   * - R16
     - The east stack leaves about 13 um under the keep-out at the estimated
       outline.
     - minor
     - No change now. The margin is checked when the outline is fixed, and comes
       from the 40 um gap between the pairs if needed.
     - floorplan check script (east stack margin)
   * - S1
     - Counting write-buffer space as credit can deadlock the merge behind a full
       bank. Four events already assigned to the full bank's window wait in the
       write buffer ahead of the close marker, the bank cannot take them, and
       the other bank is still draining, so the marker never arrives.
     - serious
     - Windows are assigned and time-high words inserted at the write buffer's
       output. A full bank closes its window there at once, and the queued
       events wait for the next drained bank.
     - ``window_pipeline`` model, ``storm``, random seeds, directed case
       ``full_bank_with_queued_events``
   * - S2
     - After a core reset the timebase is never realigned with the die's
       offsets, so events are extended with the wrong upper bits and land in the
       wrong windows.
     - serious
     - The timing generator holds ``tg_us_tick`` high for two cycles in the
       microsecond in which the die's offset wraps, and the timebase sets its
       low 10 bits to 0 there. No event grant is issued before that mark.
     - ``epoch``, ``resets`` (core reset alone), directed case
       ``request_before_alignment``
   * - S3
     - A grant can admit events for the next window while its bank is still
       undrained. With ``out_ready`` low from 13 to 18 us and a row slot near
       the 20 us boundary, a burst granted just before the boundary brings
       events of window 2 while bank 0 still holds window 0.
     - serious
     - While the next window's bank is undrained, a grant whose burst could
       reach that window is limited to the write buffer's free entries less the
       time-high reserve.
     - directed case ``stall_across_window_boundary``, ``window_pipeline``
       model, ``long_stall``
   * - S4
     - Resetting one lane can stop the merge for all lanes. The reset flushes
       the lane's close marker, or cuts off a burst whose commit then never
       comes, and the merge waits for that lane.
     - serious
     - A lane reset rolls back the uncommitted burst, keeps the close state, and
       counts the lane as closed for every window that closes before or during
       the reset.
     - ``resets`` (lane reset in mid-burst and across a close),
       ``window_pipeline`` model
   * - S5
     - A CRC rollback removes a time-high word that the aligner does not write
       again, so the bank's next events are read with the wrong upper bits.
     - serious
     - After a bad burst a time-high word is forced ahead of the lane's next
       event in each rolled-back bank, with an entry reserved for it.
     - ``crc_errors`` (bad burst across a change of the upper bits and across a
       window start), ``window_pipeline`` model
