# graupel-seq

graupel-seq is the frame-and-event readout sequencer of a stacked event-vision
sensor. It receives four source-synchronous DDR lanes from the pixel die,
checks each burst's CRC-16, grants rows their fixed shutter slot and event
bursts the gaps, stamps every event with a 24-bit time, stores it in one of
eight two-port banks by exposure window, merges each closed window in
timestamp order at one event per cycle, and sends rows and events to the
CSI-2 transmitter on a 64-bit valid/ready stream. It is one flat level,
`graupel_seq`, in IHP SG13G2 at 137.5 MHz, with ten SRAM macros.

![Routed layout](runs/layout.png)

The picture shows the routed layout of release 1.0. Releases 1.1 and 1.2
differ from it only in the wires of their changes
([runs/eco-w5.png](runs/eco-w5.png), [runs/eco-v4.png](runs/eco-v4.png)),
and the 160 MHz grade of release 1.3 and the low-power revision of release
1.4 are laid out afresh on the same die (below).

## Status

Release 1.4 adds the low-power revision of the 137.5 MHz part,
`graupel_seq_lp`, which drops into the place of release 1.2 and reads
28.23 mW in the specification's window of the sustained workload against
40.38 mW for release 1.2 (goal: at most 32.0 mW). `make release` on a clean
clone of commit `ea61c25` built the five layouts, their hand-off views and
the patched copies from the committed files, and the sign-off command gave
SIGNOFF PASS under the release bars for all five configurations
(`signoff/graupel_seq.toml`, `signoff/graupel_seq_w5.toml`,
`signoff/graupel_seq_v4.toml`, `signoff/graupel_seq_160.toml` and
`signoff/graupel_seq_lp.toml`), in both modes at the slow, typical and fast
corners. Five sign-off runs side by side ran out of memory, and the
kernel killed the release 1.2 run; that configuration was run again alone
on the same build under the release bars and passed
([runs/release-1.4.rst](runs/release-1.4.rst)). `make signoff` now starts
at most four runs at once, a change that has not been through a whole
release run. Releases 1.0 to 1.3 came out with the same database, DEF and
netlist checksums as when built from the release 1.3.1 commit, and GDS
files with the same records. Every project check passed on each layout but
the grade's known `views-timing` miss at `scan_in[8]` (52.7 ps, below), so
the target ends with exit 2. Every figure below comes from that run, its
project checks or the testbench runs inside it, unless the table names
another run. The commits after `ea61c25` change documents, run records and
the sign-off concurrency of `make signoff` only. `.ci/run` passed on a clean
clone of `ea61c25` with an empty `HOME` in 17.4 minutes, while the release
run shared the machine.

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

### Still open

- The low-power revision's inferred gates take enables that a lane's flush
  asserts at once, asynchronously, when its lane reset falls; a gate's latch
  can then close on a changing enable and give up to eight registers a short
  clock. Release 1.2 has the same change at the multiplexers of the same
  registers, and the flush is held for two clock edges after the reset's
  release, but no timing check covers the path (review row Q9, open).
- The revision's margins are narrower than release 1.2's in three places,
  all within their limits: the hand-off views read up to 45.5 ps better than
  sign-off at one lane reset recovery in shift mode (limit 50 ps; release
  1.2: 19.3 ps), `core_clk` skew is 0.537 ns (limit 0.6 ns; release 1.2:
  0.490 ns), and the lane port skew 0.433 to 0.451 ns (limit 0.5 ns).
- The revision has 5,192 hold cells against release 1.2's 5,511: its ECO
  adds 100 instead of 3,084, but the repairs before routing carry the rest,
  most of them on scan inputs ([runs/lp-layout.rst](runs/lp-layout.rst)).
- The power check leaves out glitch power, the slow and fast corners and
  shift mode, in which every clock gate is open.
- `make signoff` with at most four sign-off runs at once has not been
  through a whole release run; the release 1.4 run started five at once.
