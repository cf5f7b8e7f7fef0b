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
([runs/eco-w5.png](runs/eco-w5.png), [runs/eco-v4.png](runs/eco-v4.png)).

## Status

Release 1.2 is the signed-off release. Its RTL, patches, layout scripts and
databases are those of commit `80b11a3`; the commits after it make the
testbench work at any `core_clk` period and plan a 160 MHz grade (below),
without changing any release. The functional constraints now take the
`core_clk` period from one variable, and with them `make` rebuilt releases
1.0, 1.1 and 1.2 with the same checksum of every database, netlist, SPEF and
GDS, and sign-off's timing check on release 1.2 gave the same slack table at
every corner in both modes. `.ci/run` passed on a clean clone of commit
`da390a0` (the commits after it change documents only) with an empty `HOME`
in 17 minutes.

### 160 MHz grade, planned

A faster grade is planned: the release 1.2 design laid out again with
`core_clk` at 6.25 ns, on the same die, pins and macro positions and with
every other target of the specification. The plan's section "160 MHz grade"
([doc/plan.rst](doc/plan.rst)) moves each class of `core_clk` path from
release 1.2's sign-off slack to 6.25 ns: the bank read comes to -0.265 ns
and the row buffer read to -0.075 ns, which a later clock on their capture
registers recovers within the 0.6 ns skew target, and the write buffer and
other core paths to -0.050 and -0.137 ns, which the trial's new layout meets. A
placement trial of the release 1.2 RTL at 6.25 ns reached global route with
no failing setup or hold endpoint at the slow and fast corners (bank read
+0.138 ns, `core_clk` skew 0.395 ns and insertion 2.369 ns), and the later
capture clock, tried on its clock trees, kept the skew at 0.540 ns, as
recorded in
[runs/grade160-trial.rst](runs/grade160-trial.rst). The testbench now runs
at any period ([runs/bench-any-period.rst](runs/bench-any-period.rst)): at
7.2727 ns the benches of all three releases give the same figures as before,
and at 6.25 ns eight of the twelve release 1.2 runs pass, with 505.0 events
per 1,000 cycles and a largest uncontended turnaround of 92.5 ns. The other
four fail the burst room check, because the slot timer's burst guards are
counted in 7.2727 ns cycles; the grade needs guards for its period and the
reset row time of 1,851 cycles, both RTL changes that are not made here. The
grade's sign-off configuration and closure are not started.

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
([runs/release-1.2.rst](runs/release-1.2.rst)). Every figure below comes from
that run, from its project checks, or from the testbench runs inside it,
unless the table names another run. `.ci/run` passed on a clean clone of
commit `9296fea` with an empty `HOME` in 13 minutes; CI runs the twelve runs
of the release 1.2 testbench on its patched copy (`make v4-bench`) and the
limit probe.

Closed in this release:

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

Still open:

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
- 84 requests over the twelve release 1.2 runs stay undecided with the credit
  probe (`v4-bench-credit`), and 498 without it (the sign-off bench), because their conditions fall inside the
  testbench's timing uncertainty or near a `LANE_ENABLE` change (W1).
- Three of the 30 mutants of the sign-off draw and one of the 20 control
  mutants survive on all three releases; no input that the specification
  allows can show them (W2).
- The kit's extra DRC rules, which the release bars leave out at this size,
  were run by hand on the release 1.2 GDS in tiles on eight threads (145
  minutes): 269 of 272 rules clean, and 187 markers of pSD.d, pSD.d1 and
  pSD.e, all within 1 um of the four tile borders, as on release 1.1. Untiled
  runs on strips around the borders show none of them, so they come from the
  tiling; no untiled run of the whole die was made
  ([runs/release-1.2.rst](runs/release-1.2.rst)).
- The twelve release 1.2 runs take about 48 s together, above the 40 s that
  the sign-off help advises for all runs.
- For the 160 MHz grade: the four release 1.2 runs that fail at 6.25 ns stay
  failing until the grade's RTL counts its slot guards for its period, and
  `make v4-limit-probe PERIOD_NS=6.25` fails with them although all twelve
  placements land as intended. The flow's extracted parasitics read some long
  core paths up to 0.41 ns better than sign-off's, so the trial's figures for
  those classes are uncertain. Detailed routing, the `scan` mode and every
  sign-off check of the grade were not run
  ([runs/grade160-trial.rst](runs/grade160-trial.rst),
  [runs/bench-any-period.rst](runs/bench-any-period.rst)).
- Density and metal fill were not run, and are left to the chip. The SRAMs are
  black boxes to DRC and LVS, and SRAM timing rests on the kit's Liberty
  views. The IR drop was analysed with ideal supplies at the block's pins.

## Targets and results

