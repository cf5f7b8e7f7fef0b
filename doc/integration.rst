graupel-seq integration notes
=============================

``graupel_seq`` is a hard block of 2,241.02 x 1,400.64 um in IHP SG13G2. It
receives the pixel die's four lanes on its north edge, sends rows and events to
the CSI-2 transmitter on its south edge, where its core clock also enters, and
takes the timing generator, the configuration ring, the core reset and the
test ports on its west edge. These notes tell you how to connect it, clock it,
reset it, configure it and test it, and what is left to the chip. The ports,
registers and packet formats are specified in the *graupel-seq interface*
specification, and the floorplan and clocking in the *graupel-seq plan*.

This is release 1.8. It delivers three parts, each laid out again from
synthesis on the die, pins, pin order, macro places and power grid of
release 1.2, so each drops into the same place of the chip: the 137.5 MHz
part, the 160 MHz grade (see `160 MHz grade`_) and the low-power revision of
the 137.5 MHz part (see `Low-power revision`_). All three carry the mends of
releases 1.5 to 1.8 to the lane link and the resets, which change what the
pixel die must do (see `Release 1.8`_, `Release 1.7`_, `Release 1.6`_ and
`Release 1.5`_). Earlier releases remain as records. Every figure below that
was measured on the layout comes from the release 1.2 run (run record
*Release 1.2*), and every clock and view figure from the release 1.3.1 run
(run record *Release 1.3.1*), unless it names another run, the grade or
release 1.5 to 1.8.
Figures that rest on the SRAMs' Liberty models and abstract views are
estimates and are marked so.

Release 1.8
-----------

Release 1.8 mends the rest of review row N10 (*graupel-seq design review*).
Each restart of a 900 us count in a pause puts the die's limit up to 2.2 us
further behind the end of the block's count, and the hold after the count,
which keeps back the ``idle`` and in which the block ignores requests, grew by
three ticks for each restart only up to 15 restarts. The lane stays paused for
as long as ``out_ready`` stays low, so after more than 21 restarts the die's
limit could come after the hold again, and an event grant could reach the die
after its limit.

* The hold grows by three ticks for each restart without a fixed count. After
  a count that ends outside a pause it lasts at most 903 ticks, longer than any
  count of the die, so it covers the die's limit however often the count
  started again.
* In a pause the hold keeps back the ``idle`` that ends the pause, and may last
  at most 876 ticks there. A count whose hold would be longer is marked lost
  (after 291 restarts, about 262 ms of pause): the ``idle`` that ends the pause
  then ends the count too, with the 903-tick hold after it, and the trailer
  marks the lane when that hold ends.
* The quiet time that backdates the early count after a hold starts again,
  from at most 16 ticks, where a count ends outside a pause, and no longer
  stops at 63, so the early count still ends before the die's limit after a
  long hold. A lane whose quiet time passes 893 ticks, which only a hold of
  more than 877 ticks brings about, gets no ``idle``.

Nothing changes for the pixel die. After ``out_ready`` returns, the ``idle``
that ends a pause waits for the hold after the count's last restart, which
grows by 3 us for each restart in that pause, up to 876 us. After a pause of
more than about 262 ms, a die that sends a request in the 903-tick hold after
the pause, or in the hold after a count whose hold passed 877 ticks, gets no
``idle`` for it: its events are discarded at its limit without a mark in the
trailer, and its next request is answered as usual. Ports, pins, outline,
clocks, port budgets, registers and packets are unchanged. The layouts' figures
are in the run record *Release 1.8*; their scan chains hold 182 flops on each
lane chain and 2,096 on each core chain (see `Scan`_).

Release 1.7
-----------

Release 1.7 mends one fault of release 1.6 (*graupel-seq design review*, row
N10). After a core reset, and in a count restarted in a pause that has since
ended, the die counts its wait with no request, so it can request between the
end of the block's count and its own limit. The block took such a request as
a new one, and its event grant could reach the die after its limit.

* When a 900 us count ends while the lane is not paused and the block holds
  no request of the lane, the block ignores every request that it decodes in
  the hold after the count. A request that the die sent before its limit has
  ended there; one sent after it is ended by the lane's next ``idle``, and
  the die sends it again, as after any ``idle``.
* The hold after a count, which keeps back the ``idle`` too, grows by three
  ticks for each restart of the count in a pause, since each restart puts the
  die's limit up to 2.2 us further behind the block's end; release 1.8 bounds
  it as above.

Nothing changes for the pixel die: it already ends its request at its limit
and requests again after an ``idle``. A request in the hold waits for the
lane's next ``idle``, up to 16 us after the hold, so an event that reaches the
die just after such a limit leaves up to about 25 us later than before.
Ports, pins, outline, clocks, port budgets, registers and packets are
unchanged.

Release 1.6
-----------

Release 1.6 mends four faults of release 1.5 (*graupel-seq design review*,
rows K6, N1, N3 and N11):

* A lane that is in reset when the core leaves reset gets no grant in the
  slot that starts then, and its first row grant, in the next slot, is
  answered and written. The core takes the lane's flush as set from its first
  cycle, and sends no grant to a lane while it sees the lane's flush.
* Every ``idle`` after a 900 us count waits six ticks, also after a count
  that ended outside a pause, so an ``idle`` that answers a request lost
  after a resume comes after the die's limit.
* The backdate and hold of the count that starts early after a recovery
  ``idle`` are seven bits wide, so a quiet time of 54 ticks or more no
  longer wraps them.
