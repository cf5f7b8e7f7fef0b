Runs
====

Every run of the flow that decided something. Slacks are at the slow corner
for setup and the fast corner for hold; from the clock trees on they are on
propagated clocks, and the rows from 16:54 are sign-off's on extracted
parasitics. Area is the standard cell area without fill. Overflow counts
tracks over the kept global routing capacity; DRC counts the router's
markers after detailed routing, and in the sign-off rows the DRC deck's
markers.

===================  ===========  =============  ========  ========  ========  ==============  =====  =============  ======================
Run                  RTL cells    Stage reached  WNS (ns)  TNS (ns)  Hold      Overflow        DRC    Cell area um2  Record
===================  ===========  =============  ========  ========  ========  ==============  =====  =============  ======================
placement, first     22,220       placement      -1.396    -7.507    -         -               -      -              placement-trial.rst
placement, grants    -            placement      -1.079    -48.1     -         -               -      -              placement-trial.rst
placement, 16:30     22,708       placement      -1.393    -133.8    -         -               -      -              placement-trial.rst
clock trees, 16:41   22,609       clock trees    +0.768    0         +0.100    -               -      -              clock-tree.rst
global route, 16:45  22,609       global route   -         -         -         2 (GRT-0116)    -      -              global-route.rst
flow, 16:49          22,460       final DEF      +0.78     0         -         0, first route  0      -              global-route.rst
flow, 16:54          26,419       GDS            +0.488    0         +0.101    not kept        0      874,844        first-layout.rst
flow, 17:19          26,419       GDS            +0.494    0         +0.109    424 (free)      0      875,265        first-layout.rst
flow, 17:36          26,419       GDS            +0.412    0         +0.119    0, then 1       0      877,950        first-layout.rst
sign-off, 18:45      26,419       sign-off       +0.412    0         +0.119    0, then 1       4      877,950        signoff-first.rst
sign-off, 19:22      26,419       sign-off       +0.453    0         +0.121    0               0      874,123        signoff-pass.rst
sign-off, 20:01      26,387       sign-off       +0.619    0         +0.112    0               0      877,742        signoff-final.rst
flow, 21:33          26,387       GDS            -         -         -         -               0      -              clock-insertion.rst
flow, 22:03          26,387       GDS            +0.75     0         +0.06     0               0      885,567        clock-insertion.rst
flow, 22:17          26,387       GDS            +0.74     0         +0.05     0               0      877,451        spare-cells.rst
sign-off, 22:05      26,387       layout checks  +0.706    0         +0.079    0               0      885,566        release-1.0.rst
flow, 22:38          26,387       GDS            +0.73     0         +0.07     0               0      894,281        release-1.0.rst
sign-off, 23:21      26,387       sign-off       +0.689    0         +0.115    0               0      894,281        release-1.0.rst
release, 23:49       26,387       sign-off       +0.689    0         +0.115    0               0      894,281        release-1.0.rst
ECO W5, 03:27        26,357       GDS (1.1)      -         -         -         -               0      894,281        eco-w5.rst
ECO W5, 03:36        26,440       GDS (1.1)      -         -         -         -               0      894,281        eco-w5.rst
sign-off, 03:37      26,440       layout checks  +0.689    0         +0.115    -               0      894,281        eco-w5.rst
sign-off, 04:21      26,387       sign-off       +0.689    0         +0.115    0               0      894,281        release-1.1.rst
sign-off, 04:54      26,440       sign-off 1.1   +0.689    0         +0.115    0               0      894,281        release-1.1.rst
release, 05:24       26,387       sign-off       +0.689    0         +0.115    0               0      894,281        release-1.1.rst
release, 05:24       26,440       sign-off 1.1   +0.689    0         +0.115    0               0      894,281        release-1.1.rst
ECO V4, 10:33        26,427       GDS (1.2)      -         -         -         -               0      894,281        eco-v4.rst
sign-off, 10:37      26,427       layout checks  +0.690    0         +0.115    -               0      894,281        eco-v4.rst
sign-off, 12:50      26,489       sign-off 1.2   +0.690    0         +0.115    0               0      894,281        release-1.2.rst
release, 13:26       26,387       sign-off       +0.689    0         +0.115    0               0      894,281        release-1.2.rst
release, 13:26       26,440       sign-off 1.1   +0.689    0         +0.115    0               0      894,281        release-1.2.rst
release, 13:26       26,489       sign-off 1.2   +0.690    0         +0.115    0               0      894,281        release-1.2.rst
grade trial, 17:24   26,476       global route   +0.138    0         +0.109    4 edges (free)  -      870,556        grade160-trial.rst
grade bench, 19:41   -            testbench      -         -         -         -               -      -              grade160-bench.rst
grade, 19:40         26,498       sign-off 1.3   +0.109    0         +0.126    1 edge (free)   0      895,544        grade160-layout.rst
grade, 20:33         26,498       sign-off 1.3   +0.116    0         +0.111    -               0      891,370        grade160-layout.rst
grade, 20:57         26,498       clocks, slack  +0.160    0         +0.131    2 edges (free)  -      896,207        grade160-layout.rst
grade, 21:17         26,498       sign-off 1.3   +0.160    0         +0.131    2 edges (free)  0      896,207        grade160-layout.rst
release, 22:01       26,387       sign-off       +0.689    0         +0.115    0               0      894,281        release-1.3.rst
release, 22:01       26,440       sign-off 1.1   +0.689    0         +0.115    0               0      894,281        release-1.3.rst
release, 22:01       26,489       sign-off 1.2   +0.690    0         +0.115    0               0      894,281        release-1.3.rst
release, 22:01       26,498       sign-off 1.3   +0.160    0         +0.131    2 edges (free)  0      896,207        release-1.3.rst
bench 1.3.1, 02:26   -            testbench      -         -         -         -               -      -              bench-1.3.1.rst
release, 03:28       26,387       sign-off       +0.689    0         +0.115    0               0      894,281        release-1.3.1.rst
release, 03:28       26,440       sign-off 1.1   +0.689    0         +0.115    0               0      894,281        release-1.3.1.rst
release, 03:28       26,489       sign-off 1.2   +0.690    0         +0.115    0               0      894,281        release-1.3.1.rst
release, 03:28       26,498       sign-off 1.3   +0.160    0         +0.131    2 edges (free)  0      896,207        release-1.3.1.rst
lp run 1, 14:22      22,916       slack, power   +0.713    0         +0.134    -               -      -              lp-layout.rst
lp run 3, 14:40      22,906       checks, power  -         -         -         -               -      -              lp-layout.rst
lp run 4, 14:46      22,906       checks         -         -         -         -               -      -              lp-layout.rst
lp run 5, 15:03      22,906       checks, power  -         -         -         -               -      -              lp-layout.rst
lp sign-off, 15:51   22,906       sign-off 1.4   +0.864    0         +0.120    -               0      870,410        lp-layout.rst
release, 15:54       26,387       sign-off       +0.689    0         +0.115    -               0      894,281        release-1.4.rst
release, 15:54       26,440       sign-off 1.1   +0.689    0         +0.115    -               0      894,281        release-1.4.rst
release, 15:54       26,489       sign-off 1.2   +0.690    0         +0.115    -               0      894,281        release-1.4.rst
release, 15:54       26,498       sign-off 1.3   +0.160    0         +0.131    -               0      896,207        release-1.4.rst
release, 15:54       22,906       sign-off 1.4   +0.864    0         +0.120    -               0      870,410        release-1.4.rst
r15 trial, 02:56     -            slack, clocks  +0.309    0         +0.104    -               -      -              release-1.5.rst
r15 SRAM pin, 03:21  -            slack, clocks  +0.594    0         +0.103    -               -      -              release-1.5.rst
r15 record, 05:24    27,211       record         +0.485    0         +0.111    -               0      894,365        release-1.5.rst
release, 05:50       27,211       sign-off 1.5   -         -         -         -               -      -              release-1.5.rst
release, 07:25       27,211       sign-off 1.5   +0.882    0         +0.087    -               0      888,855        release-1.5.rst
release, 07:25       27,200       sign-off 1.5   +0.108    0         +0.134    -               0      907,090        release-1.5.rst
release, 07:25       23,582       sign-off 1.5   +0.665    0         +0.117    -               0      873,147        release-1.5.rst
r16 grade, 16:02     -            slack          +0.026    0         +0.129    -               -      -              release-1.6.rst
r16 record, 17:58    27,347       record         +0.688    0         +0.115    -               0      896,350        release-1.6.rst
r16 record, 17:58    27,268       record         +0.112    0         +0.121    -               0      896,770        release-1.6.rst
r16 record, 17:58    23,708       record         +0.757    0         +0.117    -               0      886,230        release-1.6.rst
r16 record, 19:30    27,347       record         +0.682    0         +0.117    -               0      891,275        release-1.6.rst
r16 record, 19:30    27,268       record         +0.091    0         +0.127    -               0      903,081        release-1.6.rst
release, 20:16       27,347       sign-off 1.6   +0.682    0         +0.117    -               0      891,275        release-1.6.rst
release, 20:16       27,268       sign-off 1.6   +0.091    0         +0.127    -               0      903,081        release-1.6.rst
release, 20:16       23,708       sign-off 1.6   +0.757    0         +0.117    -               0      886,233        release-1.6.rst
r16 record, 21:50    27,268       record         +0.125    0         +0.135    -               0      902,346        release-1.6.rst
r16 record, 21:50    23,708       record         +0.425    0         +0.121    -               0      887,347        release-1.6.rst
release, 22:02       27,347       sign-off 1.6   +0.682    0         +0.117    -               0      891,275        release-1.6.rst
release, 22:02       27,268       sign-off 1.6   +0.125    0         +0.135    -               0      902,346        release-1.6.rst
release, 22:02       23,708       sign-off 1.6   +0.425    0         +0.121    -               0      887,347        release-1.6.rst
r17 record, 01:49    27,553       record         +0.835    0         +0.113    -               0      897,941        release-1.7.rst
r17 record, 01:49    27,513       record         +0.160    0         +0.132    -               0      909,709        release-1.7.rst
r17 record, 01:49    23,918       record         +0.948    0         +0.090    -               0      888,136        release-1.7.rst
release, 02:01       27,553       sign-off 1.7   +0.835    0         +0.113    -               0      897,941        release-1.7.rst
release, 02:01       27,513       sign-off 1.7   +0.160    0         +0.132    -               0      909,709        release-1.7.rst
release, 02:01       23,918       sign-off 1.7   +0.948    0         +0.090    -               0      888,136        release-1.7.rst
release, 02:52       27,553       sign-off 1.7   +0.835    0         +0.113    -               0      897,941        release-1.7.rst
release, 02:52       27,513       sign-off 1.7   +0.160    0         +0.132    -               0      909,709        release-1.7.rst
release, 02:52       23,918       sign-off 1.7   +0.948    0         +0.090    -               0      888,136        release-1.7.rst
r18 record, 01:18    27,839       record         +0.433    0         +0.107    -               0      907,623        release-1.8.rst
r18 record, 01:18    27,783       record         +0.178    0         +0.142    -               0      912,995        release-1.8.rst
r18 record, 01:18    24,167       record         +0.545    0         +0.118    -               0      884,671        release-1.8.rst
release, 02:15       27,839       sign-off 1.8   +0.433    0         +0.107    -               0      907,623        release-1.8.rst
release, 04:08       27,839       sign-off 1.8   +0.433    0         +0.107    -               0      908,301        release-1.8.rst
release, 04:08       27,783       sign-off 1.8   +0.073    0         +0.139    -               0      913,893        release-1.8.rst
release, 04:08       24,167       sign-off 1.8   +0.545    0         +0.118    -               0      884,671        release-1.8.rst
===================  ===========  =============  ========  ========  ========  ==============  =====  =============  ======================

