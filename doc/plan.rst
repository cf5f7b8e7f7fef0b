graupel-seq plan
================

``graupel_seq`` is the readout sequencer of a stacked event-vision sensor. It
takes four source-synchronous lanes from the pixel die, separates intensity
rows from event bursts, stamps each event with a 24-bit microsecond time,
collects events into exposure windows, merges each closed window in timestamp
order and sends rows and events to the chip's CSI-2 transmitter on one 64-bit
valid/ready stream. It is built flat in IHP SG13G2 as a single level at
137.5 MHz, with about 31,000 cells and ten SRAM macros.

This plan is the specification of the implementation, with its units, floorplan,
clocking and budgets. What is seen at the ports and registers is specified in
the *graupel-seq interface* specification, and the signals between units in
*graupel-seq unit interfaces*. No synthesis or layout run has been made yet.
Sizes, delays and margins in this document are therefore estimates unless they
are taken from the requirements or from the PDK models.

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
aligner slice, which extends its time, and through the lane's write buffer into
the bank of its window. Once a window is closed and all its entries are
committed, the merge drains the window's banks in timestamp order, and the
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

.. list-table::
   :header-rows: 1
   :widths: 18 7 9 52 14

   * - Unit
     - Copies
     - Domain
     - Function
     - Cells (estimate)
   * - lane receiver
     - 4
     - lane k
     - DDR capture (9 rising and 9 falling flops), 16-bit word assembly, storage
       and write side of the 8 x 18-bit lane FIFO, grant register, the lane's
       synchronizers
     - 700 each
   * - burst decoder
     - 4
     - core
     - FIFO read side, burst framing, CRC-16 check, row words packed to 64
       bits, events assembled from two words
     - 1,100 each
   * - slot scheduler
     - 1
     - core
     - row slot timer, grant state per lane, request queue, grant guards,
       pause and acknowledge, 900 us hold timers
     - 1,400
   * - event aligner
     - 4 slices
     - core
     - 24-bit time extension and window tag
     - 300 each
   * - write buffer
     - 4
     - core
     - ``WB_DEPTH`` entries in front of the bank write port, with window
       assignment, time-high insertion and the close marker at its output
     - 1,600 each at depth 8
   * - bank control
     - 8
     - core
     - write, committed and read pointers, occupancy, credit, window state
     - 250 each
   * - event merge
     - 1
     - core
     - read capture and prefetch per lane, four heads, compare and pop,
       time-high words of the merged stream, trailer
     - 4,500
   * - row buffer control
     - 1
     - core
     - staging and write arbiter for four lanes, ping-pong between the two row
       buffers, read for the packer
     - 1,200
   * - output packer
     - 1
     - core
     - row and event packets, two entries per word, padding, skid buffer on
       ``out_ready``
     - 1,800
   * - timebase
     - 1
     - core
     - 24-bit microsecond counter and its alignment, frame counter, window
       sequencer
     - 500
   * - configuration ring
     - 1
     - ring, core
     - shift chain, shadow register, status capture, both crossings
     - 2,000
   * - resets, clock gates, status counters
     -
     - all
     -
     - 1,500

The sum is about 29,700 cells before synthesis adds buffers, and about 31,000
with them. ``WB_DEPTH`` (4 to 16, planned 8) is the one sizing parameter. One
entry more or less changes the total by about 450 cells (estimate). It is set
after the first synthesis, within that range, to come nearest 31,000 cells and
to meet the window boundary case under `Write buffer depth and storms`_.
Throughput does not depend on it.

A write-buffer entry holds the 32-bit event, the upper 14 bits of its time and
its window tag. The bank entry stays 32 bits, because the time-high words are
made at the buffer's output.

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

Scheduler, credit and pause
---------------------------

Row slots start every ``ROW_TIME`` core cycles (1591 by default). At each start
the scheduler gives each enabled lane a row grant. A lane's row slot ends when
the CRC word of its row segment has been decoded. Event grants fill the time
between row slots. Requests that are decoded in the same cycle are served in
lane order, one grant per core cycle.

