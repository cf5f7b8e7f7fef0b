# graupel-seq

graupel-seq is the frame-and-event readout sequencer of a stacked event-vision
sensor. It receives four source-synchronous DDR lanes from the pixel die,
checks each burst's CRC-16, grants rows their fixed shutter slot and event
bursts the gaps, stamps every event with a 24-bit time, stores it in one of
eight two-port banks by exposure window, merges each closed window in
timestamp order at one event per cycle, and sends rows and events to the
CSI-2 transmitter on a 64-bit valid/ready stream. It is one flat level,
`graupel_seq`, in IHP SG13G2 at 137.5 MHz, with ten SRAM macros.

![Routed layout of the 137.5 MHz part of release 1.8](runs/r18-layout.png)

The picture shows the routed layout of the 137.5 MHz part of release 1.8.
The 160 MHz grade and the low-power revision are laid out on the same die,
pins and macro places ([runs/release-1.8.rst](runs/release-1.8.rst)).

## Status

Release 1.8 mends the rest of review row N10: the hold after a 900 us count
now covers the die's limit however often the count started again in one
pause, and the early count after that hold still ends before the die's
limit. It lays out again each part that is still delivered: the 137.5 MHz
part (`signoff/graupel_seq.toml`), the 160 MHz grade
(`signoff/graupel_seq_160.toml`) and the low-power revision
(`signoff/graupel_seq_lp.toml`), each from its own synthesis on release
1.2's die, pins, pin order, macro places and power grid, with the flow of
release 1.7 and one new step of the routed ECO for early SRAM clock pins
([runs/release-1.8.rst](runs/release-1.8.rst)).

`make release` on a clean clone of commit `9a513fa` (26 December, 04:08 to
06:04) gave SIGNOFF PASS under the release bars for all three
configurations, and every check of the project passed beside it, each
failing twin failing as it must
([runs/release-1.8.rst](runs/release-1.8.rst)). Each part meets every target
in the table under "Targets and results", as the release 1.7 layouts did.
Figures in this section are of that run unless they name another. `.ci/run`
passed on a clean clone of commit `69bd650` with an empty `HOME` (06:08 to
07:00); the commits after `9a513fa` change documents and records only.
What stays open is listed under "Still open".

### Release 1.8

- N10, the rest: each restart of a count in a pause puts the die's limit up
  to 2.2 us further behind the block's end, and release 1.7 grew the hold
  after a count by three ticks a restart only up to 15 restarts, which
  covered the die's limit through 21. The lane stays paused for as long as
  `out_ready` stays low, so the hold now grows without a fixed count: after
  a count that ends outside a pause it lasts at most 903 ticks, longer than
  any count of the die, so it covers the die's limit for any number of
  restarts. In a pause the hold may last at most 876 ticks, so that the
  `idle` that ends the pause can come; a count whose hold would be longer
  (after 291 restarts, about 262 ms) is marked lost, and the `idle` that
  ends the pause ends it, with the 903-tick hold after it and the trailer's
  mark at that hold's end.
- The early count after such a hold: a request that the die sent after its
  limit in the hold answers the lane's next `idle` and starts a count
  backdated by the quiet time, which stopped at 63 ticks. The quiet time is
  now 10 bits and starts again, from at most 16 ticks, at the end of a count
  outside a pause, so the backdate is never less than the request's age; a
  lane whose quiet time passes 893 ticks gets no `idle`, since no count could
  then start early enough.
- Tests: the pauselimit cases of `stall` add 26 limits in one pause on
  lane 2: on the release 1.7 RTL that case stops at an event grant without a
  request after the die's limit. Each pause case now also fails when the
  `idle` that ends the pause comes more than k + 8 us after the die's last
  of k limits, a hold longer than the restarts ask for; with the 26-limit
  case after lane 2's three-limit case, this catches a hold that starts from
  the previous count's (control mutant 99 of the draw). A hold probe bench
  (`make r15-hold-probe`, `grade-hold-probe`, `lp-hold-probe`) runs two long
  cases that the sign-off runs cannot hold: holdbackdate, 100 restarts and a
  request ignored in the 306-tick hold, whose early count must end before
  the die's limit (219 ticks before it at 7.2727 ns, 223 at
  6.25 ns; 36 ticks after it with the quiet time stopping at 63; the release
  1.7 RTL takes the request at once), and lostlimit, 300 limits in one
  pause. The planted faults `*_n10_hold_stops_at_51` (caught by `stall`) and
  `*_n10_quiet_stops_at_63` (caught by the hold probe) take each part of the
  mend back in every configuration.
- Layout: the three parts are laid out again from synthesis with the flow
  of release 1.7 and one new step in the routed ECO
  (`tools/sram_clock_eco.tcl`): an SRAM clock pin that comes more than
  0.57 ns before the latest register clock pin gets a buffer of its own, a
  read pin only while its read paths keep 0.15 ns of setup slack. The tree
  hangs SRAM pins one cell ahead of the registers, and on the new layouts
  without the step the part's and the grade's `core_clk` skew came to
  0.609 and 0.647 ns (target 0.6). The step delays 8 pins of the part and
  8 of the grade, none of the revision's. Utilization at the floorplan is
  52.93%, 52.90% and 52.32% (52% +- 1).

### Release 1.7

- N10, a request between the end of the block's count and the die's limit:
  after a core reset, and in a count restarted in a pause that has since
  ended, the die counts with no request, so it may request after the
  block's count has ended and before its own limit, which ends that
  request. The block took such a request as a new one, and a row slot could
  put its event grant after the die's limit. When a count now ends outside
  a pause with no request held, the scheduler ignores every request that it
  decodes in the hold after it, and drops a request decoded in the count's
  last cycle unless it grants it there; a die that requested after its
  limit gets the lane's next `idle` and requests again. Each restart in a
  pause puts the die's limit up to 2.2 us further behind the block's end,
  so the hold after a count grows by three ticks per restart (up to 15
  restarts in release 1.7; release 1.8 lifts that bound).
- Tests: the resetlimit case ends `resets` and the pauselimit cases end
  `stall` (`+test=resetlimit`, `+test=pauselimit`). Each places the die's
  limit 0.15 us before a row slot and gives the die one event 0.48 us
  before it: on all four lanes at once after a core reset, and in a pause
  that has ended, on lane 3 with one limit in the pause and on each lane in
  turn with three. On the release 1.6 RTL each stops at an event grant
  without a request about 2.3 us after the limit, and without the hold's
  growth the three-limit case does; the planted faults
  `*_n10_request_taken_in_hold` and `*_n10_hold_not_grown` of every
  configuration take each part back. The turnaround check sets aside
  requests decoded in such a hold, as the interface specification now
  asks.

