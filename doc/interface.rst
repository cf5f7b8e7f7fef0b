graupel-seq interface
=====================

This document specifies what is seen at the ports and registers of ``graupel_seq``.
You can verify the block from it alone. Where two requests can meet on one
address or resource, the outcome is stated, or the order is stated to be free.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - own
     - 137.5 MHz core clock from the chip PLL
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low, asserted asynchronously, released through a
       two-flop synchronizer
   * - ``laneN_clk`` (N = 0..3)
     - in
     - own
     - 100 MHz clock forwarded by the pixel die with lane N, center-aligned to
       the data on both edges
   * - ``laneN_rst_n``
     - in
     - async
     - reset of lane N's clock domain, active low
   * - ``laneN_data[7:0]``
     - in
     - ``laneN_clk``, both edges
     - lane data byte; the byte sampled at the rising edge is bits 7:0 of the
       lane word, the byte at the following falling edge bits 15:8
   * - ``laneN_frame``
     - in
     - ``laneN_clk``, both edges
     - framing flag; rising-edge sample ``V`` (word valid), falling-edge sample
       ``H`` (header)
   * - ``laneN_grant[3:0]``
     - out
     - ``laneN_clk`` rise
     - grant code (bits 2:0) and grant sequence bit (bit 3)
   * - ``out_data[63:0]``
     - out
     - ``core_clk``
     - output stream data, driven from a register
   * - ``out_valid``
     - out
     - ``core_clk``
     - output word valid
   * - ``out_last``
     - out
     - ``core_clk``
     - last word of a packet
   * - ``out_ready``
     - in
     - ``core_clk``
     - the CSI-2 transmitter accepts the word; a word moves when ``out_valid``
       and ``out_ready`` are both high at a rising edge
   * - ``tg_frame_start``
     - in
     - ``core_clk``
     - one-cycle pulse at the start of each frame
   * - ``tg_us_tick``
     - in
     - ``core_clk``
     - microsecond tick, see `Timebase`_
   * - ``ring_clk``
     - in
     - own
     - 25 MHz configuration ring clock
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low
   * - ``ring_in``, ``ring_shift``, ``ring_update``
     - in
     - ``ring_clk``
     - ring data in, shift enable, update strobe
   * - ``ring_out``
     - out
     - ``ring_clk``
     - ring data out (last bit of the chain)
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - scan shift enable and test mode; both 0 in functional operation
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in/out
     - per chain
     - scan chains; ``scan_out`` is low until the chains are stitched

Every input is driven by ``sg13g2_buf_4`` and every output drives 10 fF. All
ports are on the edges that the plan gives.

Lane link
---------

Lane words
~~~~~~~~~~

Each ``laneN_clk`` cycle carries one lane word of 16 data bits and two flags.
The rising-edge byte is the low byte. A word is valid when ``V`` is 1. Words
with ``V`` = 0 are idle and are not written into the lane FIFO. ``H`` = 1 marks
the first word (the header) of a burst. ``H`` is ignored when ``V`` is 0.

Bursts
~~~~~~

A burst is a header word, a payload and a CRC word. Bursts may follow each other
without idle words, and a burst has no idle words inside it. The CRC is CRC-16 with polynomial 0x1021 and initial value
0xFFFF, not reflected and with no final inversion, computed over the header and
payload words, each word taken from bit 15 down to bit 0. The burst is good
when the CRC word equals that value.

.. list-table:: Header word
   :header-rows: 1
   :widths: 14 20 30 36

   * - Bits 15:14
     - Type
     - Fields
     - Payload
   * - ``00``
     - row segment
     - bits 9:0 row number (0 to 719), bits 13:10 zero
     - 200 words, the lane's 320 pixels of 10 bits, pixel p in bits 10p+9 to
       10p of the segment, word i holding segment bits 16i+15 to 16i
   * - ``01``
     - events
     - bits 6:0 event count n (1 to 64), bits 13:7 zero
     - 2n words, each event as two words, bits 15:0 first
   * - ``10``
     - request
     - bits 9:0 number of events the lane holds (1 to 1023), bits 13:10 zero
     - none
   * - ``11``
     - pause acknowledge
     - bits 13:0 zero
     - none

