graupel-seq plan
================

``graupel_seq`` is the readout sequencer of a stacked event-vision sensor. It
takes four source-synchronous lanes from the pixel die, separates intensity
rows from event bursts, stamps each event with a 24-bit microsecond time,
collects events into exposure windows, merges each closed window in timestamp
order and sends rows and events to the chip's CSI-2 transmitter on one 64-bit
valid/ready stream. It is built flat in IHP SG13G2 as a single level at
137.5 MHz, with 26,387 standard cells and ten SRAM macros.

This plan is the specification of the implementation, with its units, floorplan,
clocking and budgets. What is seen at the ports and registers is specified in
the *graupel-seq interface* specification, and the signals between units in
*graupel-seq unit interfaces*. The design has been synthesized, laid out to GDS
and simulated. A figure measured on it names the run that gave it, either a run
record in ``runs/`` (cited by its title) or a testbench run. Every other size,
delay and margin is an estimate and is marked so. The SRAMs are timed from the
kit's Liberty models and placed and routed from their abstract views, so slacks
and delays on paths into and out of the macros are estimates as well.

Data flow
---------

Each lane has a separate slice from its pins to its two banks. Only the
scheduler, the merge, the row path and the output packer are shared.

::

   laneN pins -> capture -> lane FIFO ==> burst decoder -+-> row buffer control -> row buffers -+
                                                         |                                      +-> packer -> out_*
                                                         +-> aligner -> write buffer -> banks -> merge -+
   laneN_grant <== grant register <== slot scheduler <- requests, pause acknowledges, credit

``==>`` marks a clock-domain crossing. A row segment goes from the decoder,
packed into 64-bit words, into the row buffer of its row and leaves as a row
packet during the next row slot. An event goes from the decoder to its lane's
aligner slice, which extends its time and tags it with its window, and through
the lane's write buffer into a bank. The bank is chosen, and time-high words are
made, at the write buffer's output. Once a window is closed and all its entries
are committed, the merge drains the window's banks in timestamp order, and the
packer sends the result as an event packet.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 14 36

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Sinks
   * - core
     - ``core_clk``
     - 137.5 MHz (7.2727 ns)
     - 25 MHz
     - everything but the lane front ends and the ring chain
   * - lane k
     - ``lane0_clk`` .. ``lane3_clk``
     - 100 MHz (10 ns)
     - 25 MHz
     - capture flops, FIFO write side and storage, grant register
   * - ring
     - ``ring_clk``
     - 25 MHz (40 ns)
     - 25 MHz
     - configuration chain and shadow register

The six clocks are asynchronous to each other in both modes, and their SDC names
equal their port names. Each lane clock is a separate root because it reaches
the block over a separate bond path from the pixel die. Each domain has an
active-low reset port (``core_rst_n``, ``lane0_rst_n`` .. ``lane3_rst_n``,
``ring_rst_n``). A reset is asserted asynchronously and released through a
two-flop synchronizer in its domain. When ``test_mode`` is 1 the synchronizers
are bypassed and the reset ports drive the flops directly.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation, timed at the slow and fast corners
   * - ``scan``
     - 1
     - 1
     - scan shift with all clock pins at 25 MHz, timed at both corners

Scan capture is not a timed mode.

Units and pipeline
------------------

The design is planned at 26,400 standard cells and ten SRAM macros, which is
what it synthesizes to at ``WB_DEPTH`` 16. The cells of each unit below come
from the cell count (``make cell-count``) on commit ``5d8f091``, which
synthesizes the RTL a second time with every module kept, so that each cell
belongs to one unit. Kept borders stop logic from being shared between units,
so that run has 27,848 cells where the flat netlist that is laid out has
26,387.

.. list-table::
   :header-rows: 1
   :widths: 18 7 9 50 8 8

   * - Unit
     - Copies
     - Domain
     - Function
     - Cells each
     - Cells
   * - lane receiver
     - 4
     - lane k
     - DDR capture (9 rising and 9 falling flops), 16-bit word assembly, storage
       and write side of the 8 x 18-bit lane FIFO, grant register, the lane's
       synchronizers
     - 402
     - 1,610
   * - burst decoder
     - 4
     - core
     - FIFO read side, burst framing, CRC-16 check, row words packed to 64
       bits, events assembled from two words
     - 662
     - 2,648
   * - slot scheduler
     - 1
     - core
     - row slot timer, grant state per lane, request queue, grant guards,
       pause and acknowledge, 900 us hold timers
     - 775
     - 775
   * - event aligner
     - 4
     - core
     - 24-bit time extension, window tag, burst verdicts and close markers
       into the write buffer
     - 143
     - 573
   * - write buffer
     - 4
     - core
     - ``WB_DEPTH`` (16) entries of 57 bits in front of the bank write port
     - 1,915
     - 7,663
   * - bank writer
     - 4
     - core
     - bank choice, late events, time-high insertion and the credit at the
       write buffer's output
     - 775
     - 3,102
   * - bank control
     - 8
     - core
     - write, committed and read pointers, occupancy, credit, window state
     - 223
     - 1,788
   * - event merge
     - 1
     - core
     - read capture and prefetch per lane, four heads, compare and pop,
       time-high words of the merged stream, trailer
     - 4,474
     - 4,474
   * - window sequencer
     - 1
     - core
     - window starts and closes, bank drain order
     - 1,247
     - 1,247
   * - row buffer control
     - 1
     - core
     - staging and write arbiter for four lanes, ping-pong between the two row
       buffers, read for the packer
     - 2,048
     - 2,048
   * - output packer
     - 1
     - core
     - row and event packets, two entries per word, padding, skid buffer on
       ``out_ready``
     - 850
     - 850
   * - timebase
     - 1
     - core
     - 24-bit microsecond counter and its alignment, frame counter
     - 155
     - 155
   * - configuration ring
     - 1
     - ring, core
     - shift chain, shadow register, status capture, both crossings
     - 368
     - 368
   * - status counters
     - 1
     - core
     - event and CRC error counts
     - 127
     - 127
   * - resets, clock gates, glue
     -
     - all
     -
     -
     - 420

The first estimate was 31,000 cells, with 29,700 for the units at
``WB_DEPTH`` 8 and the rest for buffers. It was high because the control
units were estimated as if their wide registers needed much decoding logic.
Most of them are load and shift stages, which synthesis maps to flops with an
enable and few gates. The configuration ring was estimated at 2,000 cells and
needs 368, the output packer 1,800 and needs 850, the four burst decoders
1,100 each and need 662, the slot scheduler 1,400 and needs 775, and resets,
clock gates and counters 1,500 and need 547. The write buffers go the other
way: an entry costs about 120 cells, so the four buffers and their bank
writers take 10,765 cells at depth 16.

``WB_DEPTH`` (4 to 16) is the one sizing parameter, and throughput does not depend on it. It is 16 (``graupel_pkg``),
the largest allowed, which absorbs the longest storm. The design is neither
padded nor cut to reach the first estimate. The sign-off command's size check
allows 1.5 times the specification's 31,000 cells, and the design is within it.

A write-buffer entry is 57 bits wide. It can carry an event (its 22 field bits,
its full 24-bit time, a 3-bit window tag and an expired flag), the burst's
verdict, and a close marker with its window number. Windows are checked, and
time-high words inserted, only at the buffer's output (case S1 of the design
review), so the entry must carry the whole time. The bank entry stays 32 bits.

Lane link
---------

The bit-level rules are in the *graupel-seq interface* specification, section
"Lane link". In outline, each ``laneN_clk`` cycle carries a 16-bit lane word and
two flags (``V`` and ``H``), the low byte on the rising edge. The falling-edge
flops are rising-edge flops on a locally inverted clock, because the library has
no falling-edge flop. The inverter is a cell instantiated in a clock wrapper.

A burst is a header, a payload and a CRC-16 word. The four burst types and their
lengths are:

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Type
     - Lane words
     - Sent when
   * - row segment
     - 202
     - after a row grant
   * - events (n = 1 to 64)
     - 2n + 2
     - after an event grant of at least n
   * - request
     - 2
     - the die holds events and has no request outstanding
   * - pause acknowledge
     - 2
     - once after a pause grant, when the burst in progress has ended

The grant register drives ``laneN_grant[3:0]`` from ``laneN_clk``. Bits 2:0
carry the code (idle, row, pause or events with a size class of 8, 16, 32 or 64)
and bit 3 inverts with every new grant. The core hands a grant to the lane side
as a code that is stable from one cycle before a toggle until the next toggle.
Grants to one lane are at least 8 core cycles apart, which covers the lane
side's toggle synchronizer.

An event header that arrives while an event grant is unused uses that grant,
even when the header is bad (reserved bits set, a count of 0 or above the
limit). The decoder then passes no event and ends the burst at once with
``burst_end`` and ``burst_good`` = 0, so the scheduler can grant the lane
again. An event burst without an unused grant is followed through its count
and only counted as a CRC error.

