Flow extraction against sign-off's
==================================

The 160 MHz grade trial found that the flow's extracted parasitics read the
merge head paths and lane 2's write buffer to writer paths up to 0.41 ns
better than sign-off at the slow corner. The ECO stage repairs on those
parasitics, so a path that it counts as met can fail at sign-off. This
record finds the cause on release 1.2's routed layout and gives the grade an
extraction that agrees with sign-off's.

Every figure below is from release 1.2's ``6_final.odb`` (``eco_v4``), timed
in functional mode at 7.2727 ns by ``scripts/grade_paths.tcl`` in the
router's own session (slow Liberty, ``constraints/func.sdc``, 5% derates,
one path an endpoint). Only the SPEF changes between runs. Sign-off's
parasitics are those of its parasitics and slack run on release 1.2 (SPEFs
dated 17:33, 21 December, in ``signoff-timing-v4``). That run was read, not
repeated.

How the two extract
-------------------

Both extractions use the same rules file, the kit's
``IHP_rcx_patterns.rules``, with its single model, and the same resistance
merge limit of 50 ohms. Two things differ.

Sign-off extracts once at nominal capacitance and writes one SPEF a corner
that differs only in its capacitance unit::

    slow_1p08V_125C.spef   *C_UNIT 1.12 PF
    typ_1p20V_25C.spef     *C_UNIT 1 PF
    fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

The flow writes one SPEF with ``*C_UNIT 1 PF`` and reads it at every corner,
so at the slow corner it sees 12% less wire capacitance than sign-off.

Sign-off also sets each cut layer to the technology LEF's resistance before
it extracts. The flow's database has other values, because the place and
route tool stores the via values of the platform's ``setRC.tcl`` in the
database's technology each time a stage sources it, and extraction takes via
resistance from there:

=========  ==================  =====================
Cut layer  flow database, ohm  LEF and sign-off, ohm
=========  ==================  =====================
Via1-Via4  2.0                 20
TopVia1    0.4                 4.0
TopVia2    0.22                2.2
=========  ==================  =====================

Summed over all 43,674 nets, the flow reads 2.08 Mohm where sign-off reads
7.87 Mohm, and 480.3 pF where sign-off reads 526.2 pF (469.8 pF before its
scale). Sign-off grounds couplings under 0.1 fF and the flow keeps them, but
the timer grounds every coupling in both cases, so that changes no delay.

Cause
-----

The capacitance scale accounts for almost all of the gap. The long paths of
both classes have single-strength cells driving nets of 50 to 130 fF, whose
delay follows the net capacitance nearly in proportion (``_03868_``, driven
by a ``nand3_1``, takes 1.34 ns at sign-off). The via resistance adds 10 to
30 ps on these paths. On the endpoint of each class with the largest gap:

==============================  ==================  ==============  =============
SPEF                            ``lane_upper[13]``  ``stage[14]``   median, all
==============================  ==================  ==============  =============
sign-off, slow                  1.597               0.941           0
flow ``6_final.spef``           1.887               1.352           +0.029
flow, LEF vias only             1.861               1.319           +0.030
flow, capacitance x 1.12 only   1.590               0.995           -0.008
flow, both                      1.567               0.960           -0.010
==============================  ==================  ==============  =============

Setup slack in ns of the merge head ending at ``lane_upper[13]`` and of
lane 2's write buffer path ending at ``stage[14]``. The last column is the
median difference from sign-off over every endpoint. Net by net on
sign-off's worst path of each class (flow, then flow with both fixes, then
sign-off), ending at ``head_fields[43]`` and at ``stage[14]``:

================  ===============  =====================  =================  ======================
Net               Driver           C, fF                  R, ohm             stage delay, ns
================  ===============  =====================  =================  ======================
``_03817_``       ``or3_1``        46.9 / 52.6 / 51.7     156 / 336 / 337    0.404 / 0.429 / 0.424
``_03868_``       ``nand3_1``      99.7 / 111.6 / 111.2   283 / 499 / 501    1.224 / 1.346 / 1.339
``_03883_``       ``nor3_2``       22.0 / 24.7 / 24.4     80 / 242 / 243     0.189 / 0.201 / 0.199
``net15194``      ``inv_2``        115.6 / 129.5 / 131.5  360 / 954 / 959    0.510 / 0.550 / 0.553
``net12013``      ``inv_1``        40.6 / 45.5 / 46.3     137 / 515 / 519    0.489 / 0.548 / 0.556
``_10989_``       ``o21ai_1``      66.5 / 74.5 / 76.5     175 / 391 / 394    0.928 / 1.013 / 1.033
``net17769``      ``dlygate4sd1``  1.3 / 1.4 / 1.2        10 / 82 / 83       0.222 / 0.223 / 0.221
================  ===============  =====================  =================  ======================

