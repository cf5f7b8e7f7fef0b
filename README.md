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

## Status

This commit is release 1.0. `make release` on a clean clone of commit
`55723f9`, whose tree differs from this one only in `README.md`, `runs/`
and `doc/integration.rst`, which the build does not read, rebuilt every result from the committed files, and the sign-off
command's release run gave SIGNOFF PASS under the release bars, with an empty
pending list, in both modes (`func` and `scan`) at the slow, typical and fast
corners; every project check passed on the same layout
([runs/release-1.0.rst](runs/release-1.0.rst)). Every figure below comes from
that run, from its project checks, or from the testbench runs inside it,
unless the table names another run.

Closed in this release:

- The `core_clk` insertion delay is 2.546 ns against 3.0 ns (0.45 ns of
  margin, from 22 ps), with 0.420 ns of skew. The pin moved to the middle of
  the south edge and the SRAM clocks hang one level above the leaves
  ([runs/clock-insertion.rst](runs/clock-insertion.rst)).
- The testbench times every request that the specification's definition calls
  uncontended, 1,491 of 1,544 in the `workload` run (row W1 of
  [doc/design_review.rst](doc/design_review.rst)), and a power-up run asserts
  every reset with the clocks stopped.
- Counterexample M3 and core resets inside a burst and a row segment (M1) are
  shown at the pins, and the review's serious findings S1 to S5, M2 and M3 are
  planted as sign-off faults, each caught by the bench.
- 408 spare cells are placed for metal-only changes
  ([runs/spare-cells.rst](runs/spare-cells.rst)).
- The hand-off views name their commit and flow run, come with a manifest, and
  are checked against the routed database by `make check-views` and
  `make views-timing`.

Still open:

- 480 requests over the eleven runs stay undecided and untimed, because their
  conditions fall inside the testbench's timing uncertainty or their credit
  cannot be bounded from the pins (W1).
- Three of the 30 mutants of the sign-off draw and one of the 20 control
  mutants survive; no input that the specification allows can show them (W2).
- A request that crosses an `idle` grant is kept by the block and repeated by
  the die. A testbench probe showed it, and the specification does not yet
  say how the die must treat such a request (W5).
- The kit's extra DRC rules, which the release bars leave out at this size,
  are not checked. Run flat on one core under the sign-off command, they ran
  past its 180-minute limit twice, once on the release layout, and a run of
  the kit's full deck in deep mode had not finished after 104 minutes. They
  are left to the chip's DRC ([runs/release-1.0.rst](runs/release-1.0.rst)).
- Density and metal fill were not run, and are left to the chip. The SRAMs are
  black boxes to DRC and LVS, and SRAM timing rests on the kit's Liberty
  views. The IR drop was analysed with ideal supplies at the block's pins.
- The RTL was frozen at `a4cd482` and changed once after freeze (`5d8f091`),
  for counterexamples M2 and M3.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup slack, `func` and `scan`, slow corner | >= 0 | +0.689 ns (`func`), +6.764 ns (`scan`) | release run |
| hold slack, every mode and corner, removal included | >= 0 | +0.115 ns (fast corner) | release run |
| `core_clk` skew, register and SRAM clock pins | <= 0.6 ns | 0.420 ns | `core-skew` |
| `core_clk` insertion delay, slow corner | <= 3.0 ns | 2.546 ns | `core-skew` |
| lane capture clock spread, both corners | <= 0.5 ns | 0.127 to 0.134 ns (slow), 0.052 to 0.055 ns (fast) | `lane-timing` |
| lane data less clock delay, every bit, both corners | within +-1.0 ns | -0.268 to -0.079 ns (slow), -0.112 to -0.035 ns (fast) | `lane-timing` |
| grant turnaround, every uncontended request | <= 160 ns | 102.5 ns (largest of 1,491) | testbench `workload` |
| events per 1,000 core cycles | >= 500 | 505.0 (offered 505) | testbench `workload` |
| core cycles between row packets | <= 1591.4 | 1590.8 | testbench `workload` |
| static IR drop per rail | <= 3% | 0.11% | release run |
| die area | 3,123,000 to 3,155,000 um2 | 3,138,862 um2 (2,241.02 x 1,400.64 um) | release run |
| utilization at the floorplan | 52% | 52.26% | `cell-count` |
| cells | 31,000 planned, at most 46,500 | 26,387 (`WB_DEPTH` 16, the largest allowed) | `cell-count` |
| DRC, LVS, antennas, router markers | none | none | release run |
| line and branch coverage | >= 90% | 99.8% and 99.3% | release run |
| mutants caught, all and control | >= 85%, >= 70% | 90%, 95% | release run |
| review faults caught | every one | 7 of 7 | release run |
| power, workload run, typical corner | none | 38.8 mW | release run |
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
room for about 10 GB before you start.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, testbench, coverage and mutants under the sign-off command; synthesis and placement; the floorplan and scan rule check and its failing case; equivalence of the placed netlist with the RTL; the early sign-off on the placed layout |
| `make bench` | the eleven testbench runs alone |
| `make place`, `make gds` | the flow to placement or to the final layout |
| `make handoff-views` | GDS, LEF, Liberty for three corners, netlist, SPEF, SDC for both modes, the lane timing report and a manifest in `build/handoff/` |
| `make signoff` | the flow from a clean build to GDS and the hand-off views, the sign-off command in full, and the project's own checks |
| `make release` | the same under the sign-off command's release bars |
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
- [runs/](runs/): run records and the table of runs
- [tb/README.rst](tb/README.rst), [scripts/README.rst](scripts/README.rst),
  [model/README.rst](model/README.rst): the testbench, the project's own
  checks and the protocol models