An event grant must pass four guards, derived under `Sizes and margins`_:

#. The burst, started 200 ns after the grant and sent at one word per lane
   cycle, ends at least 300 ns before the next row slot. The scheduler gives the
   largest size class that fits, and no larger than the request rounded up to a
   class.
#. The grant is no larger than the lane's credit.
#. The timebase has been aligned since the last core reset.
#. While the next window's bank is undrained, a burst that could reach the next
   window is limited to the write buffer's free entries less the time-high
   reserve.

A lane's credit is the number of events that are sure to find room. The event
store computes it as the free entries of the write buffer and of each writable
bank the burst can reach, less the entries already inside the store, less two
time-high words for each window the burst can reach. The scheduler also takes
off the limit of an event grant whose burst has not ended. A burst that the die
starts within its grant can therefore always be stored.

When a lane has a request outstanding and its credit is below 8 events, which is
the smallest burst, the scheduler sends pause. Pause is held until the lane's
pause acknowledge is decoded and the credit is 8 or more again. The scheduler
then sends idle, and the die sends a new request. Pause and its acknowledge
follow the column managers' pause in the Pix2PGP core ASIC integration guide
(section "Pause (Back-Pressure)").

Each lane has a hold timer in microseconds. It starts at the first request that
has not yet been answered by an event grant, keeps running through any pause and
the requests after it, and stops at the next event grant. At 900 us the
scheduler pulses ``lane_discard`` and the lane is marked in the next window
trailer. The die discards the events it still
holds at that point.

Windows, banks and merge
------------------------

The timebase counts ``tg_us_tick`` into a 24-bit microsecond counter. The timing
generator holds the tick high for two cycles in the microsecond in which the
die's 10-bit offset wraps, and the timebase then sets the counter's low 10 bits
to 0. Until the first such mark after a core reset, the counter is not aligned
and no event grant is issued.

The aligner extends each event's offset with the counter's upper 14 bits, one
epoch earlier when the offset is greater than the counter's low 10 bits, and
tags it with its window. Windows are ``WINDOW_US`` microseconds long (default
10), run on from the timebase without restarting at a frame start, and
alternate between the two banks of each lane. The header of the window in which
a frame starts carries the frame number.

Window assignment and time-high insertion happen at the write buffer's output.
There, the event is written into the bank of its window if that window is still
open for the lane. A time-high word (row 1023, upper 14 bits in bits 13:0) goes
ahead of the first event of each window in each bank and ahead of any event
whose upper bits differ from the last time-high word in that bank. An event
whose window has closed goes into the oldest open window and is counted as late.

A window closes for writing ``CLOSE_US`` microseconds after its nominal end
(default 3). The close enters each write buffer as a marker behind the entries
already in it. Entries ahead of the marker still go into the closing window. A
window also closes early, with the over-occupancy flag, when an event at a write
buffer's output finds its bank full. That close takes effect at once at that
output. The events queued behind it in that lane wait until the next window's
bank has been drained.

Each bank control keeps a write pointer and a committed pointer. The committed
pointer advances when the burst's CRC word checks. A bad burst returns the write
pointer to the committed one, which removes its events and its time-high words,
and is counted. The bank control then forces a time-high word ahead of the
lane's next event in each bank it rolled back, and keeps one entry reserved for
it until it is written.

The merge starts on a window when the marker of each lane has reached the write
buffer's output, or the lane's close took effect there, and all bursts into the
window have been committed. A bank is written again only after the merge has
drained it. Port A of a bank only writes and port B only reads, and the two are
never active in the same cycle, because a bank is either open for writing or
closed for draining. The macro's same-address case therefore cannot occur.