The placement rows use ideal clocks, the clock tree row placement
estimates, and the 16:49 row and the flow rows from 22:03 the flow's own
report after the ECO. The rows of 21:33 are the clock tree trials of the core
clock's pin and settings, compared by insertion delay in their record. The
sign-off row of 22:05 ran the layout checks only, and its hold figure is the
shift-mode removal of a lane reset, which led to the hold margins of 22:38. The
layout of 17:36 is at 59.27 % utilization of a 3.139 mm2 die.

The rows from 03:27 are of 21 December, and the rows marked 1.1 are the W5
change on the release 1.0 database. The ECO of 03:27 gated the request with
the open event grant alone, in four spare muxes; it was replaced by the word
count of 03:36 after the change's review (row V1 of the review table). Their
RTL cells are those of the patched RTL synthesized again. The sign-off row of
03:37 ran the layout, timing and logic checks of the 1.1 configuration, and
the row of 04:21 is the release 1.0 configuration again with the testbench
that the credit probe changed. The release rows of 05:24 are the two
configurations of one ``make release`` run.
The rows marked 1.2 are the V4 change on the release 1.1 database. The
sign-off row of 10:37 ran the layout checks of the 1.2 configuration, the row
of 12:50 the whole 1.2 configuration with ``--record`` in the working tree,
and the release rows of 13:26 are the three configurations of one ``make
release`` run on a clean clone.
The grade trial row of 17:24 (21 December) is the release 1.2 RTL at a
``core_clk`` period of 6.25 ns through global route, timed by the project's
session on the global route's wires. The grade bench row of 19:41 is the
grade's RTL, with its slot guards counted in 6.25 ns cycles, in the testbench
and the sign-off command's function and fault checks, without a layout.
The grade rows from 19:40 are sign-off runs on the grade's full layouts at
6.25 ns; the first two failed the lane port skew, and the run of 21:17
passed every check. The release rows of 22:01 are the four configurations
of one ``make release`` run on a clean clone.
The rows marked lp (22 December) are the low-power revision's runs from
synthesis to GDS: run 1 was timed by sign-off's timing and electrical
checks alone, runs 3 to 5 by the project's checks and sign-off's power check,
and the sign-off row of 15:51 is the whole ``graupel_seq_lp`` configuration
with ``--record`` on run 5's layout, rebuilt in ``build/lp`` from the
committed flow with the same checksums. The release rows of 15:54 are the
five configurations of one ``make release`` run on a clean clone; its
release 1.2 run was killed for memory and run again alone from 17:39.
``equivalence.rst`` records the equivalence check of the placed netlist.