### Release 1.6

- K6, lane held in reset across the core's release: the core reset no
  longer clears the core's copy of a lane's flush. While the core is in
  reset the copy's second stage is loaded from the raw flush, so a lane
  that is still in reset at the core's release is flushed from the core's
  first cycle and gets no row grant in the slot that starts then. The
  scheduler issues no grant to a lane while the core sees its flush, and a
  lane in reset does not count as quiet. Before, such a lane could show a
  row grant after its own release whose segment the block refused.
- N1: every `idle` after a count waits six ticks, so an `idle` for a request
  lost after a resume no longer comes before the die's limit. N3: the early
  count's backdate and hold are seven bits wide. N11: a lane reset ends the
  hold that a wait restarted in a pause sets.
- The interface specification asks for lane resets of at least 80 ns, for
  each reset to be released at least two cycles after its clock starts and
  for lane clocks to run from the core's release (N5, N6, N7), and states
  the time without grants around a lane reset, the die's count through the
  `idle` after a core reset and the `0011` after a lane reset inside a core
  reset (N4, N8, N9). The review table holds rows N1 to N14 with their fixes
  or the reason for none.
- Tests: the heldlanes and stalehold cases end `resets`, and the resumelost
  case ends `crc` (`+test=heldlanes`, `+test=stalehold`,
  `+test=resumelost`). Each fails on the RTL without its mend, and the
  planted faults K6, N1 and N11 of every configuration take each mend back.
  The resumelost case also bounds the first `idle` after the resume to at
  least 2.86 us after the die's limit, which the idle hold after a count
  gives, so that a slot start that keeps an early `idle` back past the
  limit does not hide a missing hold.
- Layout: the grade takes the port buffers and the tree builder's slew aim
  of the other two parts, and its capture offset leaves out capture
  registers that already come 0.25 ns behind their macros. The capture
  nudge follows a grant pin through up to four cells, since timing repair
  can put inverters in front of the grant gates. The grade and the
  low-power revision hold their port buffers in place from the clock tree
  on, and the revision's clock hook gives the registers within 0.2 ns of the
  latest clock drive 4 tree cells in place of weaker ones
  (`flow/late_clock_stage.tcl`), which takes its insertion from 3.016 to
  2.602 ns.

### Release 1.5

- K1, pause acknowledge lost on the link: a pause grant whose acknowledge
  has not been decoded 16 `tg_us_tick` ticks later is sent again, and the
  die answers each pause grant with one acknowledge. Before, the lane stayed
  paused until a reset, and its die reached its 900 us limit every 900 us.
- K2, request lost on the link: a lane with nothing outstanding at the
  block gets an `idle` after 16 quiet ticks, or 2 after a bad burst, which
  ends the die's request, and the die requests again. A request that answers
  such an `idle` starts the hold timer early by the quiet ticks plus 2, so
  the block still ends its count before the die's limit when the lost
  request began the die's count, and every `idle` after such a count waits
  the quiet ticks plus 10. Before, the die lost up to 900 us of events with
  no mark.
- K3, lane flush: the core takes each lane's flush through a two-flop
  synchronizer, so every register that takes it changes on `core_clk`
  edges. Only the lane FIFO's read pointer and the decoder's word valid flop
  keep the raw flush, which clears them on every edge while it is held.
  `make flush-fanout` proves this on the RTL with register enables as
  multiplexers, as the low-power revision's inferred gates take them, and
  `make flush-fanout-bad` fails on release 1.2's RTL at 208 endpoints, the
  write buffer's count, write index and gate enables among them (review row
  Q9 is closed with it).
- K4, core reset (review rows V11 and L8): the grant pins read `0011`, a
  code that no grant uses, from a core reset until the first grant or a
  lane reset. The die must take it as a core reset: end its request and its
  900 us count, abandon a burst in progress and drop its events. From its
  first grant after that it counts as in a pause, and the block counts the
  same wait from the issue of that grant, so each limit after a core reset
  is marked in the next trailer. This changes what the die must do; the
  interface specification (sections "Grants", "The 900 us limit" and
  "Resets") and the integration notes state it.
- K5: the shadow register's crossing reason states the timing that keeps it
  stable, in place of an acknowledge that does not exist.