The merge drains one window at a time. Each lane's bank read data is captured in
the bank pair's channel and moved to a prefetch FIFO per lane in the center. The
prefetch FIFO covers the read round trip (about four cycles, estimate) and lets
one lane win in consecutive cycles. A lane's head logic takes in the bank's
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
first. A row packet is a header and 200 data words. An event packet is a header,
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
     - reset synchronizer in the core domain, flushes the core side of the lane
   * - core reset
     - lane k
     - core reset copy
     - reset synchronizer in each lane domain, forces the grant to ``0000`` and
       clears the FIFO write side

Each crossing path gets ``set_max_delay -ignore_clock_latency`` of at most the
period of the faster clock in that mode (7.27 ns in ``func``) and
``set_false_path -hold``. ``tg_frame_start`` and ``tg_us_tick`` are synchronous
to ``core_clk`` and are timed as inputs. The synchronizers of a lane all sit in
its lane receiver.

Resets of one domain
--------------------

Each reset port resets only its domain, and the other domains go on. The
full table is in the *graupel-seq interface* specification, section "Resets".
In short:

* ``core_rst_n`` clears all core registers, status counters included, forces
  all lane grants to idle and clears the FIFO write sides. ``out_valid``
  is 0 during the reset. After release the timebase waits for its alignment mark
  and the core fetches a fresh copy of the configuration.
* ``laneN_rst_n`` clears lane N's front end and drives ``laneN_grant`` to
  ``0000``. The core side drops the lane's uncommitted burst, FIFO read side and
  request, and counts the lane as closed for the windows that close meanwhile.
  No grant is sent and no word is accepted until the synchronized lane reset has
  been released.
* ``ring_rst_n`` returns the chain and the shadow register to their reset
  values. The core keeps the configuration it has applied.

No port accepts a transfer while the logic behind it is in reset.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of aspect 1.6:1 with the long side north, sized for
52% utilization. Utilization is cell and macro area over the core area, keep-out
included.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - cells, about 6,000 scan flops at 69 um2 and 25,000 other cells at about
       8 um2 (estimate)
     - 0.62 mm2
   * - eight 2P 256x32 banks, 702.8 x 137.0 um
     - 0.770 mm2
   * - two 1P 256x64 row buffers, 784.5 x 118.8 um
     - 0.186 mm2
   * - total placed area
     - 1.576 mm2
   * - core at 52%
     - 3.03 mm2

At 1.6:1 that is 2,202 x 1,376 um, rounded to a core of 2,200 x 1,375 um
(3.025 mm2, 52.1%). The outline is fixed from the first synthesis and frozen at
RTL freeze. All coordinates below are in the core, with the origin at its
south-west corner. The die adds a margin of a few micrometres around the core,
and the keep-out shares are taken of the die.

Keep-out
~~~~~~~~

The TSV field of the pixel die's analog supplies occupies 55% to 80% of the
width and the top 20% of the height, which is x 1,210 to 1,760 um and y 1,100 to
1,375 um (550 x 275 um, 0.151 mm2). It holds no cells, no Metal1 to Metal5
shapes and no Metal5 straps. Only TopMetal1 and TopMetal2 straps cross it.

Macros
~~~~~~

Macros pin on their long bottom edge on Metal2 and are placed unrotated, R0 or
MX. Each lane's two banks form a pair with their pin edges facing across a 100
um channel, the R0 bank above and the MX bank below. Lanes 0 and 1 stack in a
west column and lanes 2 and 3 in an east column, each inset 60 um from its core
edge to leave a routing corridor. The upper pair of each column belongs to the
outer lane (0 or 3), and the inner lanes 1 and 2 take the lower pairs and run
down the sides of the center column. The two row buffers sit at the south-west
and south-east corners, MX, with their pins facing north into a 100 um channel.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stack, south to north
     - y from (um)
     - y to (um)
     - Height (um)
   * - row buffer (MX)
     - 0
     - 118.8
     - 118.8
   * - row buffer channel
     - 118.8
     - 218.8
     - 100
   * - lower pair, MX bank
     - 218.8
     - 355.8
     - 137.0
   * - lower pair channel
     - 355.8
     - 455.8
     - 100
   * - lower pair, R0 bank
     - 455.8
     - 592.8
     - 137.0
   * - gap between pairs
     - 592.8
     - 632.8
     - 40
   * - upper pair, MX bank
     - 632.8
     - 769.8
     - 137.0
   * - upper pair channel
     - 769.8
     - 869.8
     - 100
   * - upper pair, R0 bank
     - 869.8
     - 1,006.8
     - 137.0