* A lane reset ends the ``idle`` hold that a wait restarted in a pause sets.

What changes for you is the reset timing. Hold each lane reset low for at
least 80 ns, release each reset at least two cycles of its clock after the
clock starts, and keep each lane clock running from the core's release on,
or hold that lane in reset until its clock runs (see `Resets`_). From the
second ``core_clk`` edge after a lane reset is asserted to the fourth after
its release the block sends that lane no grant, and no row grant for a slot
that starts then. Ports, pins, outline, clocks, port budgets, registers and
packets are unchanged. The three layouts of release 1.6 draw 37.11 mW (the
137.5 MHz part) and 43.31 mW (the grade) on the sustained workload, and the
revision 30.34 mW in its goal's window, at the typical corner, and their
scan chains hold 182 flops on each lane chain and 2,089 on each core chain
(see `Scan`_). Their other figures are in the run record *Release 1.6*.

Release 1.5
-----------

Release 1.5 mends four faults of the RTL that every earlier release has
(*graupel-seq design review*, rows K1 to K4, and V11 and L8):

* A pause acknowledge damaged or lost on the link no longer leaves the lane
  paused. The block grants the pause again 16 us after the last pause grant
  while no acknowledge has been decoded, and the die answers every pause
  grant with one acknowledge.
* A request damaged or lost on the link no longer costs the die its events.
  A lane that is not paused and has nothing outstanding at the block gets an
  ``idle`` every 16 us, or 2 us after a bad burst, which ends the die's
  request, and the die requests again.
* A lane reset at any phase of ``core_clk`` drops exactly the burst that it
  cuts, because the core takes the lane flush through a synchronizer.
* After a core reset the grant pins read ``0011`` until the first grant. The
  die must take ``0011`` as a core reset: end its request and its 900 us
  count, abandon a burst in progress and drop the events that it holds. From
  its first grant after that, the die counts as in a pause, whether or not it
  holds events, until its next event grant or its limit, also after the
  ``idle``, and the block marks each limit that passes in the next trailer.

Ports, pins, outline, clocks, port budgets, registers and packets are
unchanged. A die built for release 1.2 treats ``0011`` as a code that is
never sent and keeps counting across a core reset, so it must be changed for
release 1.5 (see `Pixel die and timing generator`_). The die must also take a
repeated pause grant and an ``idle`` on a lane that is not paused, both of
which the interface already allows.

Low-power revision
------------------

The low-power revision is the 137.5 MHz part with clock gates on the
register enables, laid out again from synthesis (run records *Low-power
revision, layout and power* for release 1.4 and *Release 1.8*). Its RTL is
the 137.5 MHz part's, so its function, registers, packets and configuration
are the part's. The table and the power figures below are those of release
1.4, against release 1.2; those of release 1.8 are in the run record
*Release 1.8*. Its outline, pins,
pin order, macro places and power grid are those of release 1.2, so it drops
into the same place of the chip floorplan with the same bond and supply
connections. Its hand-off views are written by ``make lp-handoff`` into
``build/lp/handoff/``, with the same files as release 1.2 and the same
checks, and its module is still named ``graupel_seq``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - release 1.2
     - low-power revision
     - note
   * - pins, pin places, outline
     - 2,241.02 x 1,400.64 um
     - the same
     - sign-off's frozen check against release 1.2's DEF
   * - clocks, resets, port budgets
     - 137.5 MHz core
     - the same
     - the same constraints
   * - scan chains
     - 180, 180, 180, 180, 100, 2,052 x 4 flops
     - the same lengths in release 1.4, stitched anew; 182 and 2,096 in
       release 1.8
     - regenerate the patterns from ``3_scan_chains.tsv``
   * - clock gates
     - 127
     - 473
     - every gate opens under ``scan_en``
   * - power, goal's window, typical
     - 40.38 mW
     - 28.23 mW
     - sign-off's power check, 20 to 145 us of the workload
   * - ``core_clk`` insertion, slow
     - 2.735 ns
     - 2.660 ns
     - ``core-skew``; skew 0.537 ns against 0.6 ns

What changes for you is the power and the scan patterns. The revision draws
28.23 mW in the sustained traffic of the workload (20 to 145 us), against
40.38 mW for release 1.2, in functional mode at the typical corner. The
table below gives it by group. Most of the saving is the clock of the 2,242
register bits that now stand behind 346 gates, which pass 14% of the
cycles, and the clock tree that no longer drives them. Budget the supply for
the revision's figure in functional mode only: in shift mode every gate is
open, and no corner but the typical one has a power figure.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Group, goal's window
     - release 1.2 mW
     - revision mW
   * - clock tree buffers and inverters
     - 12.267
     - 8.563
   * - clock gates
     - 0.283
     - 1.349
   * - registers
     - 22.300
     - 13.364
   * - SRAMs
     - 2.450
     - 2.448
   * - logic
     - 2.891
     - 2.315
   * - hold buffers
     - 0.189
     - 0.189
   * - total
     - 40.379
     - 28.227

Over the whole workload run, reset, start-up and drain included, release
1.2 reads 38.94 mW (run record *Release 1.2*) and the revision
26.41 mW (``make lp-records``).

The scan chains keep release 1.2's nine chains, lengths and ports, and every
new gate opens in shift mode, so the test program's shift and capture
settings stay. The flops were stitched anew by place, so the order of the
flops on each chain differs from release 1.2: generate the patterns from the
revision's chain record (``3_scan_chains.tsv`` in the revision's reports).