A header that arrives before the expected CRC word ends the burst in progress as
bad, and starts a new burst. A burst whose header has reserved bits set, or whose
type the grant does not allow, is bad. A bad burst is counted in the CRC error
counter. A bad row segment that answers an unused row grant is still written
and carries the CRC error flag in its row packet. A row segment without an
unused row grant, such as a second one sent for a single grant, is bad and is
not written. A bad event burst writes nothing (see `Windows and banks`_).
A bad request or pause acknowledge is ignored, and the block asks for it again
(see `Grants`_ and `Credit and pause`_), because the die cannot tell that the
link damaged it.

Lane 0 carries pixel columns 0 to 319, lane k columns 320k to 320k+319.

Events
~~~~~~

.. list-table:: Event word (32 bits, as sent on the lane)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:22
     - row (0 to 719)
   * - 21:11
     - column (0 to 1279)
   * - 10
     - polarity
   * - 9:0
     - offset, the low 10 bits of the event's time in microseconds

Each lane sends its events in time order. An event with row 1023 is not valid on the lane. The block treats it as bad
data: the burst is counted as a CRC error and discarded.

Grants
~~~~~~

.. list-table:: Grant code, ``laneN_grant[2:0]``
   :header-rows: 1
   :widths: 14 86

   * - Code
     - Meaning
   * - ``000``
     - idle: no burst is allowed but requests and pause acknowledges
   * - ``001``
     - row: send one row segment
   * - ``010``
     - pause: send no event burst and no request; answer with one pause
       acknowledge after the burst in progress ends
   * - ``1ss``
     - events: send one event burst of at most ``8 << ss`` events (8, 16, 32
       or 64)
   * - ``011``
     - never sent as a grant; the pins read ``0011`` after a core reset (see
       `Resets`_)

``laneN_grant[3]`` inverts with every new grant, so two equal grants in a row are
seen as two. Each grant is used once. The pixel die may send only what the newest
grant allows, and must start a granted burst within 200 ns of the grant reaching
its pins. A request and a pause acknowledge need no grant, but are not sent during
a burst. The die sends a request when it holds events and no request of its own is
outstanding. A request is outstanding until the next event or pause grant.
A row grant does not answer a request. After an event grant the die sends the
granted burst before any new request, and the block issues no other event grant
to that lane until the burst's CRC word has been decoded. A lane that is not
enabled in ``LANE_ENABLE`` receives no grant at all.

A request can be damaged on the link or lost whole, for example when its ``H``
flag is damaged, and its die then waits for an answer. The block therefore sends
``idle`` to a lane that is not in reset or paused and has no request
outstanding and no event grant unused or in progress at the block, once that
has lasted 16
``tg_us_tick`` ticks while the timebase is aligned, and again every 16 ticks
while it lasts. After a bad burst on such a lane the ``idle`` follows within 2
ticks. These idles are sent only while the lane has no row slot in progress,
with the room before the next row slot that a pause grant needs, and outside
the holds around the 900 us limit (see `The 900 us limit`_). They stop once more
than 893 ticks have passed since the lane's last ``idle``, or since the end of a
900 us count, counted from at most 16 there, which only those holds can bring
about, because a request that answers the ``idle`` could then not be counted in
time. The ``idle`` ends the die's outstanding request, and a die that still
holds events requests again.

After a pause, the block sends ``idle`` once the lane has acknowledged the pause
and its credit has returned, outside the hold around the 900 us limit (see `The
900 us limit`_). Every ``idle`` grant ends the die's outstanding request, and a
die that still holds events then sends a new request, its header launched within
20 lane periods (200 ns) of taking the ``idle`` (stated since release 1.2). A request
that arrives while the lane is paused is ignored, because the die requests again
after the ``idle``. A row grant during a pause leaves the pause in force: the die
sends the row segment and resumes events only after an ``idle`` or event grant.

After a core reset the grant pins read ``0011`` until the block's first grant to
the lane or a reset of the lane that ends after the core's release, and the die
takes that as a core reset (see `Resets`_). The block treats every lane as
paused and acknowledged: the lane receives row grants only, its requests are
ignored, and once the timebase is aligned and the lane has credit it receives
one ``idle`` grant, which makes the die request again. A lane reset ends that
pause too, so a lane that is in reset when the core leaves reset, or is reset
before its ``idle`` grant, receives none, and its first request after its own
reset is answered as usual. A lane that is in reset when the core leaves reset
also receives no row grant in the row slot that starts at the release. Its first
row grant comes at the next slot start.