- Tests: the release's testbench patch (`eco/r15/bench.patch`) damages words
  between the die models and the pins with the dies unaware, a CRC word bit
  or a header's `H` flag, and `crc` and `resets` go on with those link
  cases and with core resets before a die's limit (`+test=link` and
  `+test=corewait` run them alone). One link case loses a request on a
  quiet lane and holds the lane paused past the end of the block's early
  count, so that the `idle` hold after it decides the outcome. Each case
  fails on release 1.2's RTL and passes on release 1.5's, at 7.2727 and at
  6.25 ns, and five new planted faults that take back K1, K2 and K4 are
  caught ([tb/README.rst](tb/README.rst) and the patch's own copy of it).
- Layout: the 137.5 MHz part uses the low-power revision's flow without its
  clock gates. Bits 1:0 of each grant pin now leave through gates from the
  grant flop and two flags, so the capture band takes those gates and
  flops, and the floorplan check follows them; an SRAM clock pin more than
  160 um from every feed net of the tree gets a buffer of its own; and every
  scan chain ends on a flop with a reset, so that each scan output reads 0
  in reset.

Releases 1.0 to 1.4 remain as records with faults K1 to K4 and V11 (L8
from release 1.2 on). Their layouts, the ECO scripts of releases 1.1 and
1.2 (`flow/eco.mk`, `flow/eco_v4.mk`, `flow/eco_*.tcl`), the power and
hold records of release 1.4 and the by-hand extra DRC runs stay in the tree
outside `make signoff` and CI; `make release` at commit `15c47b1` builds
them.

### Still open

- No fix, with the reason in the review table: N2 (a lost request on a lane
  out of `LANE_ENABLE`, or lost together with its burst header, is not
  recovered in time), N12 (a lane reset between the block's end of a count
  and the die's limit leaves the mark), N13 (the raw flush into the
  decoder's word valid flop). No run covers N3, N5, N8, N9 or N14: no lane
  reset near the 80 ns that the specification asks for, no quiet time of 54
  ticks or more, no lane reset inside a core reset.
- Thin margins on the release 1.8 layouts: the grade's setup slack is
  +0.073 ns at 6.25 ns, since the SRAM clock step delayed two read clock
  pins with 0.21 and 0.26 ns of read slack; `core_clk` skew is 0.561 and
  0.564 ns on the part and the grade (target 0.6 ns) only with that step;
  utilization at the floorplan is 52.93% and 52.90% (at most 53%); the
  part's hold slack is +0.107 ns (scan mode, fast corner).
- After a pause of more than about 262 ms (a count marked lost), or a hold
  after a count of more than 877 ticks, a lane gets no `idle` for a request
  that its die sent in that hold: the die discards those events at its
  limit, and no trailer marks that discard, since the block ran no count for
  it. The interface specification states this; it breaks the rule that
  every discard is marked for such pauses only. After `out_ready` returns,
  the `idle` that ends a pause waits for the hold after the count's last
  restart, 3 us more for each restart in that pause, up to 876 us.
- The long-hold cases (holdbackdate, lostlimit) run in the hold probe bench
  only, a project target, because they take 3 to 8 ms of simulated time;
  the sign-off command's coverage and mutant checks do not run them, so the
  lost count, the 903-tick bound and the 893-tick quiet bound are reached by
  no run that those checks make. The holdbackdate case holds `out_ready` low
  over the end of the block's count, so that the trailer that marks it
  follows the die's limit: the testbench's model takes a mark that comes
  more than 50 us before the die's discard as false, and after 100 restarts
  the block's end comes about 200 us before it, as the specification allows.
- A request that the block ignores in the hold after a count waits for the
  lane's next `idle`, so a die that gets an event just after such a limit
  sends its events up to about 25 us later than before. The testbench sets
  such requests aside from the turnaround check by a window that it derives
  from the die's limits (0.7 to 3.2 us before each, 2.2 us more per
  restart, up to 900 us after a count marked lost), not from the block's
  own count. The N10 cases run with dies that count microsecond boundaries
  only.
- The power check leaves out glitch power, the slow and fast corners and
  shift mode, in which every clock gate of the low-power revision is open.
- A count that starts early after a recovery `idle` (K2) can end, and its
  limit be marked, up to q + 5 us before the die's limit, also when no
  request was lost and the die simply requested right after the `idle`.
  The interface specification states this; a die's discard then follows
  its mark by that much.
- If a lane reset is released within two core cycles of `core_rst_n`, the
  die and the block can differ on whether the lane's wait after the core
  reset is counted; the interface specification and the integration notes
  ask for the two releases to be kept apart.
- V7 stays open: an `idle` whose bit 3 is clear reads `0000`, and a die that
  is sending a request at that moment abandons it, which the block counts as
  a CRC error. The recovery `idle` of K2 makes such idles more frequent on
  quiet lanes. L7 (a grant issued as a lane reset begins, covered by the
  80 ns lane reset that the specification asks for, N5) and L11 (a die that
  gets grants smaller than its backlog for about a millisecond can send
  events older than 1,024 us) are open as before.
- No run checks the room before the next row slot for a repeated pause
  grant, the hold of recovery idles in the last four ticks of a count, or an
  early count after a bad burst, whose quiet count starts at 14.
  In the resumelost case the first `idle` after the resume now comes
  3.38 us after the die's limit at 7.2727 ns (bound 2.86 us): the die's
  next request falls in the hold after the count and is ended by that
  `idle` (run of `+test=crc` on the release's copy, 24 December).
  K3 has no planted fault in the sign-off command's fault list, because a
  zero-delay testbench cannot show the race; the flush fan-out check and its
  failing case on release 1.2's RTL stand in. The check judges the RTL with
  register enables as multiplexers, not the low-power revision's netlist
  with its inferred gates.
- The protocol models in `model/` still describe the link of release 1.2;
  the repeated pause, the recovery `idle`, the `0011` of a core reset, the
  grant rules of release 1.6, the request hold of release 1.7 and the hold
  bounds and lost count of release 1.8 are not modelled.
- The hand-off constraints are one file a mode, with the port budgets
  resolved at the slow corner, so at the typical and fast corners some port
  paths of the views read better than sign-off (limit 50 ps, `views-agreement`).
- Two of the 30 mutants of the release 1.8 draw (`us_tick` and the output
  of lane 3's read-pointer synchronizer never reset, 5 and 27) and control
  mutant 102 (lane 3 bank 0's time-high value loaded in every cycle)
  survive in every configuration; no input that the specification allows
  can show them (W2). Control mutant 104 is proved equivalent. The draw's
  control mutant 99, which keeps lane 2's hold register from starting again
  at 6 after a count, survived the CI run of `959f857`; the 26-limit pause
  case on lane 2 after that lane's three-limit case, with its bound on the
  `idle` that ends the pause, catches it (`stall`, release run of
  `9a513fa`). Release 1.7's draw held a control mutant that kept lane 0's
  restart count at zero, which survived until the N10 pause cases ran on
  every lane. The draw on release
  1.5's RTL held a control mutant that took the early count's `idle` hold
  out of lane 3's scheduler and survived, because the early-count case of
  `crc` runs on lane 0 alone; later draws do not hold it, and no case on
  another lane was added.
- The twelve runs take 62.8 s of simulation together under the sign-off
  command's bench check in the release run of the part (71.1 s for the
  grade, 60.5 s for the revision), over the 40 s that its help advises, so
  its gate-level and mutant checks take longer (about an hour each in that
  run); release 1.7 took 34.1 s. The 26-limit pause case adds about 0.8 ms
  of simulated time to `stall`.
- The grade's RTL serves 6.25 ns only; at 7.2727 ns its guards are too long
  for the testbench's turnaround check.
- The kit's extra DRC rules, which the release bars leave out at this size,
  were not run on release 1.6's GDS; on earlier releases they ran only in
  tiles, by hand (`make grade-extra-rules` and the like at commit `15c47b1`).
  Density and metal fill were not run, and are left to the chip. The SRAMs
  are black boxes to DRC and LVS, and SRAM timing rests on the kit's
  Liberty views. The IR drop was analysed with ideal supplies at the
  block's pins.

## Targets and results

The 137.5 MHz part and the low-power revision are held to the limits of
`signoff/graupel_seq.limits.toml` and `signoff/graupel_seq_lp.limits.toml`,
and the grade to `signoff/graupel_seq_160.limits.toml`, which differs in the
period (6.25 ns), the setup uncertainty (0.1875 ns) and the row goal. All
figures are from the release run of commit `9a513fa` (26 December, 04:08 to
06:04).

| Target | Limit | 137.5 MHz part | 160 MHz grade | Low-power revision | Source |
|---|---|---|---|---|---|
| setup slack, `func` and `scan`, slow corner | >= 0 | +0.433 ns (`func`), +6.567 ns (`scan`) | +0.073 ns (`func`), +6.321 ns (`scan`) | +0.545 ns (`func`), +6.453 ns (`scan`) | release run |
| hold slack, every mode and corner, removal included | >= 0 | +0.107 ns (`scan`, fast corner) | +0.139 ns (`func`, fast corner) | +0.118 ns (`func`, fast corner) | release run |
| `core_clk` skew, register and SRAM clock pins, slow corner | <= 0.6 ns | 0.561 ns | 0.564 ns | 0.417 ns | `core-skew` |
| `core_clk` insertion delay, slow corner | <= 3.0 ns | 2.675 ns | 2.679 ns | 2.738 ns | `core-skew` |
| lane port skew from the domain's mean, slow corner | <= 0.5 ns | 0.418 to 0.461 ns | 0.431 to 0.441 ns | 0.430 to 0.441 ns | release run |
| lane capture clock spread, slow and fast corner | <= 0.5 ns | 0.123 to 0.136 ns, 0.051 to 0.055 ns | 0.122 to 0.138 ns, 0.051 to 0.056 ns | 0.123 to 0.132 ns, 0.051 to 0.054 ns | `lane-timing` |
| lane data less clock delay, every bit, slow and fast corner | within +-1.0 ns | -0.297 to -0.089 ns, -0.118 to -0.038 ns | -0.306 to -0.085 ns, -0.120 to -0.036 ns | -0.274 to -0.082 ns, -0.111 to -0.036 ns | `lane-timing` |
| grant turnaround, every uncontended request | <= 160 ns | 102.5 ns | 82.5 ns | 102.5 ns | testbench `workload` |
| events per 1,000 core cycles | >= 500 | 505.0 | 505.0 | 505.0 | testbench `workload` |
| core cycles between row packets | <= 1591.4 (grade: 1851.8) | 1590.8 | 1844.3 | 1590.8 | testbench `workload` |
| power, `workload` run, typical corner | grade and part: none; revision: <= 32.0 mW in 20 to 145 us | 38.13 mW | 43.54 mW | 29.18 mW in the window | release run, `goals` |
| static IR drop per rail | <= 3% | 0.107% | 0.098% | 0.104% | release run |
| die area | 3,123,000 to 3,155,000 um2 | 3,138,862 um2 | the same die | the same die | release run |
| ports, pins, pin order, outline of release 1.2 | unchanged | unchanged | unchanged | unchanged | release run, `frozen` |
| utilization at the floorplan | 52% +- 1 | 52.93% | 52.90% | 52.32% | `cell-count` |
| cells | 31,000 planned, at most 46,500 | 27,839 | 27,783 | 24,167 | `cell-count` |
| scan chains | every flop on a chain | 182 x 4, 100, 2,096 x 4 | the same | the same | `scan-flush` |
| input port buffers within 50 um of their pins | every input but the clocks | 45.5 um farthest | 42.7 um farthest | 39.3 um farthest | `port-buffers` |
| DRC, LVS, antennas, router markers | none | none | none | none | release run |
| line and branch coverage | >= 90% | 99.1% and 98.2% | 99.1% and 98.2% | 99.1% and 98.2% | release run |
| mutants caught, all and control | >= 85%, >= 70% | 93.3%, 95% | 93.3%, 95% | 93.3%, 95% | release run |
| review faults caught | every one | 22 of 22 | 23 of 23 | 22 of 22 | release run |
| raw lane flush, every endpoint | forced while held | 9 bits a lane, all forced | the same RTL | the same RTL | `flush-fanout` |
| Liberty model against the block, every port | within 20 ps | within 3.2 ps | within 5.4 ps | within 9.4 ps | `views-timing` |
| the same with the constraints' driving cells | within 50 ps | within 8.6 ps | within 6.5 ps | within 9.0 ps | `views-timing` |
| hand-off views against sign-off, every endpoint, optimistic side | within 50 ps | +23.8 ps | +8.5 ps | +12.7 ps | `views-agreement` |

The targets marked with the project's checks (`core-skew`, `lane-timing`,
`cell-count`, `flush-fanout`, `views-timing`, `views-agreement`) are
measured by scripts in [scripts/](scripts/README.rst), which the sign-off
command does not replace; `make signoff` and `make release` run them beside
it, and `views-agreement` after it. The clock and view checks read the final
layouts' parasitics at sign-off's resistance and capacitance, one file a
corner.


## Using the repository

You need the installed `signoff` command, which is the project's sign-off and
judges every check listed above, plus the synthesis, place-and-route,
simulation and equivalence tools that [tools/README.rst](tools/README.rst)
names with their versions, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator
and the IHP SG13G2 PDK in `$PDK_ROOT`. Make `build/` a link to a folder with
room for about 15 GB before you start.

| Command | What it does |
|---|---|
| `make ci` | the test command, in four groups side by side: the 137.5 MHz part's lock, design file, testbench, coverage and mutants under the sign-off command, then the grade's and the low-power revision's lock, design file and testbench; the part's synthesis and placement, the floorplan and scan rule check and its failing case, the early sign-off on the placed layout and equivalence of the placed netlist with the RTL; the part's credit, limit probe, flush probe and hold probe benches and the grade's, with their failing cases, and the flush fan-out check with its failing case on release 1.2's RTL; the low-power revision's RTL against the part's, and its synthesis, placement and equivalence of its placed netlist with its RTL |
| `make signoff` | the three parts of release 1.8 from a clean build with release 1.0's floorplan, their hand-off views, the sign-off command on the three configurations side by side, and the project's own checks on each layout |
| `make release` | the same under the sign-off command's release bars |
| `make r15-sources`, `make r15-bench`, `make r15-bench-credit` | the 137.5 MHz part's copy of the RTL and testbench in `build/r15/src` (the patches of releases 1.1, 1.2 and 1.5 to 1.8), and its testbench runs, alone or with the credit probe |
| `make r15-gds`, `make r15-handoff` | the 137.5 MHz part from synthesis to GDS in `build/r15/flow`, on release 1.2's die and pins, and its hand-off views in `build/r15/handoff/` |
| `make r15-checks`, `make r15-equivalence`, `make r15-paths`, `make r15-picture`, `make r15-port-buffers` | the project's checks on the part's layout, equivalence of its final netlist with its RTL, its worst paths by class, its layout picture, and one buffer beside every input pin |
| `make r15-limit-probe`, `make r15-flush-probe` | the limit cases with the probe that reads the scheduler, and the `resets` run with the probe that reads the aligner; the `-bad` twins move the placed ticks or lane resets and must fail |
| `make r15-hold-probe`, `make grade-hold-probe`, `make lp-hold-probe` | the longhold run (holdbackdate and lostlimit) with the probe that reads each count's ticks when a request starts it; the `-bad` twins take the die's limit 300 ticks early and must fail, and the `-again` targets rebuild the probe bench for the planted faults |
| `make flush-fanout`, `make flush-fanout-bad` | every endpoint of each lane's raw flush forced by it, on the part's RTL (`FANOUT_SRC` names another copy), and the same on release 1.2's RTL, which must fail |
| `make grade-sources`, `make grade-bench`, `make grade-bench-credit` | the 160 MHz grade's copy of the RTL and testbench in `build/grade160/src` (the patches of releases 1.1 and 1.2, [eco/g160](eco/g160) and releases 1.5 to 1.8), and its testbench runs at 6.25 ns, alone or with the credit probe |
| `make grade-limit-probe`, `make grade-flush-probe` | the grade's limit cases and `resets` run with their probes, and their `-bad` twins, which must fail |
| `make grade-gds`, `make grade-handoff` | the grade from synthesis to GDS in `build/grade160/flow`, and its hand-off views in `build/grade160/handoff/` |
| `make grade-checks`, `make grade-equivalence`, `make grade-paths`, `make grade-picture` | the project's checks on the grade's layout, equivalence of its final netlist with its RTL, its worst paths by class, and its layout picture |
| `make lp-sources`, `make lp-gds`, `make lp-handoff` | the low-power revision's copy of the RTL and testbench in `build/lp/src` (the part's, with the patches in `eco/lp`, none so far), its flow from synthesis with clock gates to GDS in `build/lp/flow`, and its hand-off views in `build/lp/handoff/` |
| `make lp-checks`, `make lp-equivalence`, `make lp-paths`, `make lp-picture` | the project's checks on the revision's layout, equivalence of its final netlist with its RTL with the clock gates' hints, its worst paths by class, and its layout picture |
| `make lp-scan-gate-bad`, `make lp-port-buffers`, `make lp-port-buffers-bad`, `make lp-rtl-same` | the scan flush with one inferred gate's test enable tied low, which must fail; one buffer beside every input pin of the revision, and the same check on the grade's layout, which must fail; the revision's RTL against the part's |
| `make check-views`, `make views-timing`, `make final-rc`, `make views-agreement` | the hand-off views against the routed database, the final layout's parasitics at sign-off's resistance and capacitance, and the hand-off views timed against sign-off's slack of every endpoint (after `make signoff`); each takes the variables of a part, as `make signoff` gives them |
| `make floorplan` | release 1.0's synthesis and floorplan, whose ports, pins, pin order and outline the parts keep (sign-off's frozen check) |
| `make model` | the two protocol models (needs Debian's `rumur`; not part of CI) |
| `make r15-bench PERIOD_NS=6.25` | any testbench target at another `core_clk` period (7.2727 ns by default) |

The design is flat, with one level, so flat timing across a hierarchy does not
apply.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking
  and the derivation of the main sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, lane link, packets,
  registers and resets, as you verify them
- [doc/units.rst](doc/units.rst): the contracts between units
- [doc/low_power.rst](doc/low_power.rst): the plan of the low-power
  revision, with its levers and estimates
- [doc/design_review.rst](doc/design_review.rst): the review findings, their
  fixes and the tests that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [eco/w5](eco/w5), [eco/v4](eco/v4), [eco/g160](eco/g160),
  [eco/r15](eco/r15): the RTL and testbench patches of releases 1.1, 1.2,
  and 1.5 with 1.6 to 1.8, and the grade's RTL patch, which `make r15-sources`, `make
  grade-sources` and `make lp-sources` apply to copies
- [runs/](runs/): run records and the table of runs, among them
  [runs/eco-v4.rst](runs/eco-v4.rst),
  [runs/release-1.2.rst](runs/release-1.2.rst),
  [runs/bench-any-period.rst](runs/bench-any-period.rst),
  [runs/grade160-trial.rst](runs/grade160-trial.rst),
  [runs/grade160-bench.rst](runs/grade160-bench.rst),
  [runs/extraction-agreement.rst](runs/extraction-agreement.rst),
  [runs/grade160-layout.rst](runs/grade160-layout.rst),
  [runs/release-1.3.rst](runs/release-1.3.rst),
  [runs/views-agreement.rst](runs/views-agreement.rst),
  [runs/bench-1.3.1.rst](runs/bench-1.3.1.rst),
  [runs/hold-buffers.rst](runs/hold-buffers.rst),
  [runs/power-by-group.rst](runs/power-by-group.rst),
  [runs/release-1.3.1.rst](runs/release-1.3.1.rst),
  [runs/lp-layout.rst](runs/lp-layout.rst),
  [runs/lp-power-groups.rst](runs/lp-power-groups.rst),
  [runs/lp-hold-cells.rst](runs/lp-hold-cells.rst),
  [runs/lp-clock-levels.rst](runs/lp-clock-levels.rst),
  [runs/release-1.4.rst](runs/release-1.4.rst),
  [runs/release-1.5.rst](runs/release-1.5.rst),
  [runs/release-1.6.rst](runs/release-1.6.rst),
  [runs/release-1.7.rst](runs/release-1.7.rst) and
  [runs/release-1.8.rst](runs/release-1.8.rst)
- [tb/README.rst](tb/README.rst), [scripts/README.rst](scripts/README.rst),
  [model/README.rst](model/README.rst): the testbench, the project's own
  checks and the protocol models

## Earlier releases

The sections below describe releases 1.0 to 1.4 as they were released, with
the figures of their own runs.

### Release 1.4, the low-power revision

![Routed layout of the low-power revision](runs/lp-layout.png)

The low-power revision, level `graupel_seq_lp`, is the release 1.2 design at
137.5 MHz with its clock power recovered, laid out again from synthesis on
the die, pins, pin order, macro places and power grid of release 1.2
(`signoff/graupel_seq_lp.toml`, whose `[frozen]` table holds ports, pins,
pin order and outline to the release 1.2 DEF), so it drops into the same
place of the chip. Its RTL is release 1.2's: `eco/lp` holds no patch, and
`make lp-rtl-same` compares the two patched copies. The plan, its estimates
and its review are in [doc/low_power.rst](doc/low_power.rst) and
[doc/design_review.rst](doc/design_review.rst) (rows P1 to P5 and Q1 to
Q10).

- Power: 28.23 mW in the specification's window of the `workload` run
  (20 to 145 us), against 40.38 mW for release 1.2 and the goal of at most
  32.0 mW, and 26.41 mW over the whole run against 38.94 mW. Synthesis
  infers 346 clock gates on 2,242 register bits with an enable, which pass
  14% of the cycles; 85% of the register clock pins now stand behind a gate
  (60% in release 1.2). The plan estimated 29.0 mW. By group and lever, with
  the tree by level and the hold cells by stage, see
  [runs/lp-layout.rst](runs/lp-layout.rst).
- Synthesis reads a copy of the functional constraints with the reset ports
  and `test_mode` as `core_clk` inputs, since synthesis keeps the multiplexer
  of an enable behind an exception ([tools/README.rst](tools/README.rst)).
  The lane capture registers, the synchronizers and the lane grant registers
  get no gate. Every inferred gate's test enable is on `scan_en`; the scan
  flush passes on the final netlist, and fails with one gate's test enable
  tied low (`make lp-scan-gate-bad`).
- Clock tree: the tree builder gets a slew aim of 0.125 ns at the slow
  corner, without which the tree with the gates missed the 3.0 ns insertion
  target (3.197 and 3.122 ns on two layouts). `core_clk` insertion is
  2.660 ns and skew 0.537 ns (targets 3.0 and 0.6 ns).
- Hold: every repair mends only the endpoints under its margin, and shift
  mode is repaired at global route. The routed ECO adds 100 hold cells
  (release 1.2: 3,084); all hold cells come to 5,192 and 43,400 um2 against
  5,511 and 44,108 um2.
- Inputs: every input port but the clocks drives one buffer within 50 um of
  its pin (`make lp-port-buffers`; release 1.2 fails the same check at 20 of
  59 ports), and `views-timing` passes with and without driving cells.
- Equivalence: the final netlist is proven equal to its RTL with the clock
  gates' hints (`make lp-equivalence`); CI proves the placed netlist.
- The ten review faults S1 to S5, M2, M3, W5, V4 and V5 are planted in the
  revision's RTL and caught by the twelve runs, and the testbench figures
  are release 1.2's: 505.0 events per 1,000 cycles, `row_cycles` 1590.8,
  turnaround 102.5 ns.

### Release 1.3.1

Release 1.3.1 issued the hand-off views of all four layouts again,
extracted as sign-off extracts, moved the project's clock checks onto the
same parasitics, and extended the testbench, with no layout, constraint or
RTL change. Its release run on a clean clone of commit `8263b3b` took 98
minutes and gave SIGNOFF PASS under the release bars for the four
configurations ([runs/release-1.3.1.rst](runs/release-1.3.1.rst)); its
figures are those of release 1.4's run for the same layouts.

- Views on sign-off's parasitics: every final layout is extracted once
  more from its DEF by the open tool that sign-off extracts with, at the
  LEF's via resistance and with the capacitance scaled by 1.12, 1.0 and
  0.88 (`make final-rc`, [flow/extract_signoff_rc.tcl](flow/extract_signoff_rc.tcl),
  the script that the grade's ECO also runs). Those files are the hand-off
  SPEF views, each Liberty model is written on its corner's file, and the
  hand-off constraints resolve their reference pins on the slow one.
  `make views-agreement` times the hand-off netlist, SPEF and constraints
  in both modes at three corners against sign-off's slack of every
  endpoint: the views of release 1.3 read up to 433 ps better than
  sign-off, these at most 23.2 ps (limit 50 ps)
  ([runs/views-agreement.rst](runs/views-agreement.rst)).
- Clock checks on the same parasitics: `core-skew`, `lane-timing`,
  `clock-paths`, `clock-report`, `eco-paths`, `v4-paths` and `grade-paths`
  read each corner's file in a session of that corner, and the clock rows
  below come from them.
- Testbench: the `resets` run resets every lane nine die words into an
  event burst, a count derived from the period, so that the reset follows
  the burst's first event into the aligner; a probe of the aligner
  (`make bench-flush-probe`, `make grade-flush-probe`) shows that each
  placed reset takes back an event of its burst, and fails with the resets
  moved earlier. The grade's S4 fault is judged by the `resets` run again.
  A ring reset left alone until two row slots have passed kills mutant 24,
  and a lane 2 reset in a pause with `out_ready` low kills mutant 19. The
  workload figures are unchanged ([runs/bench-1.3.1.rst](runs/bench-1.3.1.rst)).
- Records for the next job, with no layout change: the grade's 3,180 ECO
  hold buffers by path class and cause ([runs/hold-buffers.rst](runs/hold-buffers.rst)),
  and the power of release 1.2 and the grade by group with the clock-gating
  figures ([runs/power-by-group.rst](runs/power-by-group.rst)).
- The kit's extra DRC rules on the grade's GDS, tiled as for release 1.2:
  271 of 272 rules clean, and 228 pSD.d markers, all within 1 um of the
  tile borders; the untiled strips around the borders show none of them
  (`make grade-extra-rules`, `make grade-extra-rules-strips`,
  `make grade-tile-markers`; [runs/release-1.3.1.rst](runs/release-1.3.1.rst)).
- CI runs its checks in three groups side by side: 14.8 minutes alone on a
  clean clone of commit `1bf47dc` with an empty `HOME`, and 16.5 minutes on
  `8263b3b` beside the release run, against 24 minutes for release 1.3 (20
  asked). No check was dropped or moved.

### Release 1.3, the 160 MHz grade

![Routed layout of the 160 MHz grade](runs/grade160-layout.png)

The grade is the release 1.2 design with `core_clk` at 6.25 ns, laid out
again from synthesis on the die, pins, pin order, macro places and power
grid of release 1.2, so it drops into the same chip floorplan
(`signoff/graupel_seq_160.toml`, whose `[frozen]` table holds ports, pins,
pin order and outline to the release 1.2 DEF). Its RTL is release 1.2's
with the slot timer's burst guards counted in 6.25 ns cycles (112, 138,
189 and 291), the patch in [eco/g160](eco/g160) applied after those of
releases 1.1 and 1.2; no other RTL changed. The reset row time stays 1,591
cycles, so the chip must load 1,851 through the ring at boot
([doc/integration.rst](doc/integration.rst), section "160 MHz grade").

- Testbench: the locked testbench's twelve release 1.2 runs pass on the
  grade's RTL at 6.25 ns, as do the credit bench, the limit probe and their
  failing cases: 505.0 events per 1,000 cycles, `row_cycles` 1844.3, and
  82.5 ns the largest uncontended turnaround, against 92.5 ns on the release
  1.2 RTL at 6.25 ns, where four runs failed the burst room check
  ([runs/grade160-bench.rst](runs/grade160-bench.rst)).
- Faults: S1 to S5, M2, M3, W5, V4 and V5 and a fault that puts back the
  137.5 MHz guards are all caught. In release 1.3, S4 was caught only by
  the `resets` run with seed 8 (`make grade-resets-seed8`), outside the
  command's twelve runs; since release 1.3.1 the `resets` run of the twelve
  catches it.
- Layout: the grade's flow has three stages of its own. A later clock on
  the 384 bank and row reader capture registers (one `buf_2`), built
  before the repair, as the plan asks, gives the SRAM read paths +0.161 ns and
  +0.277 ns of setup slack at the slow corner. The lane grant registers
  hang on their lane's capture branch, and each lane's receiver is kept in
  a band under its pins, after sign-off read a `lane1_clk` port skew of 0.536 ns on the
  first layout, where the placer had drawn lane 1's FIFO 330 um west of its
  pins. The ECO stage extracts as sign-off does (the LEF's via resistance
  and sign-off's capacitance scale of 1.12 and 0.88), which removed the
  0.41 ns by which the flow had read long paths better than sign-off
  ([runs/extraction-agreement.rst](runs/extraction-agreement.rst),
  [runs/grade160-layout.rst](runs/grade160-layout.rst)).

### Release 1.2

Release 1.2 is a second metal-only revision, made on the routed
release 1.1 database, that ends the block's 900 us wait for an event grant
before the die's own limit (review rows V4 and V5) and puts the sixteen spare
flops of releases 1.1 and 1.2 on the scan chains. Release 1.0's RTL and
scripts and release 1.1's patches and script are unchanged, so `make` still
builds both of their databases; the 1.2 change is the RTL and testbench
patches in [eco/v4](eco/v4), which apply after those of
[eco/w5](eco/w5), and the layout script [flow/eco_v4.tcl](flow/eco_v4.tcl),
which wires 72 more spare cells on a copy of the routed release 1.1 database.
`make release` on a clean clone of commit `34e9e50` (which `80b11a3`
differs from only in documents, run records and the by-hand target
`v4-extra-rules-strips`) rebuilt the three layouts, their hand-off views and
the two patched copies from the committed files in 113 minutes, and the
sign-off command gave SIGNOFF PASS under the release bars for all three
configurations (`signoff/graupel_seq.toml` on release 1.0,
`signoff/graupel_seq_w5.toml` on release 1.1, `signoff/graupel_seq_v4.toml`
on release 1.2), with empty pending lists, in both modes at the slow, typical
and fast corners; every project check passed on each layout, the scan flush
with the new chain lengths on release 1.2
([runs/release-1.2.rst](runs/release-1.2.rst)). CI runs the twelve runs
of the release 1.2 testbench on its patched copy (`make v4-bench`) and the
limit probe.

Closed in release 1.2:

- V4 and V5: a lane's wait now ends at the 898th tick after the request's
  decode, before the die's limit (899 to 900 us after its header), so every
  event grant reaches a die that still holds its events; no discard is marked
  for a grant issued in the wait's last cycle, a wait that ends in a pause
  starts again as the die's count does, and the `idle` is held back around a
  wait's end. The interface specification states the rule at the pins
  (section "The 900 us limit", new in release 1.2) and the plan derives it
  (section "Hold limit"). The testbench's `crossing` run now ends with limit
  cases that place, on every lane, an event grant in the last cycle of the
  count and in the cycle before, rows that end where release 1.1 would grant
  after the die's limit, lanes switched off for 1,100 us, and an `idle` due
  16 cycles before the end of a wait in a pause; it fails on the release 1.1
  RTL with `lane 0: event grant without a request`, and on each of the two
  faults that take the change back. `make v4-limit-probe` reads the
  scheduler and confirms that all twelve placements land in the cycle
  intended ([tb/README.rst](tb/README.rst), section "The 900 us limit").
  The lane link model abstracts time and cannot hold the race
  ([model/README.rst](model/README.rst)).
- The change's review found L1 to L11; L1 to L6, L9 and L10 are fixed or
  stated ([doc/design_review.rst](doc/design_review.rst)).
- Full scan: the eight W5 count flops and the eight new flops are on the
  `core_clk` chains, four more on each of chains 5 to 8 (2,052 flops each);
  `make scan-flush` passes on the 1.2 netlist and `make v4-scan-flush-bad`
  fails with one new link left out.
- The change is metal only: no cell added, moved, resized or removed
  (258 nets rerouted, at most 280), and the 1.2 GDS differs from
  1.0 and 1.1 only on Metal1 to Metal5 and Via1 to Via4
  ([runs/eco-v4.rst](runs/eco-v4.rst)).

### Targets and results of releases 1.0 to 1.4


The release columns are those of release 1.2 in the release 1.3.1 run;
where release 1.1 or 1.0 differs, it is given in parentheses. The grade's
column is the 160 MHz grade, at a `core_clk` period of 6.25 ns, with the limits of its
own locked file, which differ only in the period, the setup uncertainty
(0.1875 ns) and the row goal.

| Target | Limit | Release 1.2 (1.1, 1.0) | 160 MHz grade | Source |
|---|---|---|---|---|
| setup slack, `func` and `scan`, slow corner | >= 0 | +0.690 ns (`func`; 1.1: +0.689), +6.762 ns (`scan`; 1.1: +6.763) | +0.160 ns (`func`), +6.654 ns (`scan`) | release run |
| hold slack, every mode and corner, removal included | >= 0 | +0.115 ns (fast corner) | +0.131 ns (fast corner) | release run |
| `core_clk` skew, register and SRAM clock pins, slow corner | <= 0.6 ns | 0.490 ns (1.1: 0.486; 1.0: 0.485) | 0.541 ns | `core-skew` |
| `core_clk` insertion delay, slow corner | <= 3.0 ns | 2.735 ns (1.1: 2.729; 1.0: 2.728) | 2.632 ns | `core-skew` |
| lane port skew from the domain's mean, slow corner | <= 0.5 ns | 0.39 to 0.41 ns | 0.431 to 0.455 ns | release run |
| lane capture clock spread, both corners | <= 0.5 ns | 0.130 to 0.134 ns (slow), 0.051 to 0.053 ns (fast) | 0.122 to 0.144 ns (slow), 0.049 to 0.059 ns (fast) | `lane-timing` |
| lane data less clock delay, every bit, both corners | within +-1.0 ns | -0.271 to -0.079 ns (slow), -0.109 to -0.034 ns (fast) | -0.298 to -0.090 ns (slow), -0.118 to -0.036 ns (fast) | `lane-timing` |
| grant turnaround, every uncontended request | <= 160 ns | 102.5 ns (largest of 1,491 in `workload`; 83 requests undecided over the twelve runs with the credit probe) | 82.5 ns (76 undecided with the credit probe) | testbench, credit bench |
| events per 1,000 core cycles | >= 500 | 505.0 (offered 505) | 505.0 | testbench `workload` |
| core cycles between row packets | <= 1591.4 (grade: 1851.8) | 1590.8 | 1844.3 | testbench `workload` |
| static IR drop per rail | <= 3% | 0.115% | 0.097% | release run |
| die area | 3,123,000 to 3,155,000 um2 | 3,138,862 um2 (2,241.02 x 1,400.64 um) | the same die | release run |
| ports, pins, pin order, outline of release 1.2 | unchanged | - | unchanged | release run, `frozen` |
| utilization at the floorplan | 52% | 52.26% | 52.30% | `cell-count` |
| cells | 31,000 planned, at most 46,500 | 26,489 (1.1: 26,440; 1.0: 26,387; `WB_DEPTH` 16, the largest allowed) | 26,498 | `cell-count` |
| ECO: cells added, removed, resized, moved | 0 | 0 (258 nets rerouted, at most 280; 1.1: 114, at most 130) | not an ECO | release run, `frozen` |
| ECO: layers changed | metal and via only | Metal1 to Metal5, Via1 to Via4 | not an ECO | `v4-layers` |
| scan chains 5 to 8 | every flop on a chain | 2,052 flops each (1.0 and 1.1: 2,048) | 2,052 flops each | `scan-flush` |
| DRC, LVS, antennas, router markers | none | none | none | release run |
| line and branch coverage | >= 90% | 99.8% and 99.3% | 99.8% and 99.3% | release run |
| mutants caught, all and control | >= 85%, >= 70% | 93.3%, 95% | 93.3%, 95% | release run |
| review faults caught | every one | 2 of 2 (1.1: 1 of 1; 1.0: 7 of 7) | 11 of 11, each by the twelve runs | release run |
| power, workload run, typical corner | none | 38.94 mW (1.1: 38.85 mW; 1.0: 38.76 mW) | 45.31 mW | release run |
| Liberty model against the block, every port | within 20 ps | within 5.1 ps | within 4.2 ps | `views-timing` |
| the same with the constraints' driving cells | within 50 ps | within 31.1 ps | 52.7 ps at `scan_in[8]`, missed | `views-timing` |
| hand-off views against sign-off, every endpoint, optimistic side | within 50 ps | +19.3 ps (1.1: +12.2; 1.0: +12.3) | +23.2 ps | `views-agreement` |

The low-power revision (`graupel_seq_lp`) against its own locked limits,
which are release 1.2's with the power window and goal, from the release
1.4 run:

| Target | Limit | Low-power revision | Source |
|---|---|---|---|
| power, goal's window of `workload`, typical corner | <= 32.0 mW | 28.227 mW (release 1.2: 40.379 mW); whole run 26.41 mW | release run, `goals` |
| setup slack, `func`, slow corner | >= 0 | +0.864 ns | release run |
| hold slack, every mode and corner | >= 0 | +0.120 ns (fast corner) | release run |
| `core_clk` skew and insertion, slow corner | <= 0.6 ns, <= 3.0 ns | 0.537 ns, 2.660 ns | `core-skew` |
| lane port skew from the domain's mean, slow corner | <= 0.5 ns | 0.433 to 0.451 ns | release run |
| ports, pins, pin order, outline of release 1.2 | unchanged | unchanged | release run, `frozen` |
| events per 1,000 cycles, `row_cycles`, turnaround | >= 500, <= 1591.4, <= 160 ns | 505.0, 1590.8, 102.5 ns | testbench `workload` |
| cells | at most 46,500 | 22,906 synthesized | release run |
| mutants caught, all and control | >= 85%, >= 70% | 93.3%, 95% | release run |
| review faults caught | every one | 10 of 10, each by the twelve runs | release run |
| every input port but the clocks drives one buffer beside its pin | within 50 um | within 43.5 um | `lp-port-buffers` |
| Liberty model against the block, without and with driving cells | within 20 ps, 50 ps | passes both | `views-timing` |
| hand-off views against sign-off, optimistic side | within 50 ps | +45.5 ps | `views-agreement` |
| static IR drop per rail | <= 3% | 0.082% | release run |

The targets marked with the project's checks (`core-skew`, `lane-timing`,
`cell-count`, `views-timing`, `views-agreement`) are measured by scripts in
[scripts/](scripts/README.rst), which the sign-off command does not replace;
`make signoff` and `make release` run them beside it, and `views-agreement`
after it. The clock and view checks read the final layouts' parasitics at
sign-off's resistance and capacitance, one file a corner.

