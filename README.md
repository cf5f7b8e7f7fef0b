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

The picture shows the routed layout of release 1.0. Release 1.1 differs from it
only in the wires of the W5 change ([runs/eco-w5.png](runs/eco-w5.png)).

## Status

This commit is release 1.1, a metal-only revision of release 1.0 that fixes
how the block treats a request that crosses a grant on the lane link (W5).
Release 1.0's RTL and scripts are unchanged, so `make gds` still builds its
database; the change is the RTL and testbench patches in [eco/w5](eco/w5) and
the layout script [flow/eco_w5.tcl](flow/eco_w5.tcl), which wires 52 of the
spare cells on a copy of the routed release 1.0 database. `make release` on a
clean clone of commit `0240cd9` (which this commit differs from only in
documents, run records and the by-hand target `extra-rules-strips`) rebuilt
both layouts, their hand-off views and the patched copy from the committed
files in 79 minutes, and the sign-off command
gave SIGNOFF PASS under the release bars for both configurations
(`signoff/graupel_seq.toml` on release 1.0, `signoff/graupel_seq_w5.toml` on
release 1.1), with empty pending lists, in both modes at the slow, typical and
fast corners; every project check passed on both layouts
([runs/release-1.1.rst](runs/release-1.1.rst)). Every figure below comes from
that run, from its project checks, or from the testbench runs inside it,
unless the table names another run.

Closed in this release:

- W5: the block ignores a request whose CRC word is one of the first two lane
  words after an event grant, so the die's new request after a crossed `idle`
  is answered by the grant of the kept one, and the die never gets a grant
  that it did not ask for. The testbench's `crossing` run forces the crossing
  on every lane and fails on the release 1.0 RTL; the lane link model finds W5
  with the release 1.0 rule and nothing with the new one. The interface
  specification states the rule and the crossing interval at the pins
  (section "Requests that cross a grant"). The change's review found V1 to
  V12; V1, V2, V3, V6, V8, V9, V10 and V12 are fixed, V1 to V3 with cases of
  the `crossing` run ([doc/design_review.rst](doc/design_review.rst)).
- The change is metal only: no cell added, moved, resized or removed, and
  the 1.0 and 1.1 GDS differ only on Metal1 to Metal5 and Via1 to Via4
  ([runs/eco-w5.rst](runs/eco-w5.rst)). Timing, the clock trees, the lane
  figures and the Liberty models are those of release 1.0.
- W1: a credit probe outside the sign-off bench reads the block's credit at
  each decode and checks it against the testbench's bounds from the pins
  (`make bench-credit`); over the eleven release 1.0 runs it leaves 59
  requests undecided instead of 566, and the largest turnaround stays
  102.5 ns.

Still open:

- V4 and V5: the block's 900 us limit can end up to 61 ns after the die's, so
  an event grant in that gap reaches a die that has discarded its events. The
  fix (a limit of 899 us) changes logic that synthesis shares with the hold
  timer's counter, and is left out of this metal-only change. V7 (an `idle`
  that reads `0000` cuts a request in progress, counted as a CRC error) and
  V11 (a discard of a request that a core reset lost is not marked) are open
  too.
- 59 requests over the eleven runs stay undecided with the probe, and 566
  without it, because their conditions fall inside the testbench's timing
  uncertainty or near a `LANE_ENABLE` change (W1).
- Three of the 30 mutants of the sign-off draw and one of the 20 control
  mutants survive on both releases; no input that the specification allows can
  show them (W2).
- The kit's extra DRC rules, which the release bars leave out at this size,
  were run by hand on the release 1.1 GDS in tiles on eight threads and
  finished in 133 minutes: 269 of 272 rules clean, and 187 markers of pSD.d,
  pSD.d1 and pSD.e, all on the four tile borders. Untiled runs on strips
  around the borders show none of them, so they come from the tiling; no
  untiled run of the whole die was made
  ([runs/release-1.1.rst](runs/release-1.1.rst)). They were not run to the
  end on release 1.0.
- Density and metal fill were not run, and are left to the chip. The SRAMs are
  black boxes to DRC and LVS, and SRAM timing rests on the kit's Liberty
  views. The IR drop was analysed with ideal supplies at the block's pins. The
  eight spare flops of the change are not on a scan chain.

## Targets and results