Requests that cross a grant
~~~~~~~~~~~~~~~~~~~~~~~~~~~

*New in release 1.1.* A request and a grant can pass each other on the lane.
The die takes a grant at the first rising edge of its clock after the block
launches it, because the grant reaches the die's pins at least 5.5 ns before
that edge and is held 0.8 ns after the launch edge. At the block's pins this is
the lane clock's next rising edge, one lane period (10 ns) after the launch
edge ``L``. A request is two lane words. Its rising bytes reach the block's pins
on lane clock edges, so the CRC word of a request that the die sent before it
saw the grant arrives at ``L`` + 10 ns or earlier.

.. list-table:: How the die's outstanding request ends
   :header-rows: 1
   :widths: 28 72

   * - Event
     - Rule for the die
   * - event or pause grant
     - answers the request, also one that is still in progress (its header
       sent before the die saw the grant, its CRC word after)
   * - ``idle`` grant
     - ends a request whose CRC word the die sent before it saw the grant. A
       request still in progress stays outstanding. A die that still holds
       events sends a new request as its next burst, after a granted row
       segment if one is due, with its header launched within 20 lane periods
       of taking the ``idle``.
   * - grant changes to ``0000``
     - ends the request and any pause, and abandons a burst in progress. An
       ``idle`` whose bit 3 is clear reads ``0000``. A request cut so is
       counted as a CRC error.
   * - grant reads ``0011``
     - a core reset: ends the request and the 900 us count, abandons a burst
       in progress and drops the held events (see `Resets`_).
   * - ``laneN_rst_n``
     - ends the request. The lane reset also resets the die's end of lane N,
       so the die forgets its request even when its grant already reads
       ``0000`` (release 1.1), drops the events that it holds and ends its
       count (release 1.2).
   * - 900 us limit
     - ends the request, and the die discards its held events (see `The 900
       us limit`_).

The block ignores a request that it decodes while the lane is paused, and,
new in release 1.1, a request whose CRC word is one of the first two lane
words that it decodes after issuing an event grant, while that grant is
unused or its burst is in progress. The die sends the granted burst before
any new request, so such a request left the die before the grant reached it,
and the grant answers it. A request that follows other words, such as a
burst whose damaged header the block did not take as the granted one, is
kept.

A request can also cross an ``idle``. The ``idle`` ends it at the die, but the
block may decode it after issuing the ``idle`` and keep it. The block then
answers it with an event or pause grant as usual, and the die takes that grant
as the answer to the new request that it sent after the ``idle``. The new
request is ignored by the rules above when the block decodes it after issuing
that grant, and is held together with the kept request (with the newer count)
when it is decoded before. Either way the die receives exactly one event or
pause grant for its new request. That grant can reach the die before it sends
its new request. The die then takes the grant as the answer and does not send
that request. The grant allows no more events than the kept request's count
rounded up to a size class.

A request can cross an ``idle`` when its CRC word reaches the block's pins
between ten lane periods before ``L`` and one after it. The earlier bound is
the latest decode that can still follow the ``idle``'s issue: the grant path
from the issue to ``L`` is at most one core cycle and four lane cycles
(47.3 ns), the decode path from the CRC word to the scheduler is at most one
lane cycle and seven core cycles (60.9 ns, with one late synchronizer stage),
and a request decoded in the issue cycle itself is ended by the ``idle``. A CRC
word can therefore cross from 47.3 + 60.9 - 7.3 = 100.9 ns before ``L``, and
the lane edge 110 ns before ``L`` keeps 9.1 ns from that bound, more than the
difference in clock insertion between the slow and the fast corner.

.. list-table:: CRC word of a request against the ``idle``'s launch edge ``L``
   :header-rows: 1
   :widths: 24 36 40

   * - CRC word at the pins
     - Die
     - Block
   * - ``L`` - 110 ns or earlier
     - request ended by the ``idle``
     - decoded before the ``idle`` is issued and ended by it
   * - ``L`` - 100 ns to ``L`` + 10 ns
     - request ended by the ``idle``, new request sent
     - kept or ended, depending on its decode; exactly one event or pause
       grant follows for the new request
   * - ``L`` + 20 ns
     - request still outstanding
     - kept and answered as usual
   * - ``L`` + 30 ns or later
     - a new request
     - answered as usual