Scheduler, credit and pause
---------------------------

Row slots start every ``ROW_TIME`` core cycles (1591 by default). At each start
the scheduler gives each enabled lane a row grant. A lane's row slot ends when
the CRC word of its row segment has been decoded. Event grants fill the time
between row slots. Requests that are decoded in the same cycle are served in
lane order, one grant per core cycle. A row grant voids an event grant that the
lane has not used yet.

An event grant must pass three guards, derived under `Sizes and margins`_:

#. The burst, started 200 ns after the grant and sent at one word per lane
   cycle, ends at least 300 ns before the next row slot. In core cycles before
   the slot start this is 97, 119, 163 or 251 for 8, 16, 32 or 64 events. The
   scheduler gives the largest size class that fits, and no larger than the
   request rounded up to a class.
#. The grant is no larger than the lane's credit.
#. The timebase has been aligned since the last core reset.

The scheduler issues one event grant per lane at a time. The next one, or any
grant other than a row grant, waits until the decoder has ended the granted
burst with ``burst_end``. Pause grants and the ``idle`` grant that ends a pause
keep the same distance from the next slot start as the smallest event grant
(97 cycles), so that the 8-cycle grant spacing never delays a row grant. No pause
is sent before the timebase is aligned.

A lane's credit is the number of events that a burst granted now is sure to
store. The lane's bank writer computes it as::

   credit = room + (WB_DEPTH + 1) - 3 - held

Room is the free entries, less two for time-high words, of the bank of the
newest window that the burst can reach (the current window, or a newer one
after an early close), or 0 while that bank still holds an undrained window.
The write buffer and the writer's stage register hold ``WB_DEPTH`` + 1 entries
between them. Three of those are held back for the granted burst's verdict and
for the last event and verdict of the burst before it, which can arrive after
the credit behind the next grant was summed. Held is the number of entries
already in the write buffer and the stage, plus the one being pushed. The sum
is taken over two cycles to keep the bank fill and the window compares out of
the adder, so an event shows in the credit two cycles after its
``event_valid``. Because only one event grant is open per lane, the scheduler
subtracts nothing itself. An event that finds an older window's bank full moves
on to the next window, whose room the credit counted, so a burst that the die
starts within its grant can always be stored.

When a lane has a request outstanding and its credit is below 8 events, which is
the smallest burst, the scheduler sends pause. Pause is held until the lane's
pause acknowledge is decoded and the credit is 8 or more again. The scheduler
then sends idle. Every idle grant ends the die's request, and the die sends a
new one. A request that arrives during a pause is ignored for the same reason.
A core reset leaves every lane in this paused and acknowledged state, so that
each lane's first grant after the reset, rows aside, is an idle grant that makes
the die request again (counterexample M2 of the review table). Pause and its acknowledge
follow the column managers' pause in the Pix2PGP core ASIC integration guide
(section "Pause (Back-Pressure)").

The link can damage or lose a request or a pause acknowledge, and the die, which
cannot know it, then waits for a grant that never comes (review rows K1 and K2).
Two timers per lane, in microsecond ticks, ask again:

* A pause whose acknowledge has not been decoded 16 ticks after its pause grant
  is granted again. The die answers every pause grant with one acknowledge. A
  pause acknowledge comes within about 2.5 us of the grant, after a row segment
  at the most, so 16 ticks leave a wide margin.
* A lane that is not paused and has no request and no event grant open at the
  block gets an ``idle`` once that has lasted 16 ticks, and every 16 ticks
  while it lasts; a bad burst brings the ``idle`` forward to 2 ticks. The
  ``idle`` ends a request that the die still holds, and the die requests again
  within 200 ns. An ``idle`` to a die with no request changes nothing.

Both grants wait, as a pause grant does, for the lane to be free and for room
before the next slot start, and the ``idle`` also for the holds around the end
of a wait (see below). A request that crosses one of these idles falls under
the crossing rules below.

After a core reset the lane grant pins read ``0011``, a code that no grant uses,
until the first grant, and the die takes that as a reset: it ends its request
and its 900 us count and drops its events (review rows V11 and L8). The die then
counts from its first grant, as in a pause, and the hold timer runs from the
issue of that grant, so the block's count again ends first. A flag per lane
domain, set by the core reset and cleared by the first grant or by a lane reset
that ends after the core's release, drives bits 1:0 of the grant pins high,
masked while the lane's own reset is asserted.

A request and a grant can pass each other on the lane (weakness W5 of the
review table). Since release 1.1 each lane counts the lane words that its
decoder takes after an event grant, up to three, and clears the count when the
grant ends. A request decoded while the grant is open and the count is below
three was sent before the die saw the grant, which answers it, and is ignored.
A request after a burst whose damaged header the decoder did not take as the
granted one follows at least four other words and is kept. A request that
crosses an ``idle`` is kept like any other, and the die's new request after the
``idle`` then falls under this rule or the pause rule, so the die gets one grant
for it.

The interval in which a request can cross an ``idle`` follows from the grant
and decode paths. The grant path from the issue to the launch edge ``L`` is one
core cycle for the toggle register and two to four lane cycles for the
synchronizer (a late first stage included) and the grant register, at most
47.3 ns. The decode path from the CRC word at the pins to the scheduler is one
lane cycle to the FIFO write, two to four core cycles for the write pointer
synchronizer and three for the read and the decode, at most 60.9 ns. A request
decoded in the issue cycle is ended by the ``idle``, so a CRC word that arrives
more than 47.3 + 60.9 - 7.3 = 100.9 ns before ``L`` is always ended, and the
latest one that the die sent before it saw the ``idle`` arrives at ``L`` + 10 ns.
CRC words arrive on lane clock edges, so the interval runs from ten lane
periods before ``L`` to one after it.