Generated files
---------------

``signoff.csv`` is written by the sign-off command (``signoff run
signoff/graupel_seq.toml --record``, ``signoff run
signoff/graupel_seq_w5.toml --record`` and ``signoff run
signoff/graupel_seq_v4.toml --record``) and holds the figures of the sign-off
runs of 04:21 (release 1.0, the same as those of 23:21), 04:54
(release 1.1, under the name ``graupel_seq-w5``) and 12:50 (release 1.2,
under the name ``graupel_seq-v4``), and the sixteen rows of
``graupel_seq_lp`` come from its run of 15:51 on 22 December.
``lp-layout.png`` is drawn by ``make lp-picture`` from the revision's final
DEF. ``lp-power-groups.rst``, ``lp-hold-cells.rst`` and
``lp-clock-levels.rst`` hold the tables that ``make lp-records`` wrote in
the release 1.4 run (``scripts/power_groups.py``, ``scripts/hold_cells.py``
and ``scripts/clock_levels.py``). ``eco-w5.png`` is drawn by
``make eco-picture`` from the final DEF of release 1.1, and ``eco-v4.png`` by
``make v4-picture`` from that of release 1.2 (run record *ECO V4*). ``layout.png`` is drawn by ``make layout-picture`` from the final DEF, and
``placement.png`` by ``make place-picture`` from the placed DEF of the
placement trial. ``grade160-placement.png`` is drawn by ``make place-picture
FLOW_RESULTS=<the trial's results folder> PLACE_PICTURE=runs/grade160-placement.png``
from the placed DEF of the 160 MHz grade's placement trial.