A die that receives an event grant while it holds no events sends no burst and
no request before the lane's next row grant, which voids the unused event grant.
Up to release 1.1 this happened when an event grant reached a die just after its
900 us limit. Since release 1.2 it does not happen with a die that keeps to this
specification.

Slot schedule
~~~~~~~~~~~~~

Row slots start every ``row_time`` core cycles (register ``ROW_TIME``, default
1591, which gives 720 rows at 120 frames/s). At the start of each row slot every
enabled lane receives a row grant. The row slot of a lane ends when the CRC word
of its row segment has been decoded. During a lane's row slot the block sends it
no other grant than the next row grant.

An event grant of size class s is issued only when the burst, started 200 ns after
the grant and sent at one word per lane cycle, ends before the next row slot
starts, with 300 ns to spare for the grant path. The scheduler gives the largest
size class that fits in the time to the next row slot and in the lane's credit,
and never more events than requested rounded up to a size class.

A request is uncontended when it is decoded while its lane has no row slot in
progress, the next row slot leaves time for an 8-event burst, the lane's credit
is at least 8 events, and the timebase has been aligned since the last core
reset. A request that is decoded while the lane is paused or has an event grant
unused or in progress, that crosses an ``idle`` (see `Requests that cross a
grant`_), or that is decoded in the hold after a count that ended with no
request outstanding (see `The 900 us limit`_), is not uncontended: the block
ignores it, or, after a damaged burst that leaves the grant open, answers it
only after the next row grant. For every uncontended request the block issues an
event grant at the lane's pins at most 160 ns after the request's CRC word left
the die's pins. Requests from several lanes in one cycle are served in lane
order, lane 0 first, one grant per core cycle.

Credit and pause
~~~~~~~~~~~~~~~~

A lane's credit is the number of events that are sure to find room. It counts
the free entries of the write buffer and of every bank that the granted burst's
events can reach and that may be written, less the events granted but not yet
written, less room for two time-high words for every window the burst can reach.
A bank whose previous window has not been drained may not be written, so a burst
that can reach the next window while its bank is undrained is limited to the
write buffer's free entries. A burst that the die starts within its grant can
therefore always be stored.

When a lane has a request outstanding and its credit is below 8 events, the
block sends pause. Pause is held until the lane's pause acknowledge is decoded
and its credit is at least 8 again. An acknowledge can be damaged or lost on
the link, so a pause grant whose acknowledge has not been decoded 16
``tg_us_tick`` ticks after it is sent again, as a new grant with bit 3
inverted, while the lane has no row slot in progress and with the room before
the next row slot that any pause grant needs. The die answers every pause grant
with one pause acknowledge. A repeated pause grant neither ends nor restarts
the 900 us count. A lane is never left without an event grant
for more than 900 us while it has a request outstanding or is paused, because its held events
would then be stamped one 1,024 us epoch late. At that limit the die discards the
events that it still holds and ends its request, the block drops the request
too, and the lane is marked in the next window trailer's discard field.

The 900 us limit
~~~~~~~~~~~~~~~~

*New in release 1.2.* The die and the block both count a lane's wait for an
event grant, and the block ends its count first. Every event grant that the
block issues therefore reaches a die that still holds its events, and every
discard that the block marks is one that the die makes, unless the lane is reset
first (see below).

The die's limit comes between 899 and 900 us after it launched the header of its
first request that no event grant has answered, through pauses, ``idle`` grants
and the requests after them. A die may count 900 us of elapsed time or 900
boundaries of its own microsecond. An event grant that the die takes before its
limit answers the request. At its limit the die discards the events that it
still holds, if any, and ends its request. A die whose limit passes while its
lane is paused starts a new count at once, whether or not it holds events,
because it may send no request before the ``idle``. That count ends at the next
event grant or at the die's next limit, also when the pause has ended before.
A change of the grant to ``0000`` ends the die's request but not its count, as
any ``idle`` does.