The reset and boot sequence is unchanged: the same reset ports and
synchronizers, the same release order, and the same configuration ring
load at boot, with ``ROW_TIME`` at its reset value of 1,591 cycles. The
testbench's figures on the revision's RTL are release 1.2's (505.0 events
per 1,000 cycles, ``row_cycles`` 1590.8, turnaround 102.5 ns).

160 MHz grade
-------------

The grade is the 137.5 MHz part's design with ``core_clk`` at 160 MHz
(6.25 ns), laid out again from synthesis (run records *160 MHz grade, layout
and closure* for release 1.3 and *Release 1.8*). Its figures below are those
of release 1.3; those of release 1.8 are in the run record *Release 1.8*.
Its outline, pins, pin order, macro places and power grid are
those of release 1.2, so it drops into the same place of the chip floorplan
with the same bond and supply connections. Its hand-off views are written by
``make grade-handoff`` into ``build/grade160/handoff/``, with the same files
as release 1.2 and the same checks.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - release 1.2
     - 160 MHz grade
     - note
   * - ``core_clk``
     - 137.5 MHz
     - 160 MHz
     - every other clock is the same
   * - slot timer burst guards, cycles
     - 97, 119, 163, 251
     - 112, 138, 189, 291
     - the same times in ns
   * - row time at reset (``ROW_TIME``)
     - 1,591 cycles, 120 frames/s
     - 1,591 cycles, 139.7 frames/s
     - load 1,851 at boot on the grade
   * - grant turnaround, sustained workload
     - 102.5 ns
     - 82.5 ns
     - limit 160 ns
   * - power, sustained workload, typical
     - 38.94 mW
     - 45.31 mW
     - sign-off's power check
   * - static drop on ``VDD``
     - 0.115%
     - 0.097%
     - limit 3%

What changes for you is the clock, the row time and the power. Give the
grade ``core_clk`` at 160 MHz from the chip PLL. The row slots count core
cycles, so the reset ``ROW_TIME`` of 1,591 cycles gives a row every
9.94 us on the grade, 139.7 frames/s, more rows than the 120 frames/s that
the sensor reads. The grade must therefore load ``ROW_TIME`` = 1,851
through the configuration ring at boot, before the first frame, in the same
update that loads the other fields (see `Configuration ring`_). With 1,851
cycles a row lasts 11.57 us, 120 frames/s of 720 rows. The slot timer's
burst guards are counted for the grade's period, so a granted burst ends
before the next row slot at 160 MHz as it does at 137.5 MHz.

Everything else is as in release 1.2: the ports and their timing at the
pins, the lane, grant, stream, timing generator, ring and scan budgets in
nanoseconds, the resets, the die rules, the windows and packets, the scan
chains and their lengths, the spare cells and the keep-out. The grant
turnaround is shorter in ns, because the block's part of it counts core
cycles. The supplies are the same pins with more current: 45.31 mW on
the sustained workload, against 38.94 mW for release 1.2 in its own run.
Timing the chip with the grade, use the grade's Liberty models and
constraints, whose ``core_clk`` period is 6.25 ns.

Release 1.2
-----------

Release 1.2 changes the slot scheduler's hold timer, and so what the pixel
die must do at its 900 us limit (section "The 900 us limit" of the interface
specification, new in release 1.2). A lane's wait for an event grant now
ends at the 898th ``tg_us_tick`` after the block decoded the request, before
the die's own limit, so every event grant that the block issues reaches a die
that still holds its events. The trailer's discard field marks each limit
that passed, and no discard is marked for an event grant issued in the
wait's last cycle. A wait that ends while the lane is paused starts again,
and the block holds back the ``idle`` around a wait's end, so that no request
after an ``idle`` belongs to a wait that the die discards. With release 1.1,
an event grant issued in the last cycles of a wait could reach a die that
had just discarded its events; the grant was left unused and the discard
unmarked, and a lane that was then disabled kept its events until it was
enabled again.

The change was made on the routed database of release 1.1 with 72 more of
its spare cells (run record *ECO V4*). No cell was added, moved, resized or
removed, the pins, outline and clock trees are those of release 1.1 apart
from eight spare flops that joined ``core_clk`` leaves, and the GDS differs
from releases 1.0 and 1.1 only on Metal1 to Metal5 and Via1 to Via4. For a
metal-only revision of a chip that holds release 1.0 or 1.1, only those nine
masks change. The eight spare flops of release 1.1 and the eight of release
1.2 are on the scan chains now (see `Scan`_). The port timing, the Liberty
models and the lane timing report are those of release 1.1 to within the
figures quoted below.

The die rules that change are in `Pixel die and timing generator`_: the
die's limit, a count that restarts in a pause, the request within 200 ns of
an ``idle``, and what a lane reset does to the die's events.

Release 1.1
-----------

Release 1.1 changes the slot scheduler's request rule, and so the link
protocol that the pixel die must keep (section "Requests that cross a grant"
of the interface specification, new in release 1.1). The block now ignores a
request whose CRC word is one of the first two lane words that it decodes
after issuing an event grant, while that grant is unused or its burst is in
progress. With release 1.0, a request that crossed the ``idle`` after a core
reset earned the die an event grant that it had not requested, and an empty
die then left the lane idle until the next row grant.