- The kit's extra DRC rules on the revision, run by hand: the untiled strips
  around the tile borders (`make lp-extra-rules-strips`) fail on one pSD.e
  marker that touches a strip's own cut edge, 20 um from the tile border,
  which the tiled run of the whole layout does not flag. The tiled run
  flags 212 pSD.d markers, all within 1 um of the tile borders, and 271 of
  272 rules clean ([runs/release-1.4.rst](runs/release-1.4.rst)).
- V7 (an `idle` that reads `0000` cuts a request in progress, counted as a CRC
  error) and V11 (a discard of a request that a core reset lost is not
  marked): both need a grant reset value that no grant uses, which a die
  built to this interface would not understand, so no metal change of the
  block alone can fix them. L8 (a wait that a core reset cuts) has the same
  cause. L7 (a grant issued as a lane reset begins) is open, covered by the
  40 ns lane reset that the integration notes ask for. L11 (a die that gets
  grants smaller than its backlog for about a millisecond can send events
  older than 1,024 us) needs a rule for the die; the limit cases show it on
  release 1.1, and no run of release 1.2 does.
- Release 1.2 keeps every target but not every release 1.1 figure: the `scan`
  setup slack is 0.3 to 1.4 ps lower at the three corners (+6.7620 against
  +6.7634 ns at the slow corner), the `func` hold slack at the typical
  corner 1.0 ps lower, two lane capture hold sides 1 ps lower, and the power
  0.09 mW higher, from the coupling and load of the change's new wires. The
  worst setup and hold slacks are better than on release 1.1. A reroute with
  the neighbouring nets held in place did not route and was not kept
  ([runs/release-1.2.rst](runs/release-1.2.rst)).
- The grade's Liberty models miss the project's own 50 ps tolerance of
  `views-timing` with the constraints' driving cells at one port: at the
  slow corner `scan_in[8]` reads its setup slack 52.7 ps lower in the model
  than in the block (and its hold slack 46.3 ps higher), because the model
  lumps the input's wire and antenna diode into one pin capacitance, which
  the `sg13g2_buf_4` driver then sees without the wire's resistance. On
  sign-off's capacitance that error grew from the 26 ps of release 1.3.
  Without driving cells every port agrees within 4.2 ps. The miss stays in
  the check, and `make release` fails on it.
- The hand-off constraints are one file for all corners, with the port
  budgets resolved at the slow corner, so at the typical and fast corners
  some port paths of the views read up to 23.2 ps better than sign-off,
  which resolves them at each corner (limit 50 ps).
- Over the twelve release 1.2 runs of the 1.3.1 testbench, some requests stay
  undecided because their conditions fall inside the testbench's timing
  uncertainty or near a `LANE_ENABLE` change (W1; the counts are in
  [runs/bench-1.3.1.rst](runs/bench-1.3.1.rst)).