The banks span x 60 to 762.8 um in the west column and x 1,437.2 to 2,140 um in
the east column. The row buffers span x 60 to 844.5 um and x 1,355.5 to 2,140
um, which leaves 511 um between them for the packer and the ``out_*`` pins. The
center column between the bank columns is 674 um wide, about 650 um after macro
halos, and holds the scheduler, the merge and the row buffer control.

The east stack is 1,006.8 um tall and must stay at least 80 um below the
keep-out, so that lanes 2 and 3 can pass south of it. That leaves
1,100 - 80 - 1,006.8 = 13.2 um to spare. You must check this margin again when
the outline is fixed after the first synthesis. If it is gone, the margin comes
out of the 40 um gap between the pairs first.

Lane slices
~~~~~~~~~~~

Each lane slice is placed along the line from its pins to the center-side mouth
of its bank pair's channel. Only the 18 capture flops and the grant register sit
in a band within 50 um of the lane pins. The FIFO sits directly behind them,
east of the keep-out for lanes 2 and 3 (440 x 275 um there for both lanes'
FIFOs). Decoder, aligner slice, write buffer and the two bank controls sit at
the mouth of the channel. The bank read capture registers sit in the channel
within 100 um of their ``B_DOUT`` pins. Only the prefetch data, the row words
and a few scheduler signals cross to the center column.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - Edge
     - Ports
     - Place
   * - north
     - lanes 0 and 1 (clock, data, frame, reset, grant, 15 pins each)
     - west of the keep-out, lane 0 further west
   * - north
     - lanes 2 and 3
     - east of the keep-out (x 1,760 to 2,200 um), lane 3 further east
   * - south
     - ``out_data[63:0]``, ``out_valid``, ``out_last``, ``out_ready``
     - between the row buffers
   * - west
     - ``tg_frame_start``, ``tg_us_tick``, ring ports, ``core_clk``,
       ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[8:0]``,
       ``scan_out[8:0]``
     - centred on the gap between the west pairs

Each lane's clock pin sits in the middle of its data and frame pins. The east
edge has no pins.

Power grid
----------

Metal1 rails follow the rows and join the grid above through via stacks. Metal5
straps run horizontally over logic and over each SRAM, where they join the
macros' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. ``VDDARRAY!`` is tied
to ``VDD``. TopMetal1 straps run vertically and TopMetal2 straps horizontally
over the whole block, keep-out included, and the TopMetal2 straps are the
block's supply pins. Metal5 straps stop at the keep-out. Signals route on Metal1
to Metal5. The Metal5 strap pitch must therefore leave tracks for the lane
crossings and the aligner-to-bank paths.

The static drop, at the power of the sustained workload, must stay within 3% on
``VDD`` and on ``VSS``, measured from the TopMetal2 pins. The drop of the chip's
grid up to those pins adds to it.

Clock structure
---------------

``core_clk`` enters on the west edge and is built as one tree from a root in the
center column, with the SRAM clock pins on the register tree. At the slow corner
the skew over all register and SRAM clock pins is at most 0.6 ns and the
insertion delay at most 3.0 ns. Clock-gate pins are left out of the skew because
the fanout limit of 8 makes a 0.6 ns skew over them unreachable. SRAM clock pins
may sit up to 0.3 ns early to help the read path, within that skew. The
``out_*`` launch registers are clocked at the early end, at most 0.2 ns before
the mean arrival, because the sign-off also holds port registers near the mean.

