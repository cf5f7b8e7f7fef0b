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

The block is signed off: the sign-off command gave SIGNOFF PASS on every
check, in both modes (`func` and `scan`) at the slow and fast corners, in its
run of 20:01 ([runs/signoff-final.rst](runs/signoff-final.rst)), and the
project's own checks passed on the same layout. Every figure below comes from
that run, or from the checks and testbench runs on commit `5d8f091`. `make
signoff` from a clean clone of commit `054d1ad` rebuilt the flow to GDS and the
hand-off views and gave SIGNOFF PASS again (30 checks, the record check among
them, within 2% of `runs/signoff.csv`), with every project check passing, in
21 minutes on 15 cores.

The RTL was frozen at `a4cd482`. One change has been made since, in
`5d8f091`, for the protocol models' counterexamples M2 and M3 (a core reset
could lose a lane's request; the `resets` run failed on the frozen RTL). The
outline that the 52% utilization rule gives is a die of 2,241.02 x 1,400.64 um
(3.139 mm2), from the flow run of 17:36
([runs/first-layout.rst](runs/first-layout.rst)) and unchanged since. After
the freeze an RTL change needs a reason from a report, a review or a failing
test.

What is open:

- The testbench tests the 160 ns turnaround on the requests that it can
  classify as uncontended from the pins, 181 of 1,540 in the workload run,
  fewer than the specification's definition covers (row W1 of
  [doc/design_review.rst](doc/design_review.rst)).
- Three mutants of the sign-off draw survive (27 of 30 caught, row W2), and
  the testbench case for counterexample M3 does not show that fault at the
  pins; only the lane link model does.
- A core reset that meets a burst in progress is covered only in part (row M1).
- `core_clk` insertion delay is met with 22 ps to spare.
- The kit's extra DRC rules and the density rules were not run; the SRAMs are
  black boxes to DRC and LVS; SRAM timing rests on the kit's Liberty views.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup slack, `func` and `scan`, slow corner | >= 0 | +0.619 ns (`func`), +6.505 ns (`scan`) | sign-off, 20:01 |
| hold slack, every mode and corner | >= 0 | +0.112 ns (fast corner) | sign-off, 20:01 |
| `core_clk` skew, register and SRAM clock pins | <= 0.6 ns | 0.311 ns | `core-skew` |
| `core_clk` insertion delay, slow corner | <= 3.0 ns | 2.978 ns | `core-skew` |
| lane capture clock spread, both corners | <= 0.5 ns | 0.128 to 0.134 ns (slow), 0.053 to 0.055 ns (fast) | `lane-timing` |
| lane data less clock delay, every bit, both corners | within +-1.0 ns | -0.290 to -0.081 ns (slow), -0.121 to -0.033 ns (fast) | `lane-timing` |
| grant turnaround, uncontended | <= 160 ns | 92.5 ns (largest of 181) | testbench `workload` |
| events per 1,000 core cycles | >= 500 | 505.0 (offered 505) | testbench `workload` |
| core cycles between row packets | <= 1591.4 | 1590.8 | testbench `workload` |
| static IR drop per rail | <= 3% | 0.20% | sign-off, 20:01 |
| utilization at the floorplan | 52% | 52.26% | `cell-count` |
| cells | 31,000 planned, at most 46,500 | 26,387 (`WB_DEPTH` 16, the largest allowed) | `cell-count` |
| DRC, LVS, antennas, router markers | none | none | sign-off, 20:01 |
| line and branch coverage | >= 90% | 99.8% and 99.3% | sign-off, 20:01 |
| mutants caught, all and control | >= 85%, >= 70% | 86.7%, 90% | sign-off, 20:01 |
| power, workload run, typical corner | none | 38.8 mW | sign-off, 20:01 |

The targets marked with the project's checks (`core-skew`, `lane-timing`,
`cell-count`) are measured by scripts in [scripts/](scripts/README.rst), which
the sign-off command does not replace; `make signoff` runs them after it.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off and
judges every check listed above, plus the synthesis, place-and-route,
simulation and equivalence tools that [tools/README.rst](tools/README.rst)
names with their versions, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator
and the IHP SG13G2 PDK in `$PDK_ROOT`. Make `build/` a link to a folder with
room for about 5 GB before you start.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, testbench, coverage and mutants under the sign-off command; synthesis and placement; the floorplan and scan rule check and its failing case; equivalence of the placed netlist with the RTL; the early sign-off on the placed layout |
| `make bench` | the ten testbench runs alone |
| `make place`, `make gds` | the flow to placement or to the final layout |
| `make handoff-views` | GDS, LEF, Liberty for three corners, netlist, SPEF, SDC for both modes and the lane timing report in `build/handoff/` |
| `make signoff` | the flow from a clean build to GDS, the sign-off command in full, and the project's own checks |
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