- Two of the 30 mutants of the sign-off draw (`us_tick` and the output of
  lane 3's read-pointer synchronizer never reset) and one of the 20 control
  mutants (lane 3 bank 0's time-high value loaded in every cycle) survive in
  every configuration; no input that the specification allows can show
  them (W2, [tb/README.rst](tb/README.rst)).
- The kit's extra DRC rules, which the release bars leave out at this size,
  run only in tiles, by hand: 187 markers on release 1.2 and 228 on the
  grade, all of pSD rules and all within 1 um of the tile borders, and none
  in the untiled strips around the borders. No untiled run of the whole die
  was made.
- The grade's twelve runs take 42 to 75 s in the sign-off command's bench
  check on a loaded machine, above the 40 s that its help advises, as in
  release 1.3; the new cases add 6 us of simulated time at most.
- The grade's RTL serves 6.25 ns only; at 7.2727 ns its guards are too long
  for the testbench's turnaround check.
- The grade meets its clock targets with less room than release 1.2: the
  lane port skew reads 0.431 to 0.455 ns against 0.5 (release 1.2: 0.39 to
  0.41), and `core_clk` skew 0.541 ns against 0.6 (release 1.2: 0.490 ns),
  both on sign-off's resistance and capacitance.
- The grade's routed ECO adds 3,180 hold buffers, most of them to endpoints
  that already met the repair's margin; the record gives the cause and the
  cost (0.089 mW), and nothing was changed for it.
- Density and metal fill were not run, and are left to the chip. The SRAMs are
  black boxes to DRC and LVS, and SRAM timing rests on the kit's Liberty
  views. The IR drop was analysed with ideal supplies at the block's pins.

## Targets and results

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

## Using the repository

You need the installed `signoff` command, which is the project's sign-off and
judges every check listed above, plus the synthesis, place-and-route,
simulation and equivalence tools that [tools/README.rst](tools/README.rst)
names with their versions, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator
and the IHP SG13G2 PDK in `$PDK_ROOT`. Make `build/` a link to a folder with
room for about 15 GB before you start.

| Command | What it does |
|---|---|
| `make ci` | the test command, in four groups side by side: lock, design, testbench, coverage and mutants under the sign-off command, then the grade's and the low-power revision's lock, design file and testbench; synthesis and placement, the floorplan and scan rule check and its failing case, the early sign-off on the placed layout and equivalence of the placed netlist with the RTL; the credit bench and the flush probe bench with their failing cases, the twelve runs of the release 1.2 testbench on its patched copy and the limit probe with its failing case, and the grade's credit bench, limit probe and flush probe with their failing cases; the low-power revision's RTL against release 1.2's, and its synthesis, placement and equivalence of its placed netlist with its RTL |
| `make bench`, `make bench-credit` | the eleven testbench runs of release 1.0 alone, or with the credit probe |
| `make place`, `make gds` | the flow to placement or to the release 1.0 layout |
| `make eco-sources`, `make eco-bench` | the patched copy of the RTL and testbench in `build/eco/w5/src`, and its twelve testbench runs |
| `make eco-gds` | the W5 change on a copy of the routed release 1.0 database, to the release 1.1 GDS |
| `make v4-sources`, `make v4-bench` | the copy with the patches of releases 1.1 and 1.2 in `build/eco/v4/src`, and its twelve testbench runs (the bench that CI runs) |
| `make v4-gds`, `make v4-handoff` | the V4 change on a copy of the routed release 1.1 database, to the release 1.2 GDS, and its hand-off views in `build/eco/v4/handoff/` |
| `make v4-limit-probe`, `make v4-limit-probe-bad` | the limit cases with the probe that reads the scheduler, and the same with every placed tick one cycle late, which must fail |
| `make v4-layers`, `make v4-paths`, `make v4-scan-flush-bad` | the layers that differ between the GDS of 1.2 and of 1.1 and 1.0, the worst paths through the change and the new scan links, and the scan flush with one new link left out |
| `make handoff-views`, `make eco-handoff` | GDS, LEF, Liberty for three corners, netlist, SPEF, SDC for both modes, the lane timing report and a manifest, in `build/handoff/` (release 1.0) or `build/eco/w5/handoff/` (release 1.1); `make v4-handoff` for release 1.2 |
| `make eco-layers`, `make eco-paths` | the layers that differ between the two GDS, and the worst paths through the change |
| `make signoff` | the five layouts from a clean build, their hand-off views, the sign-off command on the five configurations side by side, the project's own checks on each layout, and the power, hold and clock tree records of the low-power revision |
| `make release` | the same under the sign-off command's release bars |
| `make extra-rules`, `make v4-extra-rules` | the kit's extra DRC rules on the release 1.1 GDS in tiles, or on the release 1.2 GDS, on eight threads (hours; by hand) |
| `make extra-rules-strips`, `make v4-extra-rules-strips` | the same deck without tiles on strips around the tile borders of release 1.1 or 1.2 (about 20 minutes; by hand) |
| `make check-views`, `make views-timing` | the hand-off views against the routed database |
| `make final-rc`, `make views-agreement` | the final layout's parasitics at sign-off's resistance and capacitance, a file a corner, and the hand-off views timed against sign-off's slack of every endpoint (after `make signoff`) |
| `make bench-flush-probe`, `make grade-flush-probe` | the `resets` run with the probe that reads the aligner at every lane flush, on release 1.0 or on the grade; the `-bad` twins move the placed lane resets too early and must fail |
| `make hold-buffers`, `make power-groups` | the tables of the hold buffer and power records, from a release build |
| `make grade-extra-rules`, `make grade-extra-rules-strips`, `make grade-tile-markers` | the kit's extra DRC rules on the grade's GDS in tiles (two hours), on strips around the tile borders, and the tiled run's markers by border |
| `make clock-paths` | `core_clk` latency by stage at the latest and earliest clock pins |
| `make model` | the two protocol models (needs Debian's `rumur`; not part of CI) |
| `make v4-bench PERIOD_NS=6.25` | any testbench target at another `core_clk` period (7.2727 ns by default) |
| `make grade-sources`, `make grade-bench`, `make grade-bench-credit` | the 160 MHz grade's copy of the RTL and testbench in `build/grade160/src` (the patches of releases 1.1 and 1.2 and [eco/g160](eco/g160)), and its twelve testbench runs at 6.25 ns, alone or with the credit probe |
| `make grade-limit-probe`, `make grade-limit-probe-bad`, `make grade-resets-seed8` | the grade's limit cases with the probe and their failing case, and the `resets` run with seed 8, which judged the grade's S4 fault in release 1.3 |
| `make grade-gds`, `make grade-handoff` | the grade from synthesis to GDS in `build/grade160/flow`, with the release 1.2 die and pins, and its hand-off views in `build/grade160/handoff/` |
| `make grade-checks`, `make grade-equivalence`, `make grade-paths`, `make grade-picture` | the project's checks on the grade's layout, equivalence of its final netlist with its RTL, its worst paths by class in both modes at both corners on sign-off's resistance and capacitance, and its layout picture |
| `make lp-sources`, `make lp-gds`, `make lp-handoff` | the low-power revision's copy of the RTL and testbench in `build/lp/src` (release 1.2's, with the patches in `eco/lp`, none so far), its flow from synthesis with clock gates to GDS in `build/lp/flow` on the release 1.2 die and pins, and its hand-off views in `build/lp/handoff/` |
| `make lp-checks`, `make lp-equivalence`, `make lp-paths`, `make lp-picture` | the project's checks on the revision's layout, equivalence of its final netlist with its RTL with the clock gates' hints, its worst paths by class in both modes at both corners, and its layout picture |
| `make lp-scan-gate-bad`, `make lp-port-buffers`, `make lp-port-buffers-bad`, `make lp-rtl-same` | the scan flush with one inferred gate's test enable tied low, which must fail; one buffer beside every input pin of the revision, and the same check on release 1.2's layout, which must fail; the revision's RTL against release 1.2's |
| `make lp-records` | sign-off's power check on release 1.2 in the goal's window and on the revision over the whole run, then `make power-groups-lp`, `make hold-cells-lp` and `make clock-levels` with their failing cases |
| `make lp-extra-rules`, `make lp-extra-rules-strips`, `make lp-tile-markers` | the kit's extra DRC rules on the revision's GDS in tiles (two hours), on strips around the tile borders, and the tiled run's markers by border |
| `make grade-grt`, `make grade-timing`, `make grade-offset` | the grade's stages through global route, its worst paths by class there, and the later capture clock tried on a copy of its clock-tree database |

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
- [eco/w5](eco/w5), [eco/v4](eco/v4), [eco/g160](eco/g160): the RTL and
  testbench patches of releases 1.1 and 1.2 and the grade's RTL patch, which
  `make eco-sources`, `make v4-sources` and `make grade-sources` apply to
  copies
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
  [runs/lp-clock-levels.rst](runs/lp-clock-levels.rst) and
  [runs/release-1.4.rst](runs/release-1.4.rst)
- [tb/README.rst](tb/README.rst), [scripts/README.rst](scripts/README.rst),
  [model/README.rst](model/README.rst): the testbench, the project's own
  checks and the protocol models