The change was made on the routed database of release 1.0 with 52 of its
spare cells (run record *ECO W5*). No cell was added, moved, resized or
removed, the pins, outline and clock trees are those of release 1.0 apart
from eight spare flops that joined ``core_clk`` leaves, and the GDS differs
from release 1.0 only on Metal1 to Metal5 and Via1 to Via4. For a metal-only
revision of a chip that already holds release 1.0, only those nine masks
change. The port timing, the Liberty models and the lane timing report are the
same as those of release 1.0 to within the figures quoted below.

The die rules that change are in `Pixel die and timing generator`_: the
request after an ``idle``, a grant that meets a request in progress, the lane
reset that must also reset the die's end of the lane, and how the 900 us are
counted.

Ports and pin timing
--------------------

The full port table is in the *graupel-seq interface* specification, section
"Ports". The block is timed with ``sg13g2_buf_4`` driving each input and 10 fF
on each output. All figures below are at the block's pins.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Ports
     - Edge
     - Timing at the pins
   * - ``laneN_clk``, ``laneN_data[7:0]``, ``laneN_frame``, ``laneN_rst_n``
     - north, Metal2
     - data and frame valid from 1.5 ns before to 1.5 ns after each edge of
       ``laneN_clk`` (DDR, center-aligned)
   * - ``laneN_grant[3:0]``
     - north, Metal2
     - launched on the rising edge of ``laneN_clk``, changes only between
       0.8 ns and 4.5 ns after a rising edge at the clock pin, so it is stable
       from 5.5 ns before each rising edge to 0.8 ns after it
   * - ``out_data[63:0]``, ``out_valid``, ``out_last``
     - south, Metal2
     - output delay 3.3 ns on ``core_clk``, driven from registers
   * - ``out_ready``
     - south, Metal2
     - input delay 3.6 ns on ``core_clk``, into a skid register
   * - ``core_clk``
     - south, Metal2, between ``out_data[31]`` and ``out_data[32]``
     - 137.5 MHz
   * - ``tg_frame_start``, ``tg_us_tick``
     - west, Metal3
     - input delay 2.9 ns on ``core_clk``
   * - ``core_rst_n``
     - west, Metal3
     - asynchronous
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_shift``,
       ``ring_update``, ``ring_out``
     - west, Metal3
     - 16 ns in and out on ``ring_clk``
   * - ``scan_in[8:0]``, ``scan_out[8:0]``, ``scan_en``, ``test_mode``
     - west, Metal3
     - 10 ns in and out at 40 ns in scan shift

The ``core_clk`` port budgets count from the mean clock arrival at the block's
registers, not from the clock pin. When you time the transmitter and the timing
generator against the block, use the Liberty model, which carries the block's
clock latency in its arcs, and deliver ``core_clk`` to those registers with a
matching delay (see `Clocks`_).

The lane and grant figures include nothing of the bond path. Any wire between
the bond field and the block's pins, and the skew inside the die, must fit
inside them. Each input pin of the LEF carries the gate and diffusion areas
that its net reaches inside the block, layer by layer, so the chip router can
check the antenna ratio of the wire that you add.

Supplies and power grid
-----------------------

The block has one supply, ``VDD`` at 1.2 V, and ``VSS``. Its supply pins are
its horizontal TopMetal2 straps, 18 for ``VDD`` and 19 for ``VSS``, 2.2 um
wide at 75.6 um pitch, which run from x 4.8 to 2,235.84 um. Join the chip grid
to them along their length, on TopMetal2 over the straps, or at both ends.
Inside, TopMetal1 straps run vertically, Metal5 straps horizontally over the
logic and the SRAMs, and Metal1 rails along the rows. The SRAMs' ``VDDARRAY!``
is joined to ``VDD`` inside the block.

The block's static drop must stay within 3% on ``VDD`` and on ``VSS``,
measured from its TopMetal2 pins at the power of the sustained workload. On
release 1.2 it is 0.115% (1.375 mV) at 38.94 mW at the typical corner (38.85
mW on release 1.1 and 38.76 mW on release 1.0, in the same run), with every
pin taken as an
ideal supply. The block therefore takes about 0.1% of
the chip's drop budget, and the chip grid must bring the supply to the
block's pins within what is left of it. The drop was not analysed with the
chip's bumps.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Clock
     - Frequency
     - Source
   * - ``core_clk``
     - 137.5 MHz
     - the chip PLL
   * - ``lane0_clk`` .. ``lane3_clk``
     - 100 MHz
     - forwarded by the pixel die with each lane, over a separate bond path
   * - ``ring_clk``
     - 25 MHz at most
     - the chip's configuration controller
   * - all clock pins in scan shift
     - 25 MHz
     - the tester

The clocks are asynchronous to each other, and the block needs no phase relation
between them. Both edges of each lane clock capture data, and its duty cycle
counts against the 1.5 ns windows.