The layout figures are those of release 1.1; where release 1.0 differs, it is
given in parentheses.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup slack, `func` and `scan`, slow corner | >= 0 | +0.689 ns (`func`), +6.763 ns (`scan`; 1.0: +6.764) | release run |
| hold slack, every mode and corner, removal included | >= 0 | +0.115 ns (fast corner) | release run |
| `core_clk` skew, register and SRAM clock pins | <= 0.6 ns | 0.420 ns | `core-skew` |
| `core_clk` insertion delay, slow corner | <= 3.0 ns | 2.546 ns | `core-skew` |
| lane capture clock spread, both corners | <= 0.5 ns | 0.127 to 0.134 ns (slow), 0.052 to 0.055 ns (fast) | `lane-timing` |
| lane data less clock delay, every bit, both corners | within +-1.0 ns | -0.268 to -0.079 ns (slow), -0.112 to -0.035 ns (fast) | `lane-timing` |
| grant turnaround, every uncontended request | <= 160 ns | 102.5 ns (largest of 1,491 in `workload`; 14,396 timed over all runs with the credit probe) | testbench, `bench-credit` |
| events per 1,000 core cycles | >= 500 | 505.0 (offered 505) | testbench `workload` |
| core cycles between row packets | <= 1591.4 | 1590.8 | testbench `workload` |
| static IR drop per rail | <= 3% | 0.11% | release run |
| die area | 3,123,000 to 3,155,000 um2 | 3,138,862 um2 (2,241.02 x 1,400.64 um) | release run |
| utilization at the floorplan | 52% | 52.26% | `cell-count` |
| cells | 31,000 planned, at most 46,500 | 26,440 (1.0: 26,387; `WB_DEPTH` 16, the largest allowed) | `cell-count` |
| ECO: cells added, removed, resized, moved | 0 | 0 (114 nets rerouted, at most 130) | release run, `frozen` |
| ECO: layers changed | metal and via only | Metal1 to Metal5, Via1 to Via4 | `eco-layers` |
| DRC, LVS, antennas, router markers | none | none | release run |
| line and branch coverage | >= 90% | 99.8% and 99.3% | release run |
| mutants caught, all and control | >= 85%, >= 70% | 90%, 95% | release run |
| review faults caught | every one | 1 of 1 (1.0: 7 of 7) | release run |
| power, workload run, typical corner | none | 38.9 mW (1.0: 38.8 mW) | release run |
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
| `make ci` | the test command: lock, design, testbench, coverage and mutants under the sign-off command; synthesis and placement; the floorplan and scan rule check and its failing case; equivalence of the placed netlist with the RTL; the early sign-off on the placed layout; the credit bench and its failing case; the twelve runs of the release 1.1 testbench on the patched copy |
| `make bench`, `make bench-credit` | the eleven testbench runs of release 1.0 alone, or with the credit probe |
| `make place`, `make gds` | the flow to placement or to the release 1.0 layout |
| `make eco-sources`, `make eco-bench` | the patched copy of the RTL and testbench in `build/eco/w5/src`, and its twelve testbench runs |
| `make eco-gds` | the W5 change on a copy of the routed release 1.0 database, to the release 1.1 GDS |
| `make handoff-views`, `make eco-handoff` | GDS, LEF, Liberty for three corners, netlist, SPEF, SDC for both modes, the lane timing report and a manifest, in `build/handoff/` (release 1.0) or `build/eco/w5/handoff/` (release 1.1) |
| `make eco-layers`, `make eco-paths` | the layers that differ between the two GDS, and the worst paths through the change |
| `make signoff` | both layouts from a clean build, their hand-off views, the sign-off command on both configurations, and the project's own checks on each layout |
| `make release` | the same under the sign-off command's release bars |
| `make extra-rules` | the kit's extra DRC rules on the release 1.1 GDS in tiles on eight threads (hours; by hand) |
| `make check-views`, `make views-timing` | the hand-off views against the routed database |
| `make clock-paths` | `core_clk` latency by stage at the latest and earliest clock pins |
| `make model` | the two protocol models (needs Debian's `rumur`; not part of CI) |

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
- [eco/w5](eco/w5): the RTL and testbench patches of release 1.1, which
  `make eco-sources` applies to a copy
- [runs/](runs/): run records and the table of runs, among them
  [runs/eco-w5.rst](runs/eco-w5.rst) and
  [runs/release-1.1.rst](runs/release-1.1.rst)
- [tb/README.rst](tb/README.rst), [scripts/README.rst](scripts/README.rst),
  [model/README.rst](model/README.rst): the testbench, the project's own
  checks and the protocol models