Summed over the data stages, the merge head path takes 5.089, 5.367 and
5.320 ns, and the lane 2 path 5.008, 5.352 and 5.360 ns.

What remains is the extraction engines' own difference. The median ratio
of the flow's scaled capacitance to sign-off's is 1.015 on nets of 20 to
50 fF and 0.999 above 100 fF, but 1.097 on nets under 5 fF. Paths of many
short stages, such as the merge compare, therefore read somewhat worse than
at sign-off.

Change
------

``flow/extract_signoff_rc.tcl`` extracts as sign-off does. It sets each cut
layer of the database in memory to the technology LEF's resistance (and
stops if it finds none), extracts once at nominal capacitance, and writes
``5_route_slow.spef``, ``_typ`` and ``_fast`` beside ``EXTRACT_SPEF`` with
the units scaled by 1.12, 1.0 and 0.88. ``EXTRACT_SPEF`` gets the slow
corner's copy. ``flow/grade_eco.tcl`` runs the releases' ``flow/eco.tcl``
with each corner reading its own SPEF (``read_spef -corner``). That is
needed because ``eco.tcl`` reads a single SPEF into both corners, and the
slow SPEF read at the fast corner put hold up to 0.22 ns better than
sign-off (the unscaled one, as today, up to 0.09 ns).

The grade's flow runs both in its ECO stage (``EXTRACT_TCL`` and
``ECO_TCL`` in ``flow/grade.mk``), and ``make final-rc`` writes the final
layout's corner files (``6_final_rc_slow.spef`` and so on), because the
final report's ``6_final.spef`` still has the database's vias and nominal
capacitance. The releases keep their scripts, so their databases do not
change.

Result
------

Before and after, slow corner setup, against sign-off's slack on the same
layout (worst slack in ns; median and largest endpoint difference from
sign-off, positive where the flow reads better):

=================================  =====  ========  =====================  =====================
Class                              Ends   Sign-off  ``6_final.spef``       LEF vias, x 1.12
=================================  =====  ========  =====================  =====================
merge heads                        220    1.108     1.328, +0.234, +0.290  1.056, -0.052, -0.093
write buffer to writer, lane 2     62     0.941     1.345, +0.279, +0.411  0.949, -0.023, -0.063
write buffer to writer, others     155    1.673     1.889, +0.144, +0.329  1.651, -0.014, -0.067
bank read                          256    0.726     0.778, +0.007, +0.094  0.731, +0.003, +0.023
SRAM inputs                        566    1.248     1.387, +0.036, +0.391  1.183, -0.011, -0.083
other ``core_clk``                 15510  0.853     1.138, +0.023, +0.433  0.802, -0.006, -0.139
every endpoint                     22841  0.689     0.728, +0.029, +0.433  0.667, -0.010, -0.139
=================================  =====  ========  =====================  =====================

At the fast corner, with each corner on its own file, worst hold reads
0.131 ns against sign-off's 0.130 ns, and every hold endpoint lies within
-0.019 and +0.023 ns of sign-off's. Worst fast setup reads 1.106 against
1.105 ns.

Lane 2's write buffer to writer class now agrees within 20 ps at its worst
endpoint (+8 ps) and reads 23 ps worse at the median. The merge heads do
not reach 20 ps: they read 52 ps worse at the median and 93 ps at most,
from the short-net capacitance above. The error lies on the safe side for
setup. A single capacitance scale cannot close it. With 1.095 in place of
1.12 the merge heads agreed at the median (+5 ps), but lane 2's endpoints
then read up to 0.10 ns better than sign-off, so the script keeps
sign-off's factor.

No endpoint of the design reads more than 0.043 ns better than sign-off
with the change (69 of 22,841 by more than 0.02 ns, most of them other
``core_clk`` paths, and 0.034 ns at most on a write buffer to writer path).
The ECO's setup margin of 0.05 ns covers that, so these classes need no
margin of their own. Without the change a margin would have to cover
0.41 ns on lane 2 and 0.43 ns on other ``core_clk`` paths, not only the two
classes that the trial named.

Not checked
-----------

- The comparison above ran on release 1.2's ``6_final.odb`` in a
  standalone session. The grade's own layout, repaired on these parasitics,
  is recorded in the run record *160 MHz grade, layout and closure*.
- Only functional mode was timed. The scan mode, the typical corner and the
  clock figures (insertion and skew) were not compared.
- Sign-off was not run again in this work tree. Its release 1.2 output was
  read as it stands.
- Other timing scripts of the project (``eco-paths``, ``v4-paths``,
  ``clock-report``, the lane timing report) read ``6_final.spef``, and
  ``flow/handoff.tcl`` extracts every corner at nominal capacitance with the
  database's vias. They keep the same gap and were not changed.
