graupel-seq unit interfaces
===========================

This document gives the contract between the units of ``graupel_seq``, as wired
in the top level. Every signal is in the ``core_clk`` domain unless stated, and
every pulse lasts one cycle. Per-lane signals are indexed by lane.

Lane receiver (``lane_receiver``, one per lane)
-----------------------------------------------

The lane receiver holds everything that runs on ``laneN_clk``: the DDR capture
flops, word assembly, the storage and write side of the 8-entry lane FIFO, the
grant register and the lane's reset synchronizers. It also holds the crossings of
its lane, so that every synchronizer of a lane sits in one module.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Meaning
   * - ``lane_flush``
     - level, active high: lane reset seen in the core domain through a reset
       synchronizer and a second two-flop synchronizer, so that it changes on
       ``core_clk`` edges only. The core reset does not clear the second
       synchronizer: while the core is in reset its second stage is loaded
       from the reset synchronizer's output, so the flush shows at the
       core's release whether the lane is in reset. While it is high the core side of the
       lane is held empty and the scheduler issues the lane no grant. The
       reset synchronizer's own output, asserted at once, clears only the
       FIFO read side inside the lane receiver.
   * - ``fifo_valid``, ``fifo_pop``, ``fifo_word[17:0]``
     - the FIFO is not empty; ``fifo_pop`` in a cycle with ``fifo_valid`` takes
       ``fifo_word`` (``{H, V, data[15:0]}``) and shows the next word in the next
       cycle. Only words with ``V`` = 1 are written. The core side reads at up to
       one word per cycle, faster than the lane writes, so the FIFO never
       overflows while the core pops every valid word.
   * - ``grant_code[2:0]``, ``grant_toggle``
     - a new grant is issued by inverting ``grant_toggle``. ``grant_code`` is
       stable from one cycle before the toggle until the next toggle. Grants to
       one lane are at least 8 core cycles apart. The lane side synchronizes the
       toggle, loads ``grant_code`` into ``laneN_grant[2:0]`` and inverts
       ``laneN_grant[3]``. A core reset clears the grant register through the
       lane's synchronized copy of the core reset, and the pins read ``0011``
       until the first grant or a lane reset.

Burst decoder (``burst_decoder``, one per lane)
-----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Meaning
   * - ``grant_allows_row``, ``grant_allows_events``, ``grant_event_limit[6:0]``
     - from the scheduler: the newest grant is unused and allows a row segment,
       or an event burst of at most the limit
   * - ``burst_granted_start``
     - pulse when a row or event header that uses the grant is accepted; the
       scheduler then clears the allowance
   * - ``row_start``, ``row_number[9:0]``
     - pulse when a row header is accepted; ``row_number`` holds until the next
       ``row_start``
   * - ``row_word_valid``, ``row_word_index[5:0]``, ``row_word[63:0]``
     - one 64-bit word of the segment, index 0 to 49, from four lane words (the
       first in bits 15:0)
   * - ``row_end``, ``row_crc_error``
     - pulse at the end of a row segment, with its CRC verdict (or truncation)
   * - ``event_valid``, ``event_word[31:0]``
     - one event, as sent on the lane, before its burst's CRC is known
   * - ``burst_end``, ``burst_good``
     - pulse at the end of an event burst; ``burst_good`` = 0 removes every
       event of that burst
   * - ``request_valid``, ``request_count[9:0]``
     - pulse on a good request
   * - ``word_seen``
     - pulse for each lane word taken from the FIFO (release 1.1); the
       scheduler counts them after an event grant
   * - ``pause_ack``
     - pulse on a good pause acknowledge
   * - ``crc_error``
     - pulse for each bad burst of any type; the scheduler also takes it as
       ``burst_bad``, which brings a quiet lane's ``idle`` forward

An event burst that arrives while an event grant is unused uses that grant even
when its header is bad (reserved bits, a count of 0 or above the limit). It then
gives no ``event_valid`` and ends with ``burst_end``, ``burst_good`` = 0 and
``crc_error``, so the lane can be granted again at once. An event burst with no
unused event grant is followed through its count and ends with ``crc_error``
alone.

Slot scheduler (``slot_scheduler``)
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Meaning
   * - ``lane_credit[7:0]``
     - from the event store: events that a burst granted now can store, after
       the entries already inside the event store and the time-high reserve.
       An event shows in it two cycles after its ``event_valid``. The scheduler
       issues one event grant per lane at a time and the next no earlier than
       the cycle after ``burst_end``, so it subtracts nothing itself.
   * - ``lane_discard``
     - pulse the cycle after a lane's wait for an event grant ends at the
       898th tick (release 1.2, 900 us before), unless an event grant was
       issued in the wait's last cycle. A wait that ends in a pause starts
       again, and the ``idle`` is held back around a wait's end.
   * - ``word_seen``
     - from the decoder (release 1.1). A request is ignored when it is decoded
       among the first two lane words after an event grant while that grant is
       unused or its burst in progress.
   * - ``cfg_row_time``, ``cfg_lane_enable``
     - taken at the start of each row slot

Event store (``event_store``)
-----------------------------

The event store holds the four aligner slices, the four write buffers, the
eight bank controls with their banks, and the merge.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Meaning
   * - ``us_time[23:0]``, ``us_tick``, ``time_aligned``
     - from the timebase: microsecond counter, a pulse when it advances, and
       whether it has been aligned since the core reset
   * - ``frame_start``, ``frame_number[15:0]``
     - a pulse per frame start; the frame number after that start
   * - ``merge_valid``, ``merge_ready``, ``merge_kind[1:0]``, ``merge_data[63:0]``
     - the merged window stream: a header word, entries in bits 31:0, and a
       trailer word, in the formats of the interface specification
   * - ``late_event``, ``window_overflow``
     - pulses for the status counters
   * - ``cfg_window_us``, ``cfg_close_us``
     - taken at the start of each window

Row buffer control and output packer
------------------------------------

``row_buffer_control`` sends each complete row as a packet (header, then 200
words, ``row_packet_last`` on the last) on a valid/ready stream.
``output_packer`` sends row and event packets on the output stream, packs event
entries two to a word, pads an odd count, and drives every ``out_*`` port
straight from a register. ``out_ready`` only enters a skid register.

Configuration ring and timebase
-------------------------------

``config_ring`` holds the ring domain, the shadow register and both crossings.
Its ``cfg_*`` outputs change together, in one cycle. ``timebase`` registers the
timing generator inputs and keeps the microsecond and frame counters.