The block starts its count when it decodes the request's CRC word and ends it at
the 898th ``tg_us_tick`` after that. A two-cycle tick counts once. At the pins,
counted from the launch of the die's header:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Time after the header's launch
   * - request decoded by the block
     - 56.4 to 70.9 ns
   * - block's count ends
     - 896.96 to 898.17 us
   * - latest event grant taken by the die
     - 898.23 us
   * - die's limit
     - 899.0 to 900.0 us

The plan derives these times (section "Hold limit") from the decode and grant
paths and from the tick's 50 ns tolerance. They hold at the slow and at the fast
corner, because the paths are counted in whole cycles, late synchronizer stages
included, and the clock insertion differs between the corners by a few
nanoseconds, far below the margin of 0.77 us.

When the block's count ends, it drops the request and marks the lane in the next
window trailer's discard field, unless it issued an event grant in the last
cycle of the count. The die uses that grant, so nothing is discarded. A lane
reset after the count's end and before the die's limit leaves that mark,
although the die then discards nothing. The block counts only on an enabled
lane, and a lost request is recovered only there. For a count that began at a
decoded request, the die discards 0.83 to 3.04 us after the block's count ends,
so the trailer that carries the mark can be sent up to 3.04 us before the
discard. If the lane is paused when the count ends, the block starts a new count
a core cycle later, as the die does, which ends at the next event grant or at
its own end. The discard field therefore marks each limit that passed, whether
or not the die held events at that point. The block counts 898 ticks from its
own end and the die 900 us from its limit, so each such restart puts the die's
limit up to 2.2 us further behind the end of the block's count.

The block holds back the ``idle`` on a lane in the last four ticks of a count,
at least 3.9 us before its end, and after every count for six ticks, at least
5.9 us, and three ticks more for each restart in a pause before that count's
end, so until after the die's limit, however often the count started again.
After a count that ends outside a pause the hold lasts at most 903 ticks,
longer than any count of the die, so that it still covers the die's limit when
the restarts have put that limit anywhere in the next 900 us. In a pause, the
hold must end before the count's next restart, so that the ``idle`` that ends
the pause can come. When it would last more than 876 ticks there, which a
count with no early start reaches at its 292nd end in one pause (after about
262 ms), the block no longer knows where the die's limit falls: it holds back
nothing more in that pause, and the ``idle`` that ends the pause also ends its
count, as a count ends outside a pause with no request outstanding, with a
hold of 903 ticks. The trailer marks that count at the end of the hold, after
the die's limit. The die sends its new request within 200 ns of the ``idle``,
so a request after an ``idle`` is always decoded before the count ends or
after the die's limit, and never belongs to a wait that the die discards.

*New in release 1.7.* From its first grant after a core reset, and in a count
that started again in a pause that has since ended, the die counts with no
request outstanding. It may send a request at any time of such a count, also
between the end of the block's count and its own limit, and at its limit it
ends that request and discards its events. The block cannot tell such a
request from one sent after the limit. So when a count ends while the lane is
not paused and the block holds no request of the lane, the block ignores every
request that it decodes in the hold that follows, and issues no grant for it.
A request that the die sent before its limit has then ended there. One sent
after the limit stays outstanding at the die until the lane's next ``idle``,
which the block sends after the hold as to any quiet lane (see `Grants`_); the
die then requests again, and the block starts its count for that request early,
as for a lost request (below), so it still ends first. The request is at most
as old as the time since the block's count ended, and the quiet time that
dates the early count starts again there, from 16 ticks or less. After a hold
of more than 877 ticks the quiet time can pass 893 ticks, and no count could
then start early enough: the lane gets no ``idle`` (see `Grants`_), a request
that the die still holds ends at its limit, where the die discards its events
without a mark in the trailer, since the block ran no count for them, and the
block answers the die's next request.

A request that the link lost began the die's count before the block knew of it.
When a request is decoded within two ticks of an ``idle`` that the block sent to
a lane that was not paused (see `Grants`_), and no count is running, the block
starts its count q + 2 ticks early, where q is the number of ticks for which the
lane had no request outstanding when the ``idle`` was sent, counted on from 14
after a bad burst and from at most 16 after the end of a count. The count then
ends before the die's limit however early in that time the lost request was
sent, and up to q + 5 us before it. After such a
count ends, and after each count that follows it in the same pause, the block
holds back every ``idle`` on the lane for q + 10 ticks, and three more for each
restart as above, so until after the die's limit, with the same bounds of 903
ticks outside a pause and 876 in it.