The layout figures are those of release 1.2; where release 1.1 or 1.0
differs, it is given in parentheses.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup slack, `func` and `scan`, slow corner | >= 0 | +0.690 ns (`func`; 1.1: +0.689), +6.762 ns (`scan`; 1.1: +6.763) | release run |
| hold slack, every mode and corner, removal included | >= 0 | +0.115 ns (fast corner) | release run |
| `core_clk` skew, register and SRAM clock pins | <= 0.6 ns | 0.419 ns (1.1 and 1.0: 0.420) | `core-skew` |
| `core_clk` insertion delay, slow corner | <= 3.0 ns | 2.546 ns | `core-skew` |
| lane capture clock spread, both corners | <= 0.5 ns | 0.127 to 0.134 ns (slow), 0.052 to 0.055 ns (fast) | `lane-timing` |
| lane data less clock delay, every bit, both corners | within +-1.0 ns | -0.268 to -0.079 ns (slow), -0.113 to -0.035 ns (fast; 1.1: -0.112) | `lane-timing` |
| grant turnaround, every uncontended request | <= 160 ns | 102.5 ns (largest of 1,491 in `workload`; 14,622 timed over the twelve runs with the credit probe) | testbench, `v4-bench-credit` |
| events per 1,000 core cycles | >= 500 | 505.0 (offered 505) | testbench `workload` |
| core cycles between row packets | <= 1591.4 | 1590.8 | testbench `workload` |
| static IR drop per rail | <= 3% | 0.115% | release run |
| die area | 3,123,000 to 3,155,000 um2 | 3,138,862 um2 (2,241.02 x 1,400.64 um) | release run |
| utilization at the floorplan | 52% | 52.26% | `cell-count` |
| cells | 31,000 planned, at most 46,500 | 26,489 (1.1: 26,440; 1.0: 26,387; `WB_DEPTH` 16, the largest allowed) | `cell-count` |
| ECO: cells added, removed, resized, moved | 0 | 0 (258 nets rerouted, at most 280; 1.1: 114, at most 130) | release run, `frozen` |
| ECO: layers changed | metal and via only | Metal1 to Metal5, Via1 to Via4 | `v4-layers` |
| scan chains 5 to 8 | every flop on a chain | 2,052 flops each (1.0 and 1.1: 2,048) | `scan-flush` |
| DRC, LVS, antennas, router markers | none | none | release run |
| line and branch coverage | >= 90% | 99.8% and 99.3% | release run |
| mutants caught, all and control | >= 85%, >= 70% | 90%, 95% | release run |
| review faults caught | every one | 2 of 2 (1.1: 1 of 1; 1.0: 7 of 7) | release run |
| power, workload run, typical corner | none | 38.94 mW (1.1: 38.85 mW; 1.0: 38.76 mW) | release run |
| Liberty model against the block, every port | within 20 ps | within 5.0 ps | `views-timing` |

The targets marked with the project's checks (`core-skew`, `lane-timing`,
`cell-count`, `views-timing`) are measured by scripts in
[scripts/](scripts/README.rst), which the sign-off command does not replace;
`make signoff` and `make release` run them after it.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off and
judges every check listed above, plus the synthesis, place-and-route,
simulation and equivalence tools that [tools/README.rst](tools/README.rst)
names with their versions, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator
and the IHP SG13G2 PDK in `$PDK_ROOT`. Make `build/` a link to a folder with
room for about 15 GB before you start.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, testbench, coverage and mutants under the sign-off command; synthesis and placement; the floorplan and scan rule check and its failing case; equivalence of the placed netlist with the RTL; the early sign-off on the placed layout; the credit bench and its failing case; the twelve runs of the release 1.2 testbench on its patched copy, and the limit probe with its failing case; the grade's lock, design file and testbench under the sign-off command, its credit bench and its limit probe with the failing case |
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
| `make signoff` | the four layouts from a clean build, their hand-off views, the sign-off command on the four configurations side by side, and the project's own checks on each layout |
| `make release` | the same under the sign-off command's release bars |
| `make extra-rules`, `make v4-extra-rules` | the kit's extra DRC rules on the release 1.1 GDS in tiles, or on the release 1.2 GDS, on eight threads (hours; by hand) |
| `make extra-rules-strips`, `make v4-extra-rules-strips` | the same deck without tiles on strips around the tile borders of release 1.1 or 1.2 (about 20 minutes; by hand) |
| `make check-views`, `make views-timing` | the hand-off views against the routed database |
| `make clock-paths` | `core_clk` latency by stage at the latest and earliest clock pins |
| `make model` | the two protocol models (needs Debian's `rumur`; not part of CI) |
| `make v4-bench PERIOD_NS=6.25` | any testbench target at another `core_clk` period (7.2727 ns by default) |
| `make grade-sources`, `make grade-bench`, `make grade-bench-credit` | the 160 MHz grade's copy of the RTL and testbench in `build/grade160/src` (the patches of releases 1.1 and 1.2 and [eco/g160](eco/g160)), and its twelve testbench runs at 6.25 ns, alone or with the credit probe |
| `make grade-limit-probe`, `make grade-limit-probe-bad`, `make grade-resets-seed8` | the grade's limit cases with the probe and their failing case, and the `resets` run with seed 8 that judges the grade's S4 fault |
| `make grade-gds`, `make grade-handoff` | the grade from synthesis to GDS in `build/grade160/flow`, with the release 1.2 die and pins, and its hand-off views in `build/grade160/handoff/` |
| `make grade-checks`, `make grade-equivalence`, `make grade-paths`, `make grade-picture` | the project's checks on the grade's layout, equivalence of its final netlist with its RTL, its worst paths by class in both modes at both corners on sign-off's resistance and capacitance, and its layout picture |
| `make grade-grt`, `make grade-timing`, `make grade-offset` | the grade's stages through global route, its worst paths by class there, and the later capture clock tried on a copy of its clock-tree database |

The design is flat, with one level, so flat timing across a hierarchy does not
apply.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking
  and the derivation of the main sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, lane link, packets,
  registers and resets, as you verify them
- [doc/units.rst](doc/units.rst): the contracts between units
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
  [runs/grade160-layout.rst](runs/grade160-layout.rst) and
  [runs/release-1.3.rst](runs/release-1.3.rst)
- [tb/README.rst](tb/README.rst), [scripts/README.rst](scripts/README.rst),
  [model/README.rst](model/README.rst): the testbench, the project's own
  checks and the protocol models