Each lane has a hold timer in microseconds. It starts at the first request that
has not yet been answered by an event grant, or at the first grant after a core
reset, keeps running through any pause and the requests after it, and stops at
the next event grant. The timer is loaded with 2 while the lane is not waiting,
so the wait ends at the 898th tick, before the die's own limit (see `Hold
limit`_). A request that answers an ``idle`` sent to a lane with nothing
outstanding may follow one that the link lost, so it loads the timer with the
quiet ticks before that ``idle`` plus 4. The cycle after the end the scheduler
drops the request and pulses ``lane_discard``, unless it issued an event grant
in the end cycle, and the lane is marked in the next window trailer. A wait that
ends while the lane is paused starts again, as the die's count does, and runs
until the next event grant or its own end. The scheduler holds back the ``idle``
in the last four ticks of a wait and for six ticks after every wait, three more
for each restart of the wait in a pause, so that no request sent after an
``idle`` belongs to a wait that the die discards. After a wait that began early
in this way, it holds back every ``idle`` for the quiet ticks plus 10, and the
same three for each restart. The hold lasts at most 903 ticks after a wait that
ends outside a pause; in a pause, a hold of more than 876 ticks marks the wait
lost, and the ``idle`` that ends the pause then ends the wait too. A wait that
ends outside a pause with no request held at the scheduler may be one in which
the die holds no request (after a core reset, or restarted in a pause that has
since ended), so the scheduler ignores every request that it decodes in the hold
after it (review row N10), and drops a request decoded in the end cycle itself
unless it is granted in that cycle.

Windows, banks and merge
------------------------

The timebase counts ``tg_us_tick`` into a 24-bit microsecond counter. The timing
generator holds the tick high for two cycles in the microsecond in which the
die's 10-bit offset wraps, and the timebase then sets the counter's low 10 bits
to 0. Until the first such mark after a core reset, the counter is not aligned
and no event grant or pause is issued.

Windows are numbered from 0 after each core reset and alternate between the two
banks of each lane (window w uses bank w mod 2). They run on from the timebase
without restarting at a frame start. Window 0 starts where the timebase is first
aligned. Window w + 1 starts at the first microsecond tick at which window w has
lasted ``WINDOW_US`` microseconds (default 10) and window w - 1 has been
drained. At sustained load every window lasts exactly ``WINDOW_US``. When the
output is held back, a window goes on until the bank that the next window needs
is free, so no event ever waits for an undrained bank at a window start (case
S3 of the design review). The sequencer counts the microseconds since each
window start on the tick, so no 24-bit subtraction sits in the close path. The
header carries the window's start time in bits 27:4 and, for the window in which
a frame starts, the frame number. ``WINDOW_US`` and ``CLOSE_US`` are taken at
the start of each window.

The aligner extends each event's offset with the counter's upper 14 bits, one
epoch earlier when the offset is greater than the counter's low 10 bits. An
event belongs to the newest window whose start time is not later than its own
time. The aligner tags it with the current or the previous window by comparing
its age with the microseconds elapsed since each of their starts, and marks it
expired when it is older than the previous window.

At the write buffer's output the bank writer writes the event into the bank of
its window if that window is still open for the lane. An event whose window has
closed, or which is marked expired, goes into the lane's oldest open window and
is counted as late there. Late events are counted only when their burst commits,
so the late events of a bad burst are removed with it and not counted. A
time-high word (row 1023, upper 14 bits in bits 13:0) goes ahead of the first
event of each window in each bank and ahead of any event whose upper bits differ
from the last time-high word in that bank. The writer chooses the step in one
cycle and carries it out in the next, to keep the window compares out of the
write and pop logic.

Window w closes for writing ``CLOSE_US`` microseconds (default 3) after window
w + 1 starts. The close enters each write buffer as a marker behind the entries
already in it, or takes effect at once in a lane that has nothing in flight.
Entries ahead of the marker still go into the closing window. A window's packet
is never sent before the next window has started, so that a frame start up to
then still reaches its header.

A window also closes early, with the over-occupancy flag, when an event at a
write buffer's output finds its bank full. That close takes effect at once for
that lane. The event stays at the output and goes late into the next window,
once that window's bank may be written. The early close reaches the other lanes
after 3 to 4 microsecond ticks, so that every burst granted before it has
arrived.

Each bank control keeps a write pointer and a committed pointer. The committed
pointer advances when the burst's CRC word checks. A bad burst returns the write
pointer to the committed one, which removes its events and its time-high words,
and is counted. A rollback that removes entries also clears the bank's last
time-high word, so the lane's next event in that bank gets a new one. The
time-high reserve in the credit covers it.

The merge starts on a window when the next window has started, every lane has
closed the window (its marker has reached the write buffer's output, or its
close took effect there) and no burst into the window is left uncommitted. A
bank is written again only after the merge has drained it. Port A of a bank only
writes and port B only reads, and the two are never active in the same cycle,
because a bank is either open for writing or closed for draining. The macro's
same-address case therefore cannot occur.

The merge drains one window at a time. Each lane's bank read data is captured in
the bank pair's channel and moved to a prefetch FIFO per lane in the center. The
prefetch FIFO has five entries, the read round trip of four cycles plus one, and
lets one lane win in consecutive cycles. A lane's head logic takes in the bank's
time-high words and keeps the head's full 24-bit time. The merge compares the
four heads modulo 2^24, pops the oldest in one cycle with ties going to the
lower lane, and emits the time-high words of the merged stream. A drained window
ends with its trailer.

When a lane is reset, the core drops its uncommitted burst, its FIFO read side
and its request, keeps its windows' close state and takes the lane as closed for
every window that closes before or during the reset. The merge therefore does
not wait on a lane in reset.

Row path
--------

Each decoder packs its row segment into 50 words of 64 bits. The row buffer
control writes them into the row buffer of the row (row number modulo 2) at word
50k + i for lane k. Each lane makes one word per 40 ns. The four lanes need four
writes per 5.5 core cycles, and the single port takes one per cycle. One
staging word per lane covers the arbiter's wait of at most three cycles. The
packer reads the other buffer during the next row slot. A row whose buffer is
still being read when its first segment arrives is dropped and counted.

Output stream
-------------

``out_data[63:0]``, ``out_valid``, ``out_last`` and ``out_ready`` carry row and
event packets, never interleaved. At a packet boundary a waiting row packet goes
first. A row packet counts as waiting once its header is offered to the output,
a few cycles after its row is complete. After a long ``out_ready`` stall two
complete rows can be waiting, and the second may follow an event packet. The
interface specification states that order as free. A row packet is a header and 200 data words. An event packet is a header,
the window's entries packed two to a word, padding for an odd count, and the
trailer. Each ``out_*`` output is driven straight from a register.
``out_ready`` enters only a skid register, which keeps it out of the merge's
logic.

Configuration ring
------------------

``ring_in``, ``ring_shift``, ``ring_update`` and ``ring_out`` are timed to
``ring_clk``. Shifting moves the 32-bit chain, and an update copies the chain to
the shadow register and loads the status word into the chain. The shadow
register crosses to ``core_clk`` as a qualified transfer under a synchronized
toggle, following the runtime configuration item of the Pix2PGP core ASIC
integration guide (section "Instantiation Checklist"). The core applies it at
the next row slot start (``ROW_TIME``, ``LANE_ENABLE``) and the next window
start (``WINDOW_US``, ``CLOSE_US``). Status crosses back the same way. While the
synchronized ring reset is asserted, the core's toggle detector is held, and it
is re-armed from the synchronized toggle. After each core reset the core
requests one fresh copy of the shadow register and uses the reset values until
it arrives.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - From
     - To
     - Signals
     - Scheme
   * - lane k
     - core
     - FIFO write pointer, FIFO words
     - 4-bit Gray pointer through two core flops, words read from the lane
       storage and qualified by it
   * - core
     - lane k
     - FIFO read pointer
     - 4-bit Gray pointer through two lane flops
   * - core
     - lane k
     - ``grant_code[2:0]``, ``grant_toggle``
     - toggle through two lane flops, code held stable around it
   * - ring
     - core
     - shadow register
     - held word, qualified by a toggle through two core flops
   * - core
     - ring
     - status word, request for a fresh copy
     - held word and request, qualified by a toggle through two ring flops
   * - reset ports
     - each domain
     - ``*_rst_n``
     - asynchronous assertion, release through a two-flop synchronizer
   * - lane k reset
     - core
     - ``lane_flush``
     - reset synchronizer in the core domain, whose output, asserted at any
       phase of ``core_clk``, clears only the FIFO read side on every edge;
       the rest of the core takes it through a second two-flop synchronizer
       (review row K3), which the core reset does not clear. While the core
       is in reset its second stage is loaded from the first synchronizer's
       output, so that a lane still in reset at the core's release is flushed
       from the core's first cycle (review row K6)
   * - core reset
     - lane k
     - core reset copy
     - reset synchronizer in each lane domain, shows ``0011`` at the grant
       pins until the first grant and clears the FIFO write side

Each crossing path gets ``set_max_delay -ignore_clock_latency`` of at most the
period of the faster clock in that mode (7.27 ns in ``func``) and
``set_false_path -hold``. ``tg_frame_start`` and ``tg_us_tick`` are synchronous
to ``core_clk`` and are timed as inputs. The synchronizers of a lane all sit in
its lane receiver. The sign-off configuration lists every crossing with its
scheme and reason for the command's crossings check.

Resets of one domain
--------------------

Each reset port resets only its domain, and the other domains go on. The
full table is in the *graupel-seq interface* specification, section "Resets".
In short:

* ``core_rst_n`` clears all core registers, status counters included, shows
  ``0011`` at every lane's grant pins until its first grant and clears the
  FIFO write sides. ``out_valid``
  is 0 during the reset. After release the timebase waits for its alignment mark,
  windows are numbered from 0 again, and the core fetches a fresh copy of the
  configuration.
* ``laneN_rst_n`` clears lane N's front end and drives ``laneN_grant`` to
  ``0000``. The core side drops the lane's uncommitted burst, FIFO read side and
  request, and counts the lane as closed for the windows that close meanwhile.
  No grant is sent and no word is accepted until the synchronized lane reset has
  been released. The scheduler issues no grant to a lane while the core sees its
  flush, and a lane in reset does not count as quiet, so it gets no ``idle`` for a
  request lost on the link.
* ``ring_rst_n`` returns the chain and the shadow register to their reset
  values. The core keeps the configuration it has applied.

No port accepts a transfer while the logic behind it is in reset.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of aspect 1.6:1 with the long side north, sized for
52% utilization. Utilization is cell and macro area over the core area, keep-out
included. The plan sized it from estimates. The floorplan hook sizes it from the
synthesized cell area, repairs timing once, and then sizes it again from the
repaired area, because that first repair added 9% of cell area.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Plan (estimate)
     - As built
   * - standard cells
     - 0.62 mm2
     - 0.661 mm2 after the floorplan's first repair (0.606 mm2 from synthesis)
   * - eight 2P 256x32 banks, 702.83 x 136.97 um
     - 0.770 mm2
     - 0.770 mm2
   * - two 1P 256x64 row buffers, 784.48 x 118.78 um
     - 0.186 mm2
     - 0.186 mm2
   * - total placed area
     - 1.576 mm2
     - 1.617 mm2
   * - core
     - 2,200 x 1,375 um, 3.025 mm2
     - 2,231.04 x 1,387.26 um, 3.095 mm2
   * - utilization at the floorplan
     - 52.1%
     - 52.25%
   * - die
     - a few micrometres larger than the core
     - 2,241.02 x 1,400.64 um, 3.139 mm2

The as-built figures are from the floorplan of the 26,419-cell netlist (run
record *First layouts to GDS*). The outline is frozen at RTL freeze. All
coordinates below are die coordinates in micrometres, with the origin at the
die's south-west corner. The core starts at x 4.80 and y 7.56, and the keep-out
shares are taken of the die.

Keep-out
~~~~~~~~

The TSV field of the pixel die's analog supplies occupies 55% to 80% of the die
width and the top 20% of its height. On the built die that is x 1,232.56 to
1,792.82 and y 1,120.51 to 1,400.64 (560.26 x 280.13 um). It holds no cells, no
Metal1 to Metal5 shapes and no Metal5 straps. Only TopMetal1 and TopMetal2
straps cross it. A placement blockage covers it, and cells keep 8 um clear of
its edge, because global routing overflowed along that edge when they stood
closer.

Macros
~~~~~~

Macros pin on their long bottom edge on Metal2 and are placed unrotated, R0 or
MX. Each lane's two banks form a pair with their pin edges facing across a
100 um channel, the window 1 bank (R0) above and the window 0 bank (MX) below.
Lanes 0 and 1 stack in a west column and lanes 2 and 3 in an east column, each
inset 60 um from its core edge to leave a routing corridor. The upper pair of
each column belongs to the outer lane (0 or 3), and the inner lanes 1 and 2
take the lower pairs and run down the sides of the center column. The two row
buffers sit at the south-west and south-east corners of the core, MX, with
their pins facing north into a 100 um channel. Stack positions are rounded to
0.01 um, because macros off the manufacturing grid get no Metal4 to Metal5 vias.

.. list-table:: Macro stack as built
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stack, south to north
     - y from (um)
     - y to (um)
     - Height (um)
   * - row buffer (MX)
     - 7.56
     - 126.34
     - 118.78
   * - row buffer channel
     - 126.34
     - 226.34
     - 100
   * - lower pair, MX bank
     - 226.34
     - 363.31
     - 136.97
   * - lower pair channel
     - 363.31
     - 463.31
     - 100
   * - lower pair, R0 bank
     - 463.31
     - 600.28
     - 136.97
   * - gap between pairs
     - 600.28
     - 640.28
     - 40
   * - upper pair, MX bank
     - 640.28
     - 777.25
     - 136.97
   * - upper pair channel
     - 777.25
     - 877.25
     - 100
   * - upper pair, R0 bank
     - 877.25
     - 1,014.22
     - 136.97

The banks span x 64.80 to 767.63 in the west column and x 1,472.64 to 2,175.47
in the east column. The row buffers span x 4.80 to 789.28 and x 1,451.36 to
2,235.84, which leaves 662 um between them for the packer and the ``out_*``
pins. The center column between the bank columns is 705 um wide and holds the
scheduler, the merge and the row buffer control. During global placement a soft
blockage keeps logic out of the gap between the pairs of each column, which is
a routing corridor, because cells placed there sit far from both pairs and
from the center.

The east stack must stay at least 80 um below the keep-out, so that lanes 2
and 3 can pass south of it. The stack is 1,006.66 um tall, so the margin moves
with the outline, and the floorplan script takes any shortfall out of the 40 um
gap between the pairs. In the placement trial (22,220 cells) the gap was cut to
17.9 um, and at 22,708 cells to 20.9 um (run record *Placement trial*). At
26,419 cells the east column's top is at y 1,014.22, the full 40 um gap is kept,
and 26.29 um remain beyond the 80 um clearance (floorplan of the 26,419-cell
netlist). The floorplan check holds the clearance on every run.

Lane slices
~~~~~~~~~~~

Each lane slice is placed along the line from its pins to the center-side mouth
of its bank pair's channel. The 18 capture flops, their clock inverter and the
grant register sit in an inclusive region under the lane's pins, 60 um wide and
ten rows (37.8 um) deep from the core's north edge, which other cells may share.
A capture or grant flop that global placement leaves more than 30 um from its
pin (one at the head of a scan chain is drawn towards the chain's port) is moved
back under the pin before legalization. The floorplan check allows at most
50 um. In the placement trial the farthest capture flop was 38.1 um and the
farthest grant register 30.8 um from its pin (run record *Placement trial*).

The FIFO sits directly behind the band, east of the keep-out for lanes 2 and 3.
Decoder, aligner slice, write buffer and the two bank controls sit at the mouth
of the channel. The bank read capture registers sit in the channel close to
their ``B_DOUT`` pins, and the macro halo is kept at 2 um for them. Only the
prefetch data, the row words and a few scheduler signals cross to the center
column.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Ports
     - Place
   * - north
     - lanes 0 and 1 (clock, data, frame, reset, grant, 15 pins each, Metal2,
       3.84 um apart)
     - west of the keep-out, centred at 17% and 42% of the die width
       (x 381 and 941)
   * - north
     - lanes 2 and 3
     - east of the keep-out, centred at 86% and 94.5% (x 1,927 and 2,118)
   * - south
     - ``out_data[63:0]``, ``out_valid``, ``out_last``, ``out_ready``, and
       ``core_clk`` between ``out_data[31]`` and ``out_data[32]`` (Metal2,
       4.8 um apart)
     - centred on the core, between the row buffers
   * - west
     - ``scan_in[8:0]``, ``scan_out[8:0]``, ``scan_en``, ``test_mode``, ring
       ports, ``tg_us_tick``, ``tg_frame_start``, ``core_rst_n`` (Metal3,
       4.2 um apart, in that order from the south)
     - centred on the gap between the west pairs (y 620.28)

Each lane's clock pin sits in the middle of its data pins, with frame and reset
beside the data and the grant bits on the outside. The east edge has no pins.

Routing
~~~~~~~

Signals route on Metal1 to Metal5. Global routing keeps 0.4 of the Metal2
capacity and 0.3 of the Metal3 capacity in hand, which cleared the east corridor
and the mouth of the south-west channel (run record *Global route*).

Spare cells
~~~~~~~~~~~

A later metal-only change needs spare cells in the layout. After the clock
tree, ``flow/spare_cells.tcl`` places a group of six cells at each point of a
16 by 10 grid over the core that lies at least 20 um from every macro and
from the keep-out: ``inv_2``, ``buf_2``, ``nand2_1``, ``nor2_1``, ``mux2_1``
and the scan flop ``sdfrbpq_1``, with a ``tiehi`` and a ``tielo`` cell for
their inputs. The flop's reset input is tied high and every other input low.
68 grid points are free, so the layout holds 408 spare cells in 68 groups,
1.5% of the synthesized cells. They cover the center column between the
banks from the south edge up (4 columns by 7 rows) and the lane bands under
the north edge (3 rows across the width, keep-out aside). The channels between
the SRAMs are narrower than the clearance and get none. Each cell is named
``spare_r<row>_c<column>_<kind>`` (for example ``spare_r3_c07_nand2``), so an
ECO script finds them with ``get_cells spare_*``. They are marked do-not-touch,
so no repair removes or resizes them, they are on no scan chain, and they are
not in the synthesized netlist, so the cell count leaves them out.

Release 1.1 uses 52 of them in 16 groups of the north lane bands for the W5
change (run record *ECO W5*). Its eight flops hang on core_clk leaves and the
scheduler's reset nets and stay off the scan chains.

Power grid
----------

Metal1 rails follow the rows and join TopMetal1 through via stacks. Metal5
straps (1.0 um) run horizontally over the logic in pairs every 20 rows (75.6 um
pitch). Each strap lies midway between two rails, because a strap on a rail
blocks the rails' via stacks and leaves rails near it unconnected. Over each
SRAM, Metal5 straps (2.0 um at 18 um pitch) join the macros' Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins. ``VDDARRAY!`` is tied to ``VDD``. TopMetal1
straps run vertically and TopMetal2 straps horizontally (2.2 um at 75.6 um
pitch) over the whole block, keep-out included, and the TopMetal2 straps are the
block's supply pins. Metal5 straps stop at the keep-out. Signals route on Metal1
to Metal5, so the Metal5 strap pitch leaves tracks for the lane crossings and
the aligner-to-bank paths.

The static drop, at the power of the sustained workload, must stay within 3% on
``VDD`` and on ``VSS``, measured from the TopMetal2 pins. The drop of the chip's
grid up to those pins adds to it. On release 1.0 the drop is about 0.1%
with every pin taken as an ideal supply (run record *Release 1.0*).

Clock structure
---------------

``core_clk`` enters in the middle of the south edge, below the center
column, and is built as one tree from there. The requirements fix the edges
of the timing inputs and the ring, not that of the core clock, and a pin in
the middle keeps the trunk to the farthest bank column to about 2,500 um.
From the west edge it was about 2,950 um, and the tree builder balanced every
register against that trunk. The tree builder clusters at most 8 sinks to a
leaf, because the library's fanout limit of 8 binds clock nets too, and places
tree buffers up to 250 um apart. At 160 um the repeaters on the trunks gave
2.62 to 2.69 ns of insertion before routing, against 1.89 to 1.95 ns at 250 um
(run record *Clock trees*).

The latest clock pins are the write-buffer registers of the east column, which
sit behind their entry's clock gate. A gate's registers spread over every bit
slice of the buffer, so the tree builder gives each gate a tree of its own,
about 0.9 ns deep, and balances every other register against the deepest of
them. The insertion delay is therefore set by the trunk to the farthest clock
gate plus that gated tree (run record *Core clock insertion delay*).

The SRAM clock pins are taken off the net before the tree is built and then
hung one level above the leaves, on the net that feeds the leaf buffers nearest
to each SRAM and has room under the fanout limit. Each SRAM is then clocked one
cell ahead of the registers around it, which gives its read path into the
capture registers about 0.1 ns. The ``out_*`` launch registers hang on
ordinary leaves and need no early clock, since every ``out_*`` path meets
setup.

At the slow corner the skew over all register and SRAM clock pins must be at
most 0.6 ns and the insertion delay at most 3.0 ns. Clock-gate pins are left
out of the skew because the fanout limit of 8 makes a 0.6 ns skew over them
unreachable. The port budgets count from the mean clock arrival, so the repair
after the tree reads the constraints again once the tree exists.

Each lane clock has a local tree at its pins. The 18 capture flops get a branch
of their own, two cell levels deep on both edges: a root buffer on the lane
clock port's net, then two ``buf_2`` for the nine rising flops and, for the nine
falling flops, the instantiated inverter and one copy of it, with at most five
flops to a driver. The FIFO write side and the grant register hang on the lane's
ordinary tree. The tree builder clocks the eight FIFO entry gates early and can
leave them on the port's net, so when a lane clock port's net has more than
eight loads, every load but the two roots is moved behind a buffer of its own.

.. list-table:: Lane clock targets, both corners
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Target
   * - clock arrival spread over the 18 capture flops
     - 0.5 ns or less
   * - pin-to-flop data delay minus clock delay, each data and frame bit
     - within -1.0 to +1.0 ns (specification)
   * - working window for the same figure, after scan-flop setup
     - -1.0 to +0.75 ns
   * - design aim
     - about -0.3 ns

.. list-table:: Clock figures of release 1.0 (``make clock-report`` and the lane timing report, commit ``4a1d04d``)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Slow corner
     - Fast corner
   * - ``core_clk`` insertion delay
     - 2.546 ns
     - 1.088 ns
   * - ``core_clk`` skew, register and SRAM clock pins
     - 0.420 ns
     - 0.166 ns
   * - lane capture spread, per lane
     - 0.127 to 0.134 ns
     - 0.052 to 0.055 ns
   * - data less clock, every bit
     - -0.268 to -0.079 ns
     - -0.112 to -0.035 ns

The rising capture flops are clocked about 0.13 ns after the falling ones at the
slow corner, since a ``buf_2`` is slower than the inverter. Every bit lies
inside the working window, within 0.27 ns of zero.

``ring_clk`` is a small tree at the west edge (1.02 ns of insertion before
routing, run record *Clock trees*). Clock gates are ``sg13g2_slgcp_1`` cells
behind a wrapper, with ``scan_en`` on the test enable. They gate the lane FIFO
entries, the write buffers, the prefetch FIFOs, the row staging and the row
reader, the shadow register, the core's configuration registers and both status
copies. The gates of the shadow register and of the core's configuration
registers are also enabled while their reset is asserted. A simulation that
holds the reset from time 0 never sees a reset edge, and the clock then loads
the reset values. In silicon the asynchronous reset does this alone.

Timing budgets
--------------

All budgets are at the slow corner (1.08 V, 125 C) with 5% derates, setup
uncertainty of 3% of the period and hold uncertainty of 50 ps. The core period
is 7.2727 ns and its setup uncertainty 0.218 ns. Port budgets count from the
mean clock arrival at the registers, except for the lane ports, which count from
the lane clock pin.

SRAM read
   The 2P 256x32 macro's clock to ``B_DOUT`` is 5.15 to 5.5 ns at the slow
   corner. With the 5% derate that leaves 7.27 - 0.22 - 5.78 - 0.15 (setup) =
   1.1 ns for the wire and the skew. The data therefore goes straight into a
   capture register in the channel, with no logic in front of it. The SRAM
   clock pins sit on ordinary leaves, and no early clock was needed. These
   delays come from the kit's Liberty models of the macros.

SRAM inputs
   The hold time on ``A_DIN`` and ``A_ADDR`` is up to about 1.05 ns at the slow
   corner and 0.4 ns at the fast one. Expect hold buffers on the write
   ports.

DDR capture
   Each bit is valid 1.5 ns either side of the edge at the pin. The setup side
   loses 0.3 ns of uncertainty, 0.32 ns of scan-flop setup and about 0.13 ns for
   derates and the growth of setup with input slew (estimate), which leaves data
   minus clock at most +0.75 ns. The hold side is bounded by the
   specification's -1.0 ns. A capture flop within 50 um of its pin has about
   0.1 ns of data path. With the planned 0.4 ns branch it would sit at about
   -0.3 ns. The branch as built is 0.23 to 0.44 ns at the slow corner, and the
   bits sit at -0.09 to -0.33 ns (lane timing report).

Grant out
   Because the die needs the grant 5.5 ns before the next rising edge, clock
   insertion plus clock-to-output plus the output path must be at most
   10 - 5.5 - 0.3 = 4.2 ns. The hold of 0.8 ns plus 0.05 ns of uncertainty
   makes the same sum at least 0.85 ns. With the grant register in the pin band
   the sum is about 1.6 ns at the slow corner and about 0.8 ns at the fast
   corner (estimates). The minimum therefore binds at the fast corner, where
   the grant outputs may need hold buffers.

Grant turnaround
   From the request's first word at the pins to the event grant at the pins,
   with no contention:

   .. list-table::
      :header-rows: 1
      :widths: 70 30

      * - Step
        - ns
      * - capture and assembly of the two-word request (two lane cycles)
        - 20
      * - write pointer synchronizer (up to three core cycles)
        - 22
      * - FIFO read and decode (three core cycles)
        - 22
      * - scheduler (two core cycles)
        - 15
      * - grant toggle synchronizer and launch (up to four lane cycles)
        - 40
      * - pins
        - 2
      * - total
        - 121

   The limit is 160 ns, counted from the request's CRC word, which leaves about
   49 ns. When four lanes request in one cycle, lane 3 waits three more cycles
   (22 ns). The testbench's ``workload`` run measured at most 102.5 ns over the
   1,491 requests that it judges uncontended.

Merge
   Four registered 24-bit heads are compared pairwise modulo 2^24 (six
   comparators), the oldest is selected with ties to the lower lane, and the
   winner's next entry is loaded, in one cycle. After uncertainty,
   clock-to-output, setup and derates that leaves about 6.2 ns of logic.

Output and ready
   ``out_*`` has 7.27 - 0.22 - 3.3 = 3.75 ns from the mean clock arrival, less
   the launch register's offset from the mean and the late derate on its
   latency. ``out_ready`` has 7.27 - 0.22 - 3.6 = 3.45 ns to the skid register,
   less its setup and derates. With a register at the pins and no logic on
   either path, both keep about 2.5 ns of slack (estimate), and the figures do
   not depend on the merge or the packer.

Other ports
   The timing generator inputs have 7.27 - 0.22 - 2.9 = 4.15 ns and are
   registered near the west pins. The ring ports have 40 - 1.2 - 16 = 22.8 ns,
   and the scan ports 40 - 1.2 - 10 = 28.8 ns.

Release 1.0 meets these budgets in both modes at the slow, typical and fast
corners, on extracted parasitics with 5% derates (sign-off's slack check on
the layout of commit ``4a1d04d``, run record *Release 1.0*). Hold includes
the recovery and removal checks of the resets.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - ``func``
     - slow, 1.08 V, 125 C
     - +0.689
     - +0.339
   * - ``func``
     - fast, 1.32 V, -40 C
     - +1.105
     - +0.130
   * - ``scan``
     - slow
     - +6.764
     - +0.339
   * - ``scan``
     - fast
     - +7.985
     - +0.115

No path fails, so TNS is 0 everywhere. Paths into and out of the SRAMs are
timed from the kit's Liberty models, and their slacks are estimates. The fast
corner pairs the standard cells at -40 C with the SRAM models at -55 C, the
nearest pair that the PDK provides.

Sizes and margins
-----------------

Row time
~~~~~~~~

720 rows at 120 frames/s need a row every 1 / 86,400 s. At 137.5 MHz that is
1591.4 core cycles, rounded down to ``ROW_TIME`` = 1591 so that a frame fits.
A row slot is therefore 11.57 us. The row segment itself takes 202 lane words,
2.02 us, plus up to 0.24 us for the row grant to reach the die and the die to
start.

Event rate and lane load
~~~~~~~~~~~~~~~~~~~~~~~~

One event every two core cycles is 68.75 million events/s, 500 per thousand
cycles, or about 17.2 million per lane. In one row slot a lane carries about 199
events. Between the end of its row segment and the guard before the next slot a
lane has about 8.6 us. A burst of n events costs 0.02n us plus about 0.4 us of
request, turnaround, start allowance, header and CRC. The 199 events fit only
if bursts average about 18 events or more (estimate). The die's request carries
its whole backlog, and the scheduler grants larger classes as the backlog grows.

Bank occupancy per window
~~~~~~~~~~~~~~~~~~~~~~~~~

A 10 us window at one event per two cycles holds 10 us x 68.75 M/s = 687 events,
about 172 per lane. A window of at most 255 us sees at most one change of the
upper 14 bits, and each bank therefore adds at most two time-high words. That is
about 174 of 256 entries (68%). A window stretched by a long stall can see more
changes, but a time-high word is only written where it and its event both fit. A lane can take about 1.47 times its share
before its bank fills and the window closes early.

Close delay
~~~~~~~~~~~

``CLOSE_US`` must cover the longest normal delay from an event's time to its
arrival at the write buffer. The worst case is an event made just as a row slot
starts.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - us
   * - row grant to the die
     - 0.05
   * - die starts the row segment
     - 0.20
   * - row segment, 202 words at 10 ns
     - 2.02
   * - request, two words
     - 0.02
   * - grant turnaround limit
     - 0.16
   * - die starts the event burst
     - 0.20
   * - shortest burst, 18 words
     - 0.18
   * - capture, FIFO, decoder and aligner (estimate)
     - 0.06
   * - total
     - 2.89

Because the die sends each lane's events in time order, the oldest event leads
its burst. A close 3 us after the next window's start leaves about 0.1 us. That
margin also has to cover any offset between ``tg_us_tick`` and the die's
microsecond. The testbench's ``workload`` run holds events across row slots in
every slot and sees no late event after the start-up backlog.

Drain time
~~~~~~~~~~

Window w closes 3 us after window w + 1 starts, and its banks are needed again
when window w + 2 starts, 10 us after window w + 1 started. That leaves 7 us,
962 cycles. The merge pops one entry per cycle. A full-load window (687 events
and up to about ten time-high words, header and trailer) drains in about 700
cycles, 5.1 us. A row packet waiting at the start adds 201 cycles, and a
64-event burst still in flight at the close delays the start by up to 1.3 us
until it commits. When both meet, the drain can end up to about 0.9 us late
(estimate). Window w + 1 then lasts until the first tick after the drain ends,
and window w + 2 starts there. No event waits and none is lost. In the
testbench's ``workload`` run every window lasted exactly ``WINDOW_US``.

``CLOSE_US`` must stay well below ``WINDOW_US`` for the same reason. The
defaults leave 7 us of the 10 us window for the drain.

Grant guards
~~~~~~~~~~~~

Row slot
   An event grant of class n needs 200 ns of start allowance, 2n + 2 words at
   10 ns and 300 ns for the grant path, counted from the cycle in which the
   scheduler issues it. The 300 ns cover the grant's path to the die (about
   40 ns) and the burst's last words through capture, FIFO and decoder (about
   55 ns), with about 200 ns for delays inside the die (estimate). The slot
   timer adds three cycles for its compare register, the grant code register
   and the toggle, which all come before the grant.

   .. list-table::
      :header-rows: 1
      :widths: 20 20 20 20 20

      * - Class (events)
        - Burst (ns)
        - Needed (ns)
        - Cycles, rounded up
        - Guard (cycles)
      * - 8
        - 180
        - 680
        - 94
        - 97
      * - 16
        - 340
        - 840
        - 116
        - 119
      * - 32
        - 660
        - 1,160
        - 160
        - 163
      * - 64
        - 1,300
        - 1,800
        - 248
        - 251

   Pause and ``idle`` grants keep the 97-cycle guard too. A pause or idle grant
   issued just before a slot start delayed the row grant by the 8-cycle grant
   spacing (a slot of 1,595 cycles in a ``storm`` run at depth 4). The
   testbench checks that every granted burst ends at least 200 ns before the
   next row slot at the pins, and the smallest margin in its ``workload`` run
   was 311 ns.

Timebase
   No event grant or pause is issued between a core reset and the first
   two-cycle tick.

Hold limit
   See `Hold limit`_.

The plan first had a fourth guard, which limited a grant whose burst could reach
a next window with an undrained bank. Windows now stretch until that bank is
drained, so the guard is gone.

Credit and pause threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~

The smallest grant is 8 events. A lane whose credit is below 8 can get no grant
at all. The scheduler therefore sends pause instead of leaving the request
waiting, and lifts it only when the credit is back to 8. The reserve of two
time-high words in the bank covers the word at the window's start and one change
of the upper bits, or the word that follows a rollback.

Write buffer depth and storms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write buffer and the writer's stage add ``WB_DEPTH`` + 1 - 3 entries to the
credit, 14 at depth 16. A lane at its peak of one event per two lane words fills
256 bank entries in about 5.1 us, and 14 entries add only about 0.28 us to that.
The banks set how long a storm is absorbed before pause, and ``WB_DEPTH``
changes it by a few percent.

The case that was to set the depth, a burst near a window boundary while the
next window's bank is still draining, no longer arises, because the next window
does not start until its bank is free. What remains is an early close that
opens a window whose bank is still undrained. The credit is then the buffer
alone, 14 entries less those it holds, so an 8-event burst still fits into an
empty buffer from depth 10 on. At depth 8 the lane would be paused until the
drain ends. Depth 16 meets this and comes nearest the planned cell count.

Lane FIFO depth
~~~~~~~~~~~~~~~

The lane writes at most one word per 10 ns, and the decoder reads up to one per
7.27 ns and pops each valid word. The core sees a written word after the write
pointer's two-flop synchronizer, two to three core cycles (up to 22 ns). At
most three words are then in flight, and one more is in the read register. The
writer sees a pop after two to three lane cycles, and its view of the occupancy
is up to about four words higher. Eight entries cover both views, and the writer
needs no full check in operation. The decoder never stalls, because the credit
keeps room in the write buffer for all events of a granted burst and time-high
words are made at the buffer's output.

Hold limit
~~~~~~~~~~

The 10-bit offset wraps every 1,024 us. The aligner extends an event correctly
only while it is younger than that. The hold timer stops a lane from waiting
more than 900 us for an event grant. An event held that long is also delayed by
up to 2.3 us before its request, 0.16 us of turnaround, 0.2 us of start
allowance, 1.3 us of burst and 0.06 us to the aligner, about 904 us in all.
That leaves about 120 us. The timer must run through pause, because a long
``out_ready`` stall is the very case in which the credit does not return.

The block must end a wait before the die does, because an event grant that
reaches the die after its limit finds no events, and a grant issued in the last
cycle of the block's wait must still reach the die in time (review rows V4 and
V5). Counted from the launch of the request's header at the pins:

* The CRC word follows one lane period later, and the decode path takes
  46.4 to 60.9 ns (see `Scheduler, credit and pause`_), so the request is
  decoded 56.4 to 70.9 ns after the header.
* Each ``tg_us_tick`` lies within 50 ns of the die's microsecond boundary, and
  the timebase passes it on one core cycle later. The 898th tick after the
  decode therefore comes 896.96 to 898.17 us after the header (897 us, less
  two tick tolerances, plus the shortest decode, up to 898 us plus the longest
  decode, one tolerance and the register).
* An event grant issued in the last cycle is launched within 47.3 ns and
  taken by the die at its next rising lane clock edge, 10 ns later: at most
  898.23 us after the header.
* The die's limit comes 899.0 to 900.0 us after the header, whether it counts
  elapsed time or its own microsecond boundaries. The margin is 0.77 us, and
  the die discards 0.83 to 3.04 us after the block's end.

These figures hold at both corners, because the paths are counted in whole
cycles with a late synchronizer stage, and the clock insertion differs between
the slow and the fast corner by a few nanoseconds.

The ``idle`` hold follows from the same figures. A die sends its new request
within 200 ns of taking an ``idle``, and the request is decoded at most 0.34 us
after the ``idle``'s issue. The last four ticks of a wait begin at least 3.9 us
before its end, so a request after an ``idle`` issued before them is decoded
within the wait. After every wait, six ticks (at least 5.9 us) pass before the
next ``idle``, more than the die's 3.04 us, so the die's request then starts a
new wait. The hold is registered off the grant path, which shifts both edges by
one core cycle.

A wait that ends in a pause starts again a cycle after the block's end, and
the die's at its own limit, and the block counts 898 ticks where the die counts
900 us, so each restart puts the die's limit up to 2.2 us (two ticks and their
tolerances) further behind the block's end: up to 3.04 + 2.2 r us after r
restarts. Three ticks more of hold for each restart keep ahead of that. No
bound on r holds, since ``out_ready`` may stay low for any time, but the die's
limit in a pause comes every 900 us at most, so its next limit is never more
than 900 us away. A hold of 903 ticks after a wait that ends outside a pause
therefore covers it whatever r is, and the hold stops there. The scheduler keeps
the hold that the wait's end asks for in a 10-bit register: six ticks, or the
early wait's quiet ticks plus 10, when the wait starts, and three more at each
restart, until it has passed 903.

In a pause the hold keeps back the ``idle`` that ends the pause, and a hold that
lasts as long as the restarted wait itself (898 ticks) would keep it back for
good, since each restart sets it again. So in a pause the hold may last at most
876 ticks, which leaves some 18 ticks for the ``idle`` before the last four
ticks of the restarted wait. A wait whose hold would be longer there is marked
lost: its restarts have put the die's limit anywhere in the next 900 us, and no
``idle`` time is known to come after it. The scheduler then holds back nothing
in the pause, and the ``idle`` that ends the pause ends the wait as a wait ends
outside a pause with no request held: the 903-tick hold and the ignored requests
follow, and ``lane_discard`` pulses at the end of that hold, when the die's
limit has surely passed. A wait with no early start is marked lost at its 292nd
end in one pause (6 + 3 x 291 = 879 ticks), after about 262 ms.

After a core reset, and in a wait restarted in a pause that has since ended, the
die holds no request, so it may send one between the block's end and its own
limit, which ends it. The scheduler cannot tell that request from one sent after
the limit, so after a wait that ends outside a pause with no request held it
ignores every request decoded in the hold, which lasts past the die's limit as
above. A die that requested after its limit keeps its request until the lane's
next ``idle``, sent after the hold once the lane has been quiet for 16 ticks,
and the request that answers it starts an early wait (below), whose backdate,
the quiet ticks counted when that ``idle`` is issued, covers the time since the
die's request, because no ``idle`` comes between them. The die's request came
after its limit, so after the wait's end; the quiet time (10 bits) therefore
starts again at the end of a wait that ends outside a pause, from the 16 ticks
or fewer that it had reached, so that the ``idle`` after the hold keeps its time
and the backdate is at most 16 ticks more than the request's age, whatever the
hold. An ``idle`` sent after a quiet time of q ticks loads the idle timer with q
+ 4, from which the request that answers it starts its wait, and that must stay
below 899; the scheduler therefore sends no ``idle`` to a lane whose quiet time
has passed 893 ticks, which only a hold of more than 877 ticks brings about. A
request that the die still holds then ends at its limit, and the scheduler
answers the die's next one, which starts a wait of its own.

A request that answers an ``idle`` sent to a quiet lane may repeat one that the
link lost, which the die sent no earlier than about 0.1 us before the lane went
quiet, when the block decoded the CRC word that ended its last grant or burst.
Between that point and the new request's decode lie at most the q quiet ticks
counted when the ``idle`` was issued, one tick before the lane went quiet and
one between the ``idle`` and the decode. Loaded with q + 4, the timer ends its
wait 895 - q ticks after the decode, so at most 897 ticks after the lost
request, and within the margin above. A die that sent its request late in the
quiet time reaches its limit up to q + 5 us after the block's end, so the
``idle`` hold after such a wait is q + 10 ticks, with three more for each
restart in a pause as above.

After a core reset the timer starts at the issue of the lane's first grant,
and the die's count at its first rising edge after that grant reaches the pins,
at most 57.3 ns later. Both counts then run as in a pause, and the block's end
precedes the die's limit by at least the margin above.

The same rule bounds the other side. An event is treated as one epoch old when
its offset is ahead of the counter. ``tg_us_tick`` must therefore not lag the
die's microsecond by more than the shortest event delay, about 90 ns
(estimate).

Scan
----

The design has full scan. Nine chains are stitched after a first rough
placement:

.. list-table:: Chains of the 26,419-cell netlist
   :header-rows: 1
   :widths: 30 30 40

   * - Chain
     - Clock
     - Flops
   * - 0 to 3
     - ``lane0_clk`` to ``lane3_clk``
     - 180 each
   * - 4
     - ``ring_clk``
     - 100
   * - 5 to 8
     - ``core_clk``
     - 2,048 each

In each lane chain the nine falling-edge capture flops come first, ahead of the
rising-edge flops, so the chain needs no lockup latch. In the opposite order a
bit would pass through two flops in one shift cycle. A lane chain's scan input
is therefore timed from the falling edge. ``scan_en`` enables all clock gates.
The SRAMs are not in the chains. Shift-mode hold is repaired in a pass under the
shift constraints after the clock tree and again in the ECO, because the
functional constraints hold ``scan_en`` at 0 and never time those paths.

Verification
------------

The specification and a transaction-level reference model came first. The
self-checking testbench is written from the interface specification,
independently of the RTL, and drives the block only through its ports. Its
eleven runs are ``workload``, ``storm``, ``crc``, ``stall``, ``epoch``,
``resets``, ``reconfig``, ``directed``, ``random`` with seeds 1 and 2, and
``powerup``, each described in the README in ``tb/``. The ``workload`` run offers 0.505 events per core cycle
with rows at ``ROW_TIME`` 1591 and prints the figures that the locked limits
bind as goals:

.. list-table:: Figures of the ``workload`` run under the sign-off command
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Goal
     - Measured
   * - ``events_per_kcycle``
     - 500 or more
     - 505.0
   * - ``row_cycles``
     - 1591.4 or fewer
     - 1590.8
   * - ``grant_turnaround_ns``
     - 160 or less, over every uncontended request
     - 102.5

The testbench places each condition of the interface specification's
definition of an uncontended request at the request's decode, from what
crosses the pins, and times every request that it judges uncontended: 1,491
of the 1,544 requests of that run. A request whose conditions fall inside the
testbench's timing uncertainty or whose credit it cannot bound stays
undecided and untimed (5 in ``workload``, 566 over all runs, row W1 of the
review table). The credit bench (``make bench-credit``) reads the block's
credit at each decode, checks it against the bounds from the pins, and leaves
59 undecided over all runs, all of them for the guard's uncertainty or a
``LANE_ENABLE`` change.

All eleven runs pass under the sign-off command, with 99.8% of lines and
99.3% of branches covered. Of the 30 mutants that the command draws, the
testbench catches 27, and 19 of the 20 control mutants. The survivors change
values that no input the specification allows can show: two flops that hold
their reset value whenever their domain can be seen (``us_tick``, the lane 3
read-pointer synchronizer), the reset value of lane 2's aligner
``burst_open``, whose extra rollback removes nothing, and a time-high value
that only an event out of time order would expose. The review table lists
them with the other open weaknesses (row W2).

Two Murphi models in ``model/`` check the protocols (``make model``, outside
CI). Their results are in the README in ``model/``.

* ``lane_link`` follows the messages of two lanes with the slot scheduler:
  requests (as a header and a CRC word, so that a request and a grant can pass
  each other), event, row and pause grants with their sequence bit, the die's
  bursts through a two-word lane FIFO, pause and acknowledge, bad bursts, a
  lane reset, row slots and the timebase alignment, and core resets where they
  are enabled, with a store of two events per lane. Any message that a state does not expect is an
  error, such as a burst without its grant, a burst out of order, a stale burst
  that meets a new grant, a request while paused, a granted event that finds no
  room, an event stored before alignment or a lane FIFO overflow. Two liveness
  properties require that every lane gets an event grant again and that row
  slots go on. Size classes and times are left out, and each die holds at
  most one event.
* ``window_pipeline`` follows the aligner, the write buffers (depth 2), the
  bank controls (3 entries) and the merge of two lanes cycle by cycle, over
  eight microsecond ticks, four windows and two values of the upper time bits,
  with good and bad bursts of two events, close markers, early closes and
  rollback, and a lane reset where it is enabled. It checks write buffer overflow, bank overrun, a bank
  reused before it is drained, port A and port B active on one bank, time
  extension, time-high words, and events lost, repeated or out of order, and
  that the merge always runs again. Time stops at a window boundary until the
  bank that the next window needs has been drained, which stands for the
  window stretch. The merge's time comparison is not modelled, because none of
  these checks depends on it. The model's credit takes the smallest room of
  the banks a burst can reach.

The sign-off command ``signoff`` runs the testbench on the RTL and the netlists,
coverage, mutants, equivalence, crossings, timing in both modes at the slow and
fast corners, electrical rules, placement, routing, antennas, the power grid and
static IR drop, DRC and LVS. Release 1.0 passed every one of them (run record
*Release 1.0*). The project's own checks measure what the command does not,
and the README in ``scripts/`` describes them:

* ``lane-timing``, the per-lane skew report, bit by bit at both corners
  (spread and data minus clock for each capture flop)
* ``core-skew``, ``core_clk`` skew over register and SRAM clock pins and the
  insertion delay
* ``scan-flush``, a scan shift simulation through all nine chains of the final
  netlist
* ``reset-check``, a four-state simulation in which no control output is
  unknown after any reset
* ``cell-count``, the synthesized cells against the plan and the utilization at
  the floorplan
* the floorplan and scan rule check (utilization, keep-out, pin edges, lane
  clock pins, macro orientation, capture and grant flop distance to the pin,
  east stack margin, chains, scan enable fanout, routing layers), which runs
  in CI

* ``check-views`` and ``views-timing``, the hand-off views against the routed
  database, and the Liberty models' port timing against the block's own

Each of them also runs on a bad input that it must reject. On release 1.0
every one passes: ``lane-timing``, ``core-skew`` (insertion 2.546 ns, skew
0.420 ns), ``scan-flush`` (9 of 9 chains), ``reset-check``, ``cell-count``
(26,387 standard cells, 14.9% under the specification's 31,000 and well under
its ceiling of 46,500, at 52.26% utilization), ``check-views`` and
``views-timing`` (within 5 ps without driving cells). A target that is not
met is listed with its figure in the sign-off pending list until it is.

160 MHz grade
-------------

The 160 MHz grade is the release 1.2 design laid out again with ``core_clk``
at 6.25 ns (setup uncertainty 0.1875 ns), as a drop-in part for the same chip.
It keeps the die, the pins and their order, the macro positions, scan shift at
25 MHz, and the budgets of the lane, grant, output, timing generator and ring
ports in nanoseconds. Every target of the specification stays as it is:
``core_clk`` skew 0.6 ns and insertion 3.0 ns, the lane spread and offset
targets, grant turnaround 160 ns, static IR drop 3%, one event every two core
cycles (80 million events/s) and 720 rows at 120 frames/s, which is a row every
11.574 us or 1,851.8 cycles.

Constraints and flow
~~~~~~~~~~~~~~~~~~~~

The functional constraints take the ``core_clk`` period from
``CORE_CLK_PERIOD`` (7.2727 ns when it is not set) and derive the setup
uncertainty of 3% and the bounds of the crossings from it. ``KEEP_DIE_AREA``
keeps a release's die in place of the outline sized from the synthesized area.
``make grade-grt grade-timing`` sets both and runs the flow in a build folder of
its own (``flow/grade.mk``). The release builds set neither: with these
constraints make rebuilt releases 1.0, 1.1 and 1.2 with the same checksums of
every database, netlist, SPEF and GDS, and sign-off's slack table of release
1.2 is the same at every corner in both modes.

Paths at 6.25 ns
~~~~~~~~~~~~~~~~

Each row takes the worst path of a class from sign-off's slack check of
release 1.2 (slow corner, ``func``, run of 12:50) and moves it to 6.25 ns. A
path between two ``core_clk`` registers, or from a ``core_clk`` port with its
budget in nanoseconds, loses 1.0227 ns of period and gains 0.0307 ns of
uncertainty, 0.992 ns in all. The project's timing session on the release 1.2
layout, with sign-off's parasitics and the period set to 6.25 ns, gives the
derived column to within 2 ps. Sign-off's table does not name the
crossings, so their row comes from that session. The last column is the
placement trial at global route (run record *160 MHz grade, placement
trial*).

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Class and worst path
     - 7.2727 ns
     - 6.25 ns
     - trial
     - Met by
   * - bank read, ``B_CLK`` to ``read_word``
     - +0.727
     - -0.265
     - +0.138
     - clock offset
   * - row buffer read, ``A_CLK`` to ``captured_data``
     - +0.917
     - -0.075
     - +0.142
     - clock offset
   * - write buffer ``read_index`` to the writer stage
     - +0.942
     - -0.050
     - +0.980
     - placement, repair margin
   * - other ``core_clk`` paths (a spare flop of the V4 change into
       ``waiting``)
     - +0.855
     - -0.137
     - +0.743
     - synthesized logic
   * - merge heads from the prefetch ``read_index``
     - +1.109
     - +0.117
     - +1.634
     - repair margin
   * - ``out_ready`` to ``out_data``
     - +1.094
     - +0.102
     - +0.667
     - as it is
   * - SRAM inputs, setup
     - +1.248
     - +0.256
     - +0.990
     - as it is
   * - SRAM inputs, hold (slow corner)
     - +0.339
     - +0.339
     - +0.253
     - as it is
   * - crossings, ``set_max_delay`` of one core period
     - +5.722
     - +4.699
     - +4.165
     - as it is

Bank and row buffer reads
   The read is the macro's clock to ``B_DOUT`` (5.63 ns with the late derate),
   a 0.14 ns buffer and 0.32 ns of scan-flop setup, with the capture clock 0.29
   ns ahead of the macro's. There is no logic to remove, so the capture
   registers are clocked later: at least 0.1 ns after their macro's clock pin,
   0.37 ns later against the macro than in release 1.2. The macros cannot move
   earlier instead, since they already arrive first (2.127 to 2.317 ns in
   release 1.2, against 2.214 to 2.546 ns for the registers) and 0.37 ns more
   would give 0.79 ns of skew. In the trial the tree already clocks the worst
   capture register only 0.07 ns ahead of its macro. One ``buf_2`` of about
   0.145 ns in front of the 256 ``read_word`` and 128 ``captured_data``
   registers takes them from 2.164 to 2.362 ns to at most 2.513 ns. Tried on
   the trial's clock-tree database (``make grade-offset``), the core-skew check
   reads 0.540 ns of skew and 2.513 ns of insertion, against 0.6 and 3.0 ns,
   and the bank read gains 0.149 ns. The registers that these capture
   registers launch into have 2.2 ns or more to spare at 6.25 ns. The tree
   builder ignores clock latency on pins, so the buffer is placed after the
   tree on the capture registers' leaf nets, ahead of timing repair
   (``flow/capture_offset.tcl``).

Write buffer, merge heads and other core paths
   These are placement and wire length. The trial meets them with 0.74 ns or
   more, and the worst of release 1.2 (a spare flop that the V4 change wired
   into ``waiting``) becomes synthesized logic in a new layout. The flow's
   extracted parasitics read the merge heads 0.24 ns and lane 2's write buffer
   paths up to 0.41 ns better than sign-off's, so the layout is judged on
   sign-off's slack, and repair keeps 0.3 ns in hand on these classes.

Output stream, SRAM inputs and crossings
   ``out_ready`` has 6.25 - 0.19 - 3.6 = 2.46 ns to the skid register and
   ``out_*`` 6.25 - 0.19 - 3.3 = 2.76 ns, both with a register at the pins.
   The hold time of the SRAM address inputs (up to 1.38 ns at the slow corner)
   does not depend on the period. The trial's worst ``B_ADDR`` path carries
   three delay cells for hold and still keeps 3.63 ns of setup slack, and the
   worst SRAM input hold at the fast corner is +0.109 ns at global route. The
   crossings' bound follows the period, and their Gray and toggle-qualified
   words keep more than 4 ns.

Grant turnaround and the 900 us limit
   The eight core cycles of the turnaround (three for the write pointer
   synchronizer, three for the FIFO read and decode, two for the scheduler)
   take 50 ns in place of 58 ns, so the budget falls from 121 to 113 ns
   against the limit of 160 ns. The lane cycles do not change. The testbench
   at 6.25 ns measured at most 92.5 ns on the release 1.2 RTL. The block
   counts the 900 us wait in ``tg_us_tick`` ticks and ends it at the 898th,
   which does not depend on the period; only the last cycle of the count is
   6.25 ns long.

Cycle counts in the RTL
   Two constants are counted in 7.2727 ns cycles. The slot timer's burst
   guards (97, 119, 163 and 251 cycles) cover a burst, 200 ns of start and
   300 ns of grant path, and at 6.25 ns each would last 14% too little. For the
   grade they become 112, 138, 189 and 291 cycles, by the same rule, in a
   patch of the grade (``eco/g160``) applied after those of releases 1.1 and
   1.2. The reset ``ROW_TIME`` of 1,591 cycles gives 120 frames/s only at
   7.2727 ns. The grade keeps it, because the testbench's model holds the
   reset row time at 1,591 and checks the row slots at it before the ring
   is loaded, and the chip loads 1,851 through the ring at boot. At reset
   the grade's row slots come every 9.94 us, 139.7 frames/s, more often than
   120 frames/s needs.

Load at 160 MHz
   One event every two cycles is 20 million events/s a lane, about 231 events
   a lane in a row slot of 11.57 us, against 199 at 137.5 MHz. With the same
   8.6 us of lane time between row segments and about 0.4 us of overhead a
   burst, bursts must average about 23 events. A 10 us window holds 800 events,
   200 a lane, so a bank is 79% full at the average rate and a lane can take
   about 1.27 times its share before the window closes early. At 6.25 ns the
   testbench's workload carries 505 events per 1,000 cycles, and a random run
   at 542 with uneven lanes closes every window early (run record *Testbench
   at any core period*).