A lane reset ends the count at both ends without a mark. The die drops the
events that it holds, and you, driving the reset, know that they are lost. A
core reset does the same: when its pins read ``0011`` the die ends its count and
drops its events, and the trailer does not mark this. From the first grant
that it takes after a core reset, the die counts as in a pause, whether or not
it holds events, until its next event grant or its limit, also after the
``idle``. The block counts the
same wait from the issue of that grant, so it ends its count first and marks
each limit that passes after a core reset in the next trailer.

Timebase
--------

``tg_us_tick`` is high for one core cycle every microsecond. In the microsecond
in which the pixel die's 10-bit offset returns to 0, it is high for two cycles
in a row. The block keeps a 24-bit microsecond counter. It counts on each tick,
and on a two-cycle tick moves to the next multiple of 1,024, so its low bits
equal the die's offset. After a core reset the counter is not aligned, and no
event grant is issued until the first two-cycle tick has been seen. A two-cycle
tick within five core cycles of the release of ``core_rst_n`` may or may not
align the timebase; the next one does.

The tick must lie within 50 ns of the die's own microsecond boundary, because
a later tick would date fresh events one epoch early.

``tg_frame_start`` increments the 16-bit frame counter. Windows do not restart
at a frame start.

Windows and banks
-----------------

The event aligner extends each event's 10-bit offset to a 24-bit time with the
counter's upper 14 bits, one epoch earlier when the offset is greater than the
counter's low 10 bits. Windows are numbered from 0 after each core reset, and
window w uses bank ``w mod 2`` of each lane. Window 0 starts at the counter value
at which the timebase is first aligned. Window w+1 starts at the first
microsecond at which window w has lasted ``window_us`` (register ``WINDOW_US``,
default 10, taken at the start of window w) and window w-1 has been drained. At
sustained load every window lasts exactly ``window_us``. When the output is held
back, a window goes on until the bank that the next window needs is free, so no
event has to wait for an undrained bank at a window start. An event belongs to
the newest window whose start time is not later than its own time. The start
time of each window is carried in its packet header.

Window w closes for writing ``close_us`` microseconds after window w+1 starts
(register ``CLOSE_US``, default 3, taken at the start of window w), or earlier,
with the over-occupancy flag, when an event, with the time-high word that it
needs, finds its lane's bank full. An event whose window is already
closed is written into the oldest open window and counted as late there. Late
events of a bad burst are removed with it and not counted. An event is never dropped by the
block once its burst is granted, and a lane's events leave the block in the
order in which they arrived on that lane.

When ``CLOSE_US`` is close to ``WINDOW_US`` or above it, windows last longer than
``WINDOW_US``, because window w+2 cannot start before window w has been closed
and drained.

A bank entry is an event, with bits 9:0 holding the low 10 bits of its time, or a
time-high word, with row 1023, bits 21:14 zero and bits 13:0 holding the upper 14
bits of the time. A time-high word is written before the first event of a window
in each bank, and before any event whose upper bits differ from those of the last
time-high word in that bank. Entries of a burst are committed when its CRC word
is good. A bad burst removes its entries, including its time-high words; the next
event in that bank is then preceded by a new time-high word.

The two ports of a bank are never active in the same cycle. Port A only writes
and port B only reads.

Output stream
-------------

Packets
~~~~~~~

The stream carries row packets and event packets. A packet ends with
``out_last``. Packets are never interleaved. When a row packet and an event
packet are both waiting at a packet boundary, the row packet is sent first. Row
packets come at most once per row slot, so event packets cannot be held off
for longer than one row packet. A row packet counts as waiting once its header
is offered to the output, a few cycles after its row is complete. After the
output has been held back, two complete rows can be waiting at once, and the
second may then follow an event packet: the order of that row packet and that
event packet is free.

.. list-table:: Row packet header
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - type ``0001``
   * - 59:44
     - frame counter when the row's first segment arrived
   * - 41:32
     - row number
   * - 3:0
     - CRC error flag of lane 3 to lane 0
   * - others
     - zero