The rows marked r15 and the release rows of 23 December are release 1.5.
The r15 rows are layouts of the 137.5 MHz part in the working build, judged
by sign-off's slack, electrical and clock checks alone: the trial of 02:56
failed the clock slew at one SRAM clock pin, and the layout of 03:21 gave
that pin a buffer of its own. The record row of 05:24 is ``--record`` on the
figure checks of the fourth layouts of the three parts (the part's row
shown). The release row of 05:50 is ``make release`` of commit ``9c0dcc8``,
whose part failed ``gatesim`` on a chain that ended on a flop without reset,
and the rows of 07:25 are the part, the grade and the low-power revision of
``make release`` on a clean clone of commit ``aff532c``. ``r15-layout.png``
is drawn by ``make r15-picture`` in that run.

The rows marked r16 and the release rows of 23 December from 16:02 on are
release 1.6. The grade row of 16:02 is sign-off's slack and electrical
checks on the grade's first layout with the tree builder's slew aim, whose
skew missed (0.621 ns). The record rows of 17:58 are ``--record`` on the
figure checks of the first release 1.6 layouts of the part, the grade and
the low-power revision; the part and the grade were laid out again after the
capture nudge change and recorded at 19:30. The release rows of 20:16 are
``make release`` on a clean clone of commit ``13dcf3d``, whose fault check
failed for the part and the revision (the planted fault N1 in ``crc`` at
7.2727 ns). The record rows of 21:50 are the grade and the revision laid out
again with their port buffers held and, in the revision, the late clock
stage. The release rows of 22:02 are ``make release`` on a clean clone of
commit ``33397f7``, which signed off all three parts under the release bars.
``r16-layout.png`` is drawn by ``make r15-picture`` in that run.

The rows marked r17 and the release rows of 24 December are release 1.7.
The record rows of 01:49 are ``--record`` on the figure checks of the three
parts laid out with the N10 mend (the part, the grade and the low-power
revision). The release rows of 02:01 are ``make release`` on a clean clone of
commit ``901eba8``, which signed off all three parts but left control mutant
96 alive, and the rows of 02:52 are ``make release`` on a clean clone of
commit ``9b0043e``, whose bench runs the N10 cases on every lane.
``r17-layout.png`` is drawn by ``make r15-picture`` in that run.

The rows marked r18 and the release rows of 26 December are release 1.8. The
record rows of 01:18 are ``--record`` on the figure checks of the three parts
laid out with the second form of the N10 mend (commit ``959f857``), before the
routed ECO's SRAM clock step. The release row of 02:15 is ``make release`` on
a clean clone of commit ``afb0932``, which signed off the part but whose
project checks found the part's and the grade's ``core_clk`` skew over 0.6 ns;
it was stopped before the other verdicts. The release rows of 04:08 are ``make
release`` on a clean clone of commit ``9a513fa``, which adds that step and
signed off all three parts under the release bars. ``r18-layout.png`` is drawn
by ``make r15-picture`` in that run.