``core_clk`` is built as one tree from its pin in the middle of the south edge.
Its insertion delay at the slow corner is 2.735 ns, against a limit of
3.0 ns, with a skew of 0.490 ns over every register and SRAM clock pin
(``core-skew``). The Liberty models carry the clock latency of each arc at
their corner, so a chip timed with them sees it without further settings. The
models' setup and hold arcs include the block's 5% on-chip-variation derates
and their delay arcs do not, so time them with the same 5% derates as the
block (``views-timing`` compares them with the block's own timing).

Resets
------

Each reset port is active low, asserted asynchronously and released through a
two-flop synchronizer in its domain. Each one resets only its domain, as the
*graupel-seq interface* specification gives in section "Resets". Hold the core
reset low for at least 40 ns and the ring reset for at least 160 ns, four cycles
of the slowest clock each reaches, as a margin over the two synchronizer cycles.
Hold a lane reset low for at least 80 ns, as the specification asks, so that a
grant that the core issued as the reset began reaches the lane while it is
still in reset.

At power-up you can assert every reset while the clocks are stopped, as they
are while the PLL has not locked. Every ``laneN_grant`` then reads ``0000``
while its lane reset is asserted, and ``0011`` once only the core reset is, and
``out_valid`` is 0 before the first clock edge. Start the clocks with the
resets still asserted, and release each reset only while its clock runs, at
least two cycles after the clock starts, because each release passes through a
synchronizer. Keep each lane clock running from the core's release on, or
hold that lane in reset until its clock runs, because the block counts a
lane's wait after a core reset from the issue of its first grant and the die
from taking it. Then release them in this order:

#. ``ring_rst_n``, then shift in the configuration and update the ring.
#. ``core_rst_n``. The core fetches a copy of the shadow register and waits for
   the first two-cycle ``tg_us_tick`` before it issues an event grant or a
   pause.
#. ``lane0_rst_n`` .. ``lane3_rst_n``, together with the die's side of each
   lane, at least two core cycles after ``core_rst_n``, so that the die and the
   block agree on whether the lane counts a wait after the core reset.

Any other order works, but the core then runs on the reset values until the
configuration arrives.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What you see
   * - ``core_rst_n``
     - ``out_valid`` is 0 while the reset is asserted, and all lane grant
       pins read ``0011`` until the first grant after it, ``0000`` while a
       lane's own reset is asserted and, after a lane reset that ends after
       the core's release, until the lane's next grant. Status counters are
       cleared. After release the core fetches the configuration again, and
       issues no event grant until the next two-cycle tick, which can be up
       to 1,024 us away. Window 0 starts at that tick, so window numbers
       start again from 0.
   * - ``laneN_rst_n``
     - ``laneN_grant`` is ``0000``. The lane's unfinished burst and its request
       are dropped. Other lanes and the output stream go on. No word is accepted
       and no grant is sent until the synchronized reset has been released, two
       lane cycles after the pin.
   * - ``ring_rst_n``
     - The chain and the shadow register return to their reset values. The core
       keeps the configuration it has.

A core reset or a lane reset drops the lane's request in the block. Reset the
die's side of the lane with a lane reset, so that the die does not wait on a
request that the block no longer holds. A core reset shows the die ``0011``.

Pixel die and timing generator
------------------------------

The block can store each burst that it grants only if the pixel die keeps these
rules. The full rules are in the *graupel-seq interface* specification, section
"Lane link".

* Start a granted burst within 200 ns of the grant reaching the die's pins, and
  send it at one word per lane cycle with no idle words inside it.
* Send only what the newest grant allows, and use each grant once. A grant is
  new when ``laneN_grant[3]`` has changed.
* Send a request only while holding events with no request outstanding, and
  never inside a burst. After an ``idle`` grant that ends your request, send
  the new request as your next burst (after a granted row segment if one is
  due). Take an event or pause grant as the answer to your request even when
  the request is still being sent. These rules are new in release 1.1
  (section "Requests that cross a grant" of the interface specification).
* Reset the die's end of lane N with ``laneN_rst_n``, so that the die forgets
  its request, any unused grant and a burst in progress. A lane reset while
  the grant already reads ``0000`` shows no change at the grant pins. This
  rule is new in release 1.1.
* Honour pause. After a pause grant, send no event burst and no request, send
  one pause acknowledge once the burst in progress has ended, and resume only
  after an idle or event grant. A row grant during pause is still answered with
  the row segment. Answer a repeated pause grant with one more acknowledge;
  the block repeats a pause grant whose acknowledge it has not decoded.
* Expect an ``idle`` at any time outside a pause. The block sends one to a
  lane that has nothing outstanding for 16 us, and 2 us after a bad burst, so
  that a request lost on the link is sent again.
* Take ``0011`` at the grant pins as a core reset: end your request and your
  900 us count, abandon a burst in progress and drop the events that you
  hold, as at a lane reset. From your first grant after it, count 900 us as
  in a pause, whether or not you hold events, until your next event grant
  or your limit, also after an ``idle``. These rules are new in release 1.5.
* Send each lane's events in time order, and never an event with row 1023.
* Discard the events still held at your limit, 899 to 900 us after you
  launched the header of the first request that was not answered by an event
  grant, through pauses, ``idle`` grants and the requests after them. If the
  lane is paused at that point, start a new count at once, whether or not you
  hold events, and end it at the next event grant or limit. These rules are
  stated for release 1.2 (section "The 900 us limit" of the interface
  specification).
* After an ``idle`` that ends your request, launch the new request's header
  within 20 lane periods (200 ns), as your next burst. A lane reset makes you
  forget your request, drop the events that you hold and end your count; the
  trailer does not mark it. These rules are new in release 1.2.
* If an event grant reaches the die while it holds no events, send no burst
  and no request before the next row grant. A die that keeps the rules above
  does not receive one.
* Never send an event burst with a bad header. It still uses the grant, and its
  events are lost.

This is the same discipline as the column managers' pause in the Pix2PGP core
ASIC integration guide (section "Pause (Back-Pressure)") and its checklist item
on honouring pause (section "Instantiation Checklist").

The timing generator must pulse ``tg_us_tick`` for one ``core_clk`` cycle every
microsecond, and for two cycles in a row in the microsecond in which the die's
10-bit offset returns to 0. Keep the tick within about 50 ns of the die's
microsecond boundary (estimate). A tick that lags the die by more than the
shortest event delay makes fresh events look one epoch old, and a tick that
leads eats the 0.1 us margin of the window close. ``tg_frame_start`` is a
one-cycle pulse at each frame start.

Windows and event packets
-------------------------

Events leave the block in exposure windows, one event packet per window, with
the formats of the *graupel-seq interface* specification, section "Output
stream". Windows are numbered from 0 after each core reset, and each packet
header carries the window's start time in microseconds (bits 27:4). Window 0
starts where the timebase first aligns. Each later window starts at the first
microsecond tick at which the one before has lasted ``WINDOW_US`` and the window
before that has been drained. At sustained load every window therefore lasts
exactly ``WINDOW_US``. While you hold ``out_ready`` low, a window goes on until
its successor's banks are free, so use the start times in the headers rather
than the window numbers to place events in time.

Window w closes ``CLOSE_US`` after window w + 1 starts, or earlier with the
over-occupancy flag when a lane's bank is full. A window's packet is never sent
before the next window has started, so a frame start inside its time span still
reaches its header. Late events are counted in the trailer of the window they
were written into. Those of a burst that fails its CRC are removed with the
burst and not counted.

Each lane's write buffer holds 16 entries (``WB_DEPTH``). With the banks it sets
how long an event storm is absorbed before the block pauses a lane, about 5 us
at the lane's peak rate (estimate). Throughput does not depend on it.

After a long ``out_ready`` stall two complete rows can be waiting, and the
second row packet may follow an event packet. The specification leaves that
order free, so the transmitter must not rely on back-to-back rows.

Configuration ring
------------------

The ring is a 32-bit chain on ``ring_clk``. The register fields and status bits
are in the *graupel-seq interface* specification, section "Configuration ring".

To write the configuration, shift 32 bits with ``ring_shift`` high, bit 0
first, then give one cycle with ``ring_update`` high and ``ring_shift`` low.
``ring_in`` enters bit 31 of the chain and every shift moves the chain one place
toward bit 0, so the first bit sent ends in bit 0. To read the status, make an
update and shift the next 32 bits out, bit 0 first. Each update also copies the
chain into the shadow register. The chain must therefore hold the wanted
configuration at each update, including one made only to read the status. The
usual cycle is to shift in the configuration, update, and read the status while
shifting in the configuration again. Write the reserved bits as 0.

The core takes a new configuration at the next row slot start (``ROW_TIME``,
``LANE_ENABLE``) and the next window start (``WINDOW_US``, ``CLOSE_US``), so a
slot or window in use never changes. A lane that is disabled in ``LANE_ENABLE``
sends no row segment, so while it is disabled every row packet goes out one row
slot late, when a segment of the next row arrives, with that lane flagged. The
last row before row grants stop waits for the next row in the same way. Keep the configuration stable in operation
and change it only by a complete update, in line with the runtime configuration
item of the Pix2PGP core ASIC integration guide (section "Instantiation
Checklist"). Keep ``CLOSE_US`` well below ``WINDOW_US``, because the time
between them is what the merge has to drain a window.

After a ring reset, load the ring again before the next core reset, because the
core fetches its copy from the shadow register.

Scan
----

The block has full scan with nine chains, stitched by place after a first
placement. For shift, hold ``test_mode`` and ``scan_en`` at 1, run all clock
pins at 25 MHz and keep the reset ports high. In test mode the reset
synchronizers are bypassed, so the reset ports drive the flops directly, and
``scan_en`` enables all clock gates. Capture is not a timed mode. In
functional operation tie ``test_mode`` and ``scan_en`` to 0.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 50

   * - Chain
     - Clock
     - Flops
     - Edges
   * - 0 to 3
     - ``lane0_clk`` to ``lane3_clk``
     - 182 each
     - the nine falling-edge capture flops first, then the rising-edge flops,
       so no lockup latch is needed and the scan input is timed from the
       falling edge
   * - 4
     - ``ring_clk``
     - 100
     - rising
   * - 5 to 8
     - ``core_clk``
     - 2,096 each
     - rising

``scan_in[k]`` and ``scan_out[k]`` belong to chain k. The scan outputs change
after the rising edge of the chain's clock, and the lane chains' outputs too,
because the last flop of each is a rising-edge flop. These are the chains of
release 1.8, in all three parts, each stitched by place on its own layout.
Release 1.8 adds 8 flops, two in each lane's scheduler, two on each core chain:
the quiet time and the hold after a count are four and three bits wider, one
10-bit register for the hold that a count's end asks for takes the place of the
restart count and the early count's backdate (11 bits), the early start is kept
in the idle timer in place of a 6-bit copy of the quiet time, and two flags mark
a count that has lost the die's limit. Release 1.7 added 20 flops, the restart
count and the request hold flag of each lane's scheduler, five on each core
chain, and release 1.6 two on each core chain, the seventh bits of the early
count's backdate and hold. Release 1.5 added two flops to each lane chain (the
grant pins' core reset and lane flags) and 35 to each core chain, mostly the
timers of the pause repeat, the recovery ``idle`` and the count that starts
early, and the flush synchronizers. Release 1.2 had 180 and 2,052 flops,
releases 1.0 and 1.1 180 and 2,048. The SRAMs and the spare flops are not on the
chains. ``make scan-flush`` shifts a pattern through every chain of the final
netlist with its chain record, as ``make r15-checks``, ``make grade-checks`` and
``make lp-checks`` run it, and ``scan-flush-bad`` fails with one chain cut.

Spare cells
-----------

The 160 MHz grade holds its own 408 spare cells, made by the same stage on
its own placement and all unused; the rest of this section is about
releases 1.0 to 1.2.

The layout holds 408 spare cells for later metal-only changes, in 68 groups of
six at the free points of a 16 by 10 grid: an ``inv_2``, a ``buf_2``, a
``nand2_1``, a ``nor2_1``, a ``mux2_1`` and an ``sdfrbpq_1`` scan flop, each
group with a ``tiehi`` and a ``tielo`` cell that hold its inputs (the flop's
reset high, every other input low). 28 groups stand in the center column
between the banks and 40 in the lane bands under the north edge. None is in
the channels between the SRAMs or in the keep-out. Each is named
``spare_r<row>_c<column>_<kind>`` (for example ``spare_r3_c07_nand2``, with
kinds ``inv``, ``buf``, ``nand2``, ``nor2``, ``mux2`` and ``flop``), so an
ECO script finds them with ``get_cells spare_*``. They are marked
do-not-touch, sit on no scan chain and are not in the synthesized netlist.
The run record *Spare cells* shows that they leave timing and routing
unchanged within the spread between two placements.

Release 1.1 uses 52 of them, in 16 groups of the lane bands (rows 7 to 9,
columns 3 to 6 and 10 to 14), for the W5 change: per lane four ``mux2``,
four ``nand2``, two ``inv``, one ``nor2`` and two flops (run record *ECO W5*).
Release 1.2 uses 72 more for the V4 change, per lane seven ``mux2``, three
``nand2``, three ``nor2``, two ``buf``, one ``inv`` and two flops, in the lane
bands and the centre column (run record *ECO V4*). Their names are unchanged.
The sixteen flops of both changes hang on ``core_clk`` leaves and the
scheduler's reset nets and are on the scan chains. 284 spares remain, 52 of
them flops, and 24 of the ``mux2``, the kind that both changes used most.

Hand-off views
--------------

``make r15-handoff`` writes the views of the 137.5 MHz part of release 1.8
into ``build/r15/handoff/``, ``make grade-handoff`` those of the 160 MHz grade
into ``build/grade160/handoff/``, and ``make lp-handoff`` those of the
low-power revision into ``build/lp/handoff/``. ``make signoff`` and ``make
release`` write all three after a clean build. Each corner's Liberty model is
written in a session of its own, with only that corner loaded. Each text
view opens with a comment line that names the commit and the time of the
flow run that wrote the routed database, and ``graupel_seq.manifest`` lists
every view with its size and sha256. The run record *Release 1.8* quotes the
manifests. For a 137.5 MHz part use the part's set, for a 160 MHz part the
grade's, and for the low-power 137.5 MHz part the revision's. The views of
releases 1.0 to 1.4 are built at commit ``15c47b1``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``graupel_seq.gds``
     - the block's layout, merged with the SRAM and standard-cell layouts,
       without metal fill
   * - ``graupel_seq.lef``
     - abstract: outline (2,241.02 x 1,400.64 um), signal pins with their
       antenna areas, ``VDD`` and ``VSS`` pins on TopMetal2, and one
       obstruction over the whole block on each layer from Metal1 to
       TopMetal2, which the pins lie inside
   * - ``graupel_seq_slow.lib``, ``graupel_seq_typical.lib``,
       ``graupel_seq_fast.lib``
     - timing model of the block at the slow (1.08 V, 125 C), typical
       (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, each written in a
       session of its own from the routed layout with that corner's SPEF
       below and the functional constraints
   * - ``graupel_seq.v``
     - final Verilog netlist with the scan chains stitched and the spare cells
   * - ``graupel_seq_slow.spef``, ``graupel_seq_typical.spef``,
       ``graupel_seq_fast.spef``
     - parasitics extracted from the routed layout as sign-off extracts
       them, one file a corner: the technology LEF's via resistance, and the
       capacitance of the kit's single extraction model scaled by 1.12 at
       the slow corner, 1.0 at the typical and 0.88 at the fast one (the
       ``*C_UNIT`` of each file). Read each file at its own corner only.
   * - ``graupel_seq_func.sdc``, ``graupel_seq_scan.sdc``
     - constraints for ``func`` and for ``scan``, each written from a session of
       its own, with the port delays resolved against the clock arrivals of
       the tree at the slow corner on its SPEF. They refer to the block's
       internal pins, so use them with the netlist and the SPEF, not with the
       Liberty model.
   * - ``lane_timing.rst``
     - per lane and per bit, the clock arrival at the capture flops and the
       data minus clock delay, at both corners
   * - ``graupel_seq.manifest``
     - every view with its size, sha256, commit and flow run

The fast corner pairs the standard cells at -40 C with the SRAM models at
-55 C, the nearest pair that the PDK provides. The timing models include the
SRAMs from their Liberty models, so arcs through the macros are estimates.

``make check-views`` holds the set to the routed database: the LEF's size
equals the die, every port is a pin on its edge and layer, the supplies are
on TopMetal2, every input pin has antenna areas, every port is in each Liberty
file, the lane data and frame inputs have setup and hold arcs against both
edges of their lane clock, the grants have arcs from the rising edge of theirs
and the ``core_clk`` ports arcs against ``core_clk``. ``make views-timing``
times each Liberty model with the block's port budgets and compares the port
slacks with the block's own timing at its pins. On releases 1.0 to 1.2 they
agree within 5.1 ps at every corner with no driving cell on the inputs, and
the grade's within 4.2 ps. With the ``sg13g2_buf_4`` drivers the model lumps
each input's wire into one pin capacitance, which moves its slacks by up to
31.1 ps on releases 1.0 to 1.2 and by 52.7 ps on the grade's ``scan_in[8]``
at the slow corner (setup lower and hold higher in the model), beyond the
project's tolerance of 50 ps. If your scan inputs are driven that weakly,
time them with the netlist and the SPEF. The reset ports, whose budget
ignores clock latency, cannot be compared and are only printed.

``make views-agreement`` times the netlist, the SPEF of each corner and the
constraints of each mode as a chip team would, and compares every endpoint
with sign-off's slack on the same layout. No endpoint reads more than
19.3 ps better than sign-off on releases 1.0 to 1.2, and 23.2 ps on the
grade, against a limit of 50 ps (run record *Hand-off views against
sign-off*). The largest differences are on port paths at the typical and
fast corners, because the constraints resolve their port budgets at the
slow corner and sign-off resolves them at each corner.

Lane timing report
------------------

``lane_timing.rst`` gives, for each lane at the slow and the fast corner, the
earliest and latest clock arrival over the 18 capture flops and its spread,
and for each bit and edge the data delay from the pin to the flop minus the
clock delay from the clock pin to the flop. The spread must be at most 0.5 ns
and every data minus clock within plus or minus 1.0 ns. A negative value means
that the data reaches its flop sooner than the clock does, so the capture
point moves later inside the 1.5 ns window, and the hold side of the window
shrinks by that much. The hold side column is early data minus late clock,
the setup side column late data minus early clock, both with the 5% derates.
A falling-edge flop counts from the falling edge at the clock pin. Add your
bond path's own skew between a lane's clock and its data to these figures and
keep the sum inside the window.

On release 1.2, on sign-off's parasitics, the spread is 0.130 to 0.134 ns
at the slow corner and 0.052 to 0.053 ns at the fast corner, and data minus
clock lies between -0.271 and -0.034 ns over both corners, as on releases
1.0 and 1.1 within 1 ps. On the grade the spread is 0.122 to 0.144 ns and
0.049 to 0.059 ns, and data minus clock lies between -0.298 and -0.036 ns.

Keep-out
--------

The TSV field for the pixel die's analog supplies sits over the block's north
edge from 55% to 80% of its width from the west edge (x 1,232.56 to 1,792.82 um)
and 20% of its height deep (y 1,120.51 to 1,400.64 um), in the block's
coordinates with the origin at its south-west corner. The block has no cells,
no Metal1 to Metal5 shapes and no Metal5 straps there. Only the block's
TopMetal1 and TopMetal2 straps cross it. Place the TSV field there, and route no
chip signals over the block.

What is left to the chip
------------------------

Release 1.2 passed every check of the sign-off command, in both modes at the
slow, typical and fast corners (run record *Release 1.2*), as releases 1.0
and 1.1 did on their own layouts, and the 160 MHz grade on its own (run
record *Release 1.3*). These are left to you, or rest on estimates:

* Metal fill and the kit's density rules. The GDS has no fill, and density
  was not checked on the block.
* The kit's extra DRC rules. The release bars leave them out at this size.
  On the release 1.0 GDS they did not finish within the sign-off command's
  180 minutes on one core (run record *Release 1.0*). On the release 1.1 and
  1.2 GDS they were run in 500 um tiles on eight threads and finished in 133
  and 145 minutes: on both, 269 of 272 rules are clean, and the 187 markers of
  pSD.d, pSD.d1 and pSD.e all lie on tile borders and do not appear in
  untiled runs of strips around those borders (run records *Release 1.1* and
  *Release 1.2*). No untiled run of the whole block was made. Run them in
  your full-chip DRC.
* The kit's extra DRC rules were not run on the 160 MHz grade's GDS at all.
* The SRAMs are black boxes to DRC and LVS, compared at their pins, and their
  timing rests on the kit's Liberty models.
* The static drop was analysed with ideal supplies at the block's pins, and
  not with the chip's grid or bumps. Dynamic drop and electromigration were
  not analysed.
* The storm absorption of about 5 us per lane, the tick alignment of about
  50 ns and the reset hold of four cycles are margins derived in the plan and
  in these notes.
* Open findings of the reviews (*graupel-seq design review*, rows V7, L7
  and L11). An ``idle`` whose bit 3 is clear reads ``0000``, and a die that
  abandons a request in progress at it leaves a lone header that the block
  counts as a CRC error (V7). An event grant issued as a lane reset begins can reach the
  die after a lane reset shorter than 40 ns (L7); keep the lane reset at
  40 ns or longer, as `Resets`_ asks. The die's count runs from its request,
  not from its oldest event, so a die that gets event grants smaller than its
  backlog one after another for about a millisecond can send events held over
  1,024 us, stamped an epoch late (L11): a die should discard each event
  900 us after it took it. V4 and V5 of release 1.1 are closed in release
  1.2.

The figures taken from the requirements (port timing, clock frequencies, the
200 ns start of a granted burst, the 900 us hold limit and the 3% drop) are
binding.