A row packet is the header and 200 data words. Data word j holds bits 64j+63 to
64j of the row's 12,800 pixel bits, pixel p in bits 10p+9 to 10p. A row packet is
sent once all four lanes' segments of that row have ended. A lane in reset, or
a segment of a newer row arriving on any lane, ends the row, and every lane whose
segment is missing is flagged in bits 3:0. A lane that is not enabled, or that
was reset before the row's first segment arrived, sends no segment, and the row
then ends when a segment of a newer row arrives. A row whose buffer is still
being read when its first segment arrives is dropped and counted.

.. list-table:: Event packet header
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - type ``0010``
   * - 59:44
     - window number (low 16 bits)
   * - 43:28
     - frame number, valid when bit 1 is set
   * - 27:4
     - the window's start time in microseconds
   * - 1
     - a frame started in this window
   * - 0
     - over-occupancy: the window closed early
   * - others
     - zero

A window's event packet is never sent before the next window has started, so
that a frame start inside its time span still reaches its header.

An event packet is the header, then the window's entries two to a word (the
earlier entry in bits 31:0), then the trailer. An odd count is padded with the
pad entry ``0xFFFC_0000`` (row 1023, bits 21:18 ones, bits 17:0 zero). Entries are events and
time-high words in the format of the banks, in timestamp order across all four
lanes, with a time-high word first and whenever the upper 14 bits change.
Events of equal time leave in lane order.

.. list-table:: Trailer
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - type ``0011``
   * - 59:44
     - number of events in the window
   * - 43:32
     - late events written into this window
   * - 31:16
     - bursts with a CRC error since the previous trailer
   * - 15:8
     - zero
   * - 7:4
     - lanes whose 900 us limit passed since the previous trailer (see `The
       900 us limit`_)
   * - 3:1
     - zero
   * - 0
     - over-occupancy, as in the header

Configuration ring
------------------

The ring is a 32-bit shift chain on ``ring_clk``. While ``ring_shift`` is high,
the chain shifts by one bit each cycle: ``ring_in`` enters bit 31, every bit
moves one place toward bit 0, and bit 0 drives ``ring_out``. You therefore send a
word bit 0 first, and read the status bit 0 first. A cycle with ``ring_update`` high
and ``ring_shift`` low copies the chain into the shadow register and loads the
status word into the chain. ``ring_update`` and ``ring_shift`` together are
treated as a shift alone.

.. list-table:: Shadow register (reset values apply after ``ring_rst_n``)
   :header-rows: 1

   * - Bits
     - Name
     - Reset
     - Function
   * - 10:0
     - ``ROW_TIME``
     - 1591
     - row slot length in core cycles (600 to 2047)
   * - 18:11
     - ``WINDOW_US``
     - 10
     - window length in microseconds (4 to 255)
   * - 22:19
     - ``CLOSE_US``
     - 3
     - close delay in microseconds (1 to 15)
   * - 26:23
     - ``LANE_ENABLE``
     - ``1111``
     - lanes that receive grants
   * - 31:27
     - reserved
     - 0
     - not stored

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Function
   * - 7:0
     - bursts with a CRC error, saturating at 255
   * - 15:8
     - rows dropped, saturating
   * - 23:16
     - late events, saturating
   * - 31:24
     - windows closed early, saturating

Status counters are cleared by a core reset and otherwise never cleared.

The status word that an update loads was copied from the counters at most 7
``ring_clk`` cycles earlier while ``ring_clk`` runs, because it crosses from the
core through a loop of synchronizers on both clocks. The first update after
``ring_clk`` has been stopped loads the copy made before it stopped, so let
``ring_clk`` run 7 cycles before an update whose status you read.

The shadow register reaches the core through a toggle that is synchronized into
``core_clk``. The core applies a new configuration only at the next row slot
start and the next window start after it arrives, so a slot or window in use is
never changed. A ring update that meets a window in use therefore takes effect
with the next window.

Resets
------