Each lane clock is a local tree at its pins. The 18 capture flops are on a
separate short branch of about 0.4 ns, the rising flops directly and the falling
flops through the instantiated inverter, with buffers behind the inverter
because of the fanout limit. The FIFO write side and the grant register hang on
a second branch.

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

``ring_clk`` is a small tree at the west edge. Clock gates are
``sg13g2_slgcp_1`` cells behind a wrapper, with ``scan_en`` on the test enable.
They gate the write buffers, the prefetch FIFOs, the row staging and the shadow
register.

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
   1.1 ns for the wire and the skew, 1.4 ns with the SRAM clock 0.3 ns early.
   The data therefore goes straight into a capture register in the channel, with
   no logic in front of it.

SRAM inputs
   The hold time on ``A_DIN`` and ``A_ADDR`` is up to about 1.05 ns at the slow
   corner and 0.4 ns at the fast one. Expect hold buffers on the write
   ports.

DDR capture
   Each bit is valid 1.5 ns either side of the edge at the pin. The setup side
   loses 0.3 ns of uncertainty, 0.32 ns of scan-flop setup and about 0.13 ns for
   derates and the growth of setup with input slew (estimate), which leaves data
   minus clock at most +0.75 ns. The hold side is bounded by the
   specification's -1.0 ns. A capture flop
   within 50 um of its pin has about 0.1 ns of data path. With the 0.4 ns
   branch it sits at about -0.3 ns, and nearer zero at the fast corner.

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
   (22 ns).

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
about 174 of 256 entries (68%). A lane can take about 1.47 times its share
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
its burst. A close 3 us after the window's end leaves about 0.1 us. That margin
also has to cover any offset between ``tg_us_tick`` and the die's microsecond.

Drain time
~~~~~~~~~~

Window w closes 3 us after its end, and its banks are needed again when window w
+ 2 starts, 10 us after its end. That leaves 7 us, 962 cycles. The merge pops
one entry per cycle. A full-load window (687 events and up to about ten
time-high words, header and trailer) drains in about 700 cycles, 5.1 us. A row
packet waiting at the start adds 201 cycles, and a 64-event burst still in
flight at the close delays the start by up to 1.3 us until it commits. When both
meet, the drain can end up to about 0.9 us after window w + 2 starts (estimate).
Events of window w + 2 then wait in the write buffers and the die, as the fourth
grant guard requires, and none is lost.

``CLOSE_US`` must stay well below ``WINDOW_US`` for the same reason. The
defaults leave 7 us of the 10 us window for the drain.

Grant guards
~~~~~~~~~~~~

Row slot
   An event grant of class n needs 200 ns of start allowance, 2n + 2 words at
   10 ns and 300 ns for the grant path, counted from the cycle in which the
   scheduler issues it. The 300 ns cover the grant's path to the die (about
   40 ns) and the burst's last words through capture, FIFO and decoder (about
   55 ns), with about 200 ns for delays inside the die (estimate).

   .. list-table::
      :header-rows: 1
      :widths: 25 25 25 25

      * - Class (events)
        - Burst (ns)
        - Needed (ns)
        - Core cycles before the next slot
      * - 8
        - 180
        - 680
        - 94
      * - 16
        - 340
        - 840
        - 116
      * - 32
        - 660
        - 1,160
        - 160
      * - 64
        - 1,300
        - 1,800
        - 248

Next window
   The last event of a burst can be made up to 40 + 200 ns plus the burst's
   length after the grant, that is 0.42, 0.58, 0.90 or 1.54 us for the four
   classes. With the counter at c, a burst of up to 32 events can reach a window
   that starts at c + 1 at the latest, and a 64-event burst one that starts at
   c + 2. Only these grants are limited while the next window's bank is
   undrained.

Timebase
   No event grant is issued between a core reset and the first two-cycle tick.

Hold limit
   See `Hold limit`_.

Credit and pause threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~

