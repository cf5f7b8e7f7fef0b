graupel-seq integration notes
=============================

``graupel_seq`` is a hard block of 2,241.02 x 1,400.64 um in IHP SG13G2. It
receives the pixel die's four lanes on its north edge, sends rows and events to
the CSI-2 transmitter on its south edge, and takes the timing generator, the
configuration ring, its core clock and the test ports on its west edge. These
notes tell you how to connect it, clock it, reset it and configure it, and what
the pixel die and the timing generator must guarantee. The ports, registers and
packet formats are specified in the *graupel-seq interface* specification, and
the floorplan and clocking in the *graupel-seq plan*.

The block has been laid out to GDS. Figures measured on the layout of 17:36
(run record *First layouts to GDS*) name that layout. Figures that rest on the
SRAMs' Liberty models and abstract views, and the margins derived in these
notes, are estimates and are marked so.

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
   * - ``laneN_data[7:0]``, ``laneN_frame``
     - north
     - valid from 1.5 ns before to 1.5 ns after each edge of ``laneN_clk``
       (DDR, center-aligned)
   * - ``laneN_grant[3:0]``
     - north
     - launched on the rising edge of ``laneN_clk``, changes only between
       0.8 ns and 4.5 ns after a rising edge at the clock pin, so it is stable
       from 5.5 ns before each rising edge to 0.8 ns after it
   * - ``out_data[63:0]``, ``out_valid``, ``out_last``
     - south
     - output delay 3.3 ns on ``core_clk``, driven from registers
   * - ``out_ready``
     - south
     - input delay 3.6 ns on ``core_clk``, into a skid register
   * - ``tg_frame_start``, ``tg_us_tick``
     - west
     - input delay 2.9 ns on ``core_clk``
   * - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_out``
     - west
     - 16 ns in and out on ``ring_clk``
   * - ``scan_in[8:0]``, ``scan_out[8:0]``, ``scan_en``
     - west
     - 10 ns in and out at 40 ns in scan shift

The ``core_clk`` port budgets count from the mean clock arrival at the block's
registers, not from the clock pin. The block's ``core_clk`` insertion delay is
2.340 ns at the slow corner and 0.976 ns at the fast corner, against a limit of
3.0 ns, and the mean arrival is 2.082 ns at the typical corner (layout of
17:36). When you time the transmitter and the timing generator against the
block, use the Liberty model, which carries the real latency, and deliver
``core_clk`` to those registers with a matching delay.

The lane and grant figures include nothing of the bond path. Any wire between
the bond field and the block's pins, and the skew inside the die, must fit
inside them.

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
     - 25 MHz
     - the chip's configuration controller
   * - all clock pins in scan shift
     - 25 MHz
     - the tester

The clocks are asynchronous to each other, and the block needs no phase relation
between them. Both edges of each lane clock capture data, and its duty cycle
counts against the 1.5 ns windows. Keep the clocks running while a reset is
released, because each release goes through a synchronizer.

Reset sequencing
----------------

Each reset port is active low, asserted asynchronously and released through a
two-flop synchronizer in its domain. Each one resets only its domain, as the
*graupel-seq interface* specification gives in section "Resets". Hold a reset
low for at least four cycles of the slowest clock it reaches (40 ns for the core
and lane resets, 160 ns for the ring reset). That is a margin over the two
synchronizer cycles, not a figure from the specification.

At power-up, assert all resets with the clocks running, then release them in
this order:

#. ``ring_rst_n``, then shift in the configuration and update the ring.
#. ``core_rst_n``. The core fetches a copy of the shadow register and waits for
   the first two-cycle ``tg_us_tick`` before it issues an event grant or a
   pause.
#. ``lane0_rst_n`` .. ``lane3_rst_n``, together with the die's side of each lane.

Any other order works, but the core then runs on the reset values until the
configuration arrives.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What you see
   * - ``core_rst_n``
     - ``out_valid`` is 0 while the reset is asserted, and all lane grants go
       to ``0000``. Status counters are cleared. After release the core
       fetches the configuration again, and issues no event grant until the
       next two-cycle tick, which can be up to 1,024 us away. Window 0 starts
       at that tick, so window numbers start again from 0.
   * - ``laneN_rst_n``
     - ``laneN_grant`` is ``0000``. The lane's unfinished burst and its request
       are dropped. Other lanes and the output stream go on. No word is accepted
       and no grant is sent until the synchronized reset has been released, two
       lane cycles after the pin.
   * - ``ring_rst_n``
     - The chain and the shadow register return to their reset values. The core
       keeps the configuration it has.

A core reset or a lane reset drops the lane's request in the block. Reset the
die's side of the lane with it, so that the die does not wait on a request that
the block no longer holds.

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
  never inside a burst.
* Honour pause. After a pause grant, send no event burst and no request, send
  one pause acknowledge once the burst in progress has ended, and resume only
  after an idle or event grant. A row grant during pause is still answered with
  the row segment.
* Send each lane's events in time order, and never an event with row 1023.
* Discard the events still held when 900 us have passed since the first request
  that was not answered by an event grant, pause included.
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
toward bit 0, so the first bit sent ends in bit 0. To
read the status, make an update and shift the next 32 bits out, bit 0 first.
Each update also copies the chain into the shadow register. The chain must
therefore hold the wanted configuration at each update, including one made only
to read the status. The usual cycle is therefore to shift in the configuration,
update, and read the status while shifting in the configuration again. Write the
reserved bits as 0.