Each reset port resets only its own clock domain. The others go on.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Every core register returns to reset, including the status counters,
       banks' pointers and the timebase (not aligned). Every lane's grant pins
       read ``0011`` from the reset until the block's first grant to the lane
       or a reset of that lane, which shows ``0000``. A lane reset that ends
       while the core is still in reset shows ``0000`` only while it lasts.
       Each lane's FIFO write side is cleared, through the lane's
       synchronized copy of the core reset.
       While in reset, ``out_valid`` is 0.
       Every row and window in progress is given up. No packet of a row or
       window begun before the reset is sent after it, a packet that is being
       sent stops without ``out_last``, and the first word after the release
       is a packet header. When its grant reads ``0011`` the die ends its
       request and its 900 us count, abandons a burst in progress and drops
       the events that it holds, as at a lane reset. The cut burst is not
       counted as a CRC error, and the trailer does not mark the dropped
       events.
       After release the core requests one fresh copy of the shadow register
       and uses the reset values until it arrives.
   * - ``laneN_rst_n``
     - Lane N's capture, FIFO and grant register are reset; ``laneN_grant`` is
       ``0000``. The core drops lane N's uncommitted burst, its FIFO read side and
       its request, keeps its windows' close state, and takes lane N as closed
       for every window that closes before or during the reset. Other lanes go
       on. A burst whose CRC word reached the pins at least 61 ns before the
       reset is kept; a later one may be kept or dropped. A burst that the
       reset cuts is not counted as a CRC error. The lane's internal reset is
       released two lane cycles after the port, and no grant is sent and no
       word accepted before then. The block issues no grant to the lane from
       the second rising edge of ``core_clk`` after the reset is asserted to
       the fourth after it is released, and a row slot that starts in that
       time gives the lane no row grant. Hold ``laneN_rst_n`` low for at least
       80 ns. A grant that the block issued just before it saw the reset then
       reaches the lane while the lane is still in reset, and is dropped.
       After a shorter reset such a grant can reach the die after the release,
       and the block refuses the segment or burst that answers it. When
       ``laneN_grant`` changes to ``0000`` the die must forget any outstanding
       request and unused grant, and abandon a burst in progress. The first
       grant after a reset has bit 3 set. The lane reset must also reset the
       die's end of lane N, which does the same, because a grant that already
       reads ``0000`` shows the die no change. The die also drops the events
       that it holds and ends its 900 us count. The trailer does not mark
       this.
       A lane reset also ends a pause, the one that follows a core reset
       included. A lane that is in reset when the core leaves reset, or is
       reset later, therefore receives no ``idle`` grant for that core reset,
       and its first request is answered as usual. A lane reset released
       within two core cycles of ``core_rst_n`` may or may not receive that
       ``idle``, and the die and the block can then differ on whether its
       wait after the core reset is counted, so release a lane reset at least
       two core cycles away from ``core_rst_n``.
   * - ``ring_rst_n``
     - The chain and the shadow register return to their reset values. The
       core keeps its configuration. The core's toggle detector is held while the
       synchronized ring reset is asserted and re-armed from the synchronized
       toggle, so no partial or stale word is applied.

A word whose rising byte reaches the pins at the fourth rising edge of
``laneN_clk`` after the release of ``laneN_rst_n``, or later, is captured. The
first ``out_ready`` after a core reset is honoured.

Power-up
~~~~~~~~

You can assert every reset while every clock is stopped, as when the PLL has not
yet locked. The resets act asynchronously, so before the first clock edge
every ``laneN_grant`` reads ``0000`` while its lane reset is asserted, and
``0011`` once only the core reset is, and ``out_valid`` is 0. Start the clocks
with the resets still asserted, and release each reset while its clock runs,
at least two cycles of that clock after it starts, because each release passes
through a two-flop synchronizer and the core takes each lane's reset through
one. The order of the releases is free. Keep each lane clock running from the
core's release on, or hold that lane in reset until its clock runs. The block
counts the lane's wait after a core reset from the issue of its first grant,
and the die from taking it, so a stopped lane clock puts the die's limit later
than the block allows for. A core that leaves reset before the ring is loaded uses the
reset values until the ring has been loaded.

``ring_clk`` may stop between ring accesses. A core reset while it is stopped
acts as usual, but the fresh copy of the shadow register arrives only once
``ring_clk`` runs again, and until then the core uses the reset values.

Scan
----

In test mode the reset synchronizers are bypassed and each reset port resets its
domain directly. ``scan_en`` enables every clock gate. Nine chains are stitched
after placement: one for each lane domain, one for the ring domain and four of
balanced length for the core domain.
