graupel-seq integration notes
=============================

``graupel_seq`` is a hard block of about 2,200 x 1,375 um in IHP SG13G2. It
receives the pixel die's four lanes on its north edge, sends rows and events to
the CSI-2 transmitter on its south edge, and takes the timing generator, the
configuration ring, its core clock and the test ports on its west edge. These
notes tell you how to connect it, clock it, reset it and configure it, and what
the pixel die and the timing generator must guarantee. The ports, registers and
packet formats are specified in the *graupel-seq interface* specification, and
the floorplan and clocking in the *graupel-seq plan*.

No layout run has been made yet. Sizes, latencies and timing figures below that
do not come from the requirements are estimates and are marked so.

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
registers, not from the clock pin. The block's ``core_clk`` insertion is at most
3.0 ns at the slow corner. When you time the transmitter and the timing
generator against the block, use the Liberty model, which carries the real
latency, and deliver ``core_clk`` to those registers with a matching delay.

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
   the first two-cycle ``tg_us_tick`` before it issues an event grant.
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
       next two-cycle tick, which can be up to 1,024 us away.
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

Configuration ring
------------------

The ring is a 32-bit chain on ``ring_clk``. The register fields and status bits
are in the *graupel-seq interface* specification, section "Configuration ring".

To write the configuration, shift 32 bits with ``ring_shift`` high, bit 31
first, then give one cycle with ``ring_update`` high and ``ring_shift`` low. To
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

The Makefile builds the views from the signed-off database into
``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - the block's layout, merged with the SRAM and standard-cell layouts
   * - LEF
     - outline, pins, obstructions on Metal1 to Metal5 over the whole block,
       ``VDD`` and ``VSS`` pins on TopMetal2
   * - Liberty
     - timing model of the block at the slow (1.08 V, 125 C), typical
       (1.20 V, 25 C) and fast (1.32 V) corners
   * - netlist
     - final Verilog netlist with scan stitched
   * - SPEF
     - parasitics extracted from the routed layout, maximum and minimum RC
   * - SDC
     - constraints for ``func`` and for ``scan``
   * - lane timing report
     - per lane and per bit, the clock arrival spread over the capture flops and
       the data minus clock delay, at both corners

The fast corner pairs the standard cells at -40 C with the SRAM models at
-55 C, the nearest pair that the PDK provides.

Power grid
----------

The block's supply pins are its horizontal TopMetal2 straps, ``VDD`` and
``VSS``. Connect the chip grid to them along their length. Inside, TopMetal1
straps run vertically, Metal5 straps horizontally over the logic and the SRAMs,
and Metal1 rails along the rows. The SRAMs' ``VDDARRAY!`` is joined to ``VDD``
inside the block.

The block's static drop stays within 3% on ``VDD`` and on ``VSS``, measured from
its TopMetal2 pins at the sustained workload. The drop of the chip grid up to
those pins adds to it. Give your grid a share of the chip's budget of its own.

Keep-out
--------

The TSV field for the pixel die's analog supplies sits over the block's north
edge from 55% to 80% of its width from the west edge (x 1,210 to 1,760 um) and
20% of its height deep (y 1,100 to 1,375 um). The block has no cells, no Metal1
to Metal5 shapes and no Metal5 straps there. Only the block's TopMetal1 and
TopMetal2 straps cross it. Place the TSV field there, and route no chip signals
over the block.

What is estimated
-----------------

Until the block passes sign-off, these are estimates:

* the outline, which is fixed after the first synthesis and frozen at RTL
  freeze, and with it the coordinates in these notes
* the cell count (about 31,000) and the cell area (about 0.62 mm2)
* the ``core_clk`` insertion and the latency in the Liberty model
* the grant output delay and the lane capture figures, until the lane timing
  report has been produced
* the tick alignment of about 50 ns and the reset hold of four cycles, which are
  margins derived in the plan and in these notes

The figures taken from the requirements (port timing, clock frequencies, the
200 ns start of a granted burst, the 900 us hold limit and the 3% drop) are
binding.