The core takes a new configuration at the next row slot start (``ROW_TIME``,
``LANE_ENABLE``) and the next window start (``WINDOW_US``, ``CLOSE_US``), so a
slot or window in use never changes. Keep the configuration stable in operation
and change it only by a complete update, in line with the runtime configuration
item of the Pix2PGP core ASIC integration guide (section "Instantiation
Checklist"). Keep ``CLOSE_US`` well below ``WINDOW_US``, because the time
between them is what the merge has to drain a window.

After a ring reset, load the ring again before the next core reset, because the
core fetches its copy from the shadow register.

Scan
----

The block has full scan with nine chains, stitched after placement. Chains 0 to
3 are clocked by ``lane0_clk`` to ``lane3_clk``, chain 4 by ``ring_clk`` and
chains 5 to 8 by ``core_clk``. For shift, hold ``test_mode`` and ``scan_en`` at
1, run all clock pins at 25 MHz and keep the reset ports high. In test mode the
reset synchronizers are bypassed, so the reset ports drive the flops directly,
and ``scan_en`` enables all clock gates. The SRAMs are not on the chains.
Capture is not a timed mode. In functional operation tie ``test_mode`` and
``scan_en`` to 0.

Hand-off views
--------------

``make handoff`` writes the views of the final routed database into
``build/handoff/``, and ``make lane-timing`` adds the lane timing report there.
Run ``make lane-timing`` after ``make handoff``, because the hand-off target
clears the folder first. ``make signoff`` runs both in that order, from a clean
build. The views of the layout of 17:36 have been built. That layout is not yet
signed off (see `What is estimated`_).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``graupel_seq.gds``
     - the block's layout, merged with the SRAM and standard-cell layouts
   * - ``graupel_seq.lef``
     - abstract: outline (2,241.02 x 1,400.64 um), signal pins, obstructions
       over the whole block on Metal1 to Metal5 and TopMetal1, ``VDD`` and
       ``VSS`` pins on TopMetal2
   * - ``graupel_seq_slow.lib``, ``graupel_seq_typical.lib``,
       ``graupel_seq_fast.lib``
     - timing model of the block at the slow (1.08 V, 125 C), typical
       (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, from the routed layout
       with its extracted parasitics and the functional constraints
   * - ``graupel_seq.v``
     - final Verilog netlist with the scan chains stitched
   * - ``graupel_seq_slow.spef``, ``graupel_seq_typical.spef``,
       ``graupel_seq_fast.spef``
     - parasitics extracted from the routed layout, one file a corner. The
       kit's extraction rules hold one model, so the three carry the same
       resistance and capacitance.
   * - ``graupel_seq_func.sdc``, ``graupel_seq_scan.sdc``
     - constraints for ``func`` and for ``scan``, each written from a session of
       its own, with the port delays resolved against the clock arrivals of the
       tree
   * - ``lane_timing.rst``
     - per lane and per bit, the clock arrival spread over the capture flops and
       the data minus clock delay, at both corners

The fast corner pairs the standard cells at -40 C with the SRAM models at
-55 C, the nearest pair that the PDK provides. The timing models include the
SRAMs from their Liberty models, so arcs through the macros are estimates.

On the layout of 17:36 the lane timing report reads a capture clock spread of
0.118 to 0.142 ns at the slow corner and 0.049 to 0.059 ns at the fast corner,
against 0.5 ns, and data less clock between -0.327 and -0.039 ns over both
corners, against plus or minus 1.0 ns. Sign-off's timing on that layout met
setup with +0.412 ns at the slow corner and hold with +0.119 ns at the fast
corner.

Power grid
----------

The block's supply pins are its horizontal TopMetal2 straps, ``VDD`` and
``VSS`` (2.2 um wide at 75.6 um pitch). Connect the chip grid to them along
their length. Inside, TopMetal1 straps run vertically, Metal5 straps
horizontally over the logic and the SRAMs, and Metal1 rails along the rows. The
SRAMs' ``VDDARRAY!`` is joined to ``VDD`` inside the block.

The block's static drop must stay within 3% on ``VDD`` and on ``VSS``, measured
from its TopMetal2 pins at the sustained workload. The drop of the chip grid up
to those pins adds to it. Give your grid a share of the chip's budget of its
own. The block's power and static IR drop have not been checked yet.

Keep-out
--------

The TSV field for the pixel die's analog supplies sits over the block's north
edge from 55% to 80% of its width from the west edge (x 1,232.56 to 1,792.82 um)
and 20% of its height deep (y 1,120.51 to 1,400.64 um), in the block's
coordinates with the origin at its south-west corner. The block has no cells,
no Metal1 to Metal5 shapes and no Metal5 straps there. Only the block's
TopMetal1 and TopMetal2 straps cross it. Place the TSV field there, and route no
chip signals over the block.

What is estimated
-----------------

The outline, the pins and the keep-out are as built and are frozen at RTL
freeze. The block is not yet signed off. On the layout of 17:36 the layout and
timing checks passed and LVS passed with the SRAMs compared at their pins, but
DRC with the kit's extra rules did not finish, and power, static IR drop, gate
simulation and the crossings check were not run on it (run record *First
layouts to GDS*). Until it passes, these are estimates:

* timing through the SRAMs, in the slacks and in the Liberty models, which
  rests on the SRAMs' Liberty models and abstract views
* the static drop, which has not been analysed
* the storm absorption of about 5 us per lane
* the tick alignment of about 50 ns and the reset hold of four cycles, which are
  margins derived in the plan and in these notes

The figures taken from the requirements (port timing, clock frequencies, the
200 ns start of a granted burst, the 900 us hold limit and the 3% drop) are
binding.