The smallest grant is 8 events. A lane whose credit is below 8 can get no grant
at all. The scheduler therefore sends pause instead of leaving the request
waiting, and lifts it only when the credit is back to 8. The reserve of two
time-high words per window covers the word at the window's start and one change
of the upper bits.

Write buffer depth and storms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write buffer adds its free entries to the credit. A lane at its peak of one
event per two lane words fills 256 bank entries in about 5.1 us, and 8 write
buffer entries add only 0.16 us to that. The banks set how long a storm is
absorbed before pause and ``WB_DEPTH`` changes it by a few percent.

``WB_DEPTH`` matters most at a window boundary when the next bank is still
draining. A burst that can reach that window can also reach the current one, so
it is limited to the write buffer's free entries less four time-high words. At
depth 8 that is 4 events, below the smallest grant, and a lane that requests in
the last microsecond before such a boundary is paused until the drain ends. From
depth 12 on, an 8-event burst still fits. Choose the depth from this case and
from the cell count.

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

The same rule bounds the other side. An event is treated as one epoch old when
its offset is ahead of the counter. ``tg_us_tick`` must therefore not lag the
die's microsecond by more than the shortest event delay, about 90 ns
(estimate).

Scan
----

The design has full scan. Nine chains are stitched after placement:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chain
     - Clock
     - Flops (estimate)
   * - 0 to 3
     - ``lane0_clk`` to ``lane3_clk``
     - about 200 each
   * - 4
     - ``ring_clk``
     - about 100
   * - 5 to 8
     - ``core_clk``
     - about 1,300 each, balanced

In each lane chain the nine falling-edge capture flops come first, ahead of the
rising-edge flops, so the chain needs no lockup latch. In the opposite order a
bit would pass through two flops in one shift cycle. ``scan_en`` enables all
clock gates. The SRAMs are not in the chains.

Verification
------------

The specification and a transaction-level reference model come first. The lane
link and the window pipeline are checked as Murphi models before their RTL
(``make model``, outside CI). ``lane_link`` follows the messages of the lane
link and the slot scheduler, with grants, requests, pause and acknowledge, CRC
errors, resets and credit, at the smallest sizes at which two lanes' requests
collide. ``window_pipeline`` follows the aligner, write buffer, bank control and
merge cycle by cycle at the smallest depths at which a close, a full bank, a
rollback and a reset can meet. Both check ownership of each bank, data, order
and deadlock. Each counterexample becomes a directed case.

The self-checking testbench is written from the interface specification,
independently of the RTL, and its README describes each run. Its runs are the
sustained workload, a storm with ``out_ready`` held low, CRC errors, a
long stall, an epoch crossing, each reset alone in mid-traffic with an access in
the first cycle after it, ring reconfiguration, random seeds and directed cases.
The workload runs rows at ``ROW_TIME`` 1591 with one event per two core cycles
and prints these figures, which the locked limits bind as goals:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Goal
   * - ``events_per_kcycle``
     - 500 or more
   * - ``row_cycles``
     - 1591.4 or fewer
   * - ``grant_turnaround_ns``
     - 160 or less, largest over every uncontended request

The sign-off command ``signoff`` is a required tool. It runs the testbench on
the RTL and the netlists, coverage, mutants, equivalence, crossings, timing in
both modes at the slow and fast corners, electrical rules, placement, routing,
antennas, the power grid and static IR drop, DRC and LVS. The project's
scripts measure what it does not:

* the per-lane skew report, bit by bit at both corners (spread and data minus
  clock for each capture flop)
* ``core_clk`` skew over register and SRAM clock pins and insertion delay
* a scan shift simulation through all nine chains
* a four-state simulation in which no control output is unknown after reset
* the floorplan and scan rule check (utilization, keep-out, pin edges, macro
  orientation, capture flop distance to its pin, east stack margin, chains,
  routing layers)

A target that is not yet met is listed with its figure in the sign-off pending
list until it is.
