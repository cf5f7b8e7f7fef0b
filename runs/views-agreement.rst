Hand-off views against sign-off
===============================

The hand-off views of every release are the Liberty models, the SPEF of
each corner, the netlist and the constraints of each mode. A chip team
times the block from them, so they must not read better than sign-off does
on the same layout. Up to release 1.3 they did. Each corner's SPEF was
extracted in the place and route tool at nominal capacitance with the
platform's via resistance, and the Liberty models were written on those
files. This record finds every cause of the gap and gives the views of all
four layouts (releases 1.0, 1.1 and 1.2 and the 160 MHz grade) the
parasitics that sign-off reads. No layout changed.

The agreement is measured by ``make views-agreement`` (``scripts/README.rst``,
section *Views against sign-off*). It times the hand-off netlist with the
hand-off SPEF of each corner and the hand-off constraints of each mode, and
compares the worst setup and hold slack of every endpoint with sign-off's
slack of that endpoint. A positive difference means that the views read
better than sign-off. The views are judged against a limit of 50 ps. The
views of release 1.3 were compared with the sign-off run of release 1.3
(``make release`` on commit ``46f4be7``), and the new views with the
sign-off run of release 1.3.1 (``make release`` on commit ``8263b3b``),
which runs the comparison itself. The layouts of both are the same files.

Causes
------

Three things made the views read better than sign-off.

The capacitance scale and the via resistance. Sign-off extracts once at
nominal capacitance with the technology LEF's cut resistance, and writes
each corner's file with the capacitance unit scaled by 1.12 (slow), 1.0
(typical) and 0.88 (fast). The views had nominal capacitance at every
corner and the platform's vias, a tenth of the LEF's. The run record *Flow
extraction against sign-off's* measured this on release 1.2, and the grade's
ECO has extracted as sign-off does since release 1.3.

The extraction engine. With the cut resistance and the scale fixed, the
place and route tool's extraction of the same DEF still reads some nets
heavier than sign-off's. On release 1.0, the net ``rebuffer10649`` drives
0.147 pF in its slow SPEF and 0.136 pF in sign-off's, and the clock tree
nets differ by a few femtofarads each. That put functional setup at the
slow corner up to 67.1 ps better than sign-off
(``g_lane[3].u_burst_decoder.burst_used``), and hold up to 58.0 ps better
(``g_lane[0].u_write_buffer.g_entry[14].word[16]``), with 42 endpoints
beyond 50 ps. The same script run in openroad, the tool that sign-off
extracts with, from ``6_final.def`` and the flow's LEFs, reproduces
sign-off's slack: the median difference over every endpoint is 0.0 ps.

The constraints' reference pins. The scan inputs and the output stream
take their budgets from a clock pin near the mean clock arrival of their
domain, which the constraints pick when they are read. The hand-off
constraints were written from a session without parasitics, which picked
other pins than sign-off does. Lane 1's capture flop ``fall_data[1]``, whose
scan input hangs on ``scan_in[1]``, then read hold 49.3 ps better than
sign-off. Written with the slow corner's parasitics loaded, the constraints
name sign-off's pins.

Change
------

``flow/extract_signoff_rc.tcl`` is the only extraction script for sign-off's
resistance and capacitance. ``make final-rc`` (a pattern rule in
``flow/flow.mk``) runs it in openroad on the final DEF of any layout and
writes ``6_final_rc_slow.spef``, ``_typ`` and ``_fast`` beside it. The
hand-off copies those files as its SPEF views, writes each Liberty model in
a session of its own on its corner's file, and resolves the constraints of
each mode on the slow file. The grade's ECO stage runs the same script in
the place and route tool on ``5_route.odb``, as in release 1.3, so its
layout keeps its checksum. The timing checks and reports on a final layout
(``core-skew``, ``lane-timing``, ``clock-paths``, ``clock-report``,
``eco-paths``, ``v4-paths`` and ``grade-paths``) read each corner's file in
a session of that corner. ``check-views`` now fails a SPEF whose capacitance
unit is not sign-off's scale of its corner.

Result
------

Largest difference of any endpoint from sign-off, over both modes, all three
corners, setup and hold (ps, positive where the views read better), and
the endpoints beyond 50 ps:

================  =========================  ===============================
Layout            Views of release 1.3       Views of release 1.3.1
================  =========================  ===============================
release 1.0       +409.6, 22,825 beyond      +12.3, none beyond
release 1.1       +409.9, 22,940 beyond      +12.2, none beyond
release 1.2       +432.8, 21,603 beyond      +19.3, none beyond
grade             +385.5, 22,479 beyond      +23.2, none beyond
================  =========================  ===============================

The largest differences that remain are on port paths. The hand-off
constraints are one file for all corners, with the reference pins and
port budgets resolved at the slow corner, while sign-off resolves them at
each corner. At the typical and fast corners the timing generator input
``frame_in`` reads up to 21.2 ps better on the grade, and the reset and
scan inputs up to 23.2 ps. Internal paths agree within 12 ps.

The grade's views, as ``views-agreement`` writes them
(``build/grade160/checks/views/agreement/summary.rst``, generated by
``scripts/views_agreement.py``):

===================  =========  ==================  ===============  =====================  ======================  =====================================================================================
Mode, corner, check  Endpoints  Sign-off worst, ns  Views worst, ns  Median difference, ps  Largest difference, ps  At
===================  =========  ==================  ===============  =====================  ======================  =====================================================================================
func slow setup      22,841     0.160               0.159            +0.0                   +12.0                   ``u_event_store.g_lane[3].g_bank[0].u_bank_control.read_word[7]$_DFF_PN0_/RESET_B``
func slow hold       22,696     0.334               0.334            +0.0                   +3.5                    ``g_lane[3].u_burst_decoder.word_valid$_DFF_PN0_/D``
func typical setup   22,841     1.049               1.049            +0.0                   +19.6                   ``u_timebase.frame_in$_DFF_PN0_/D``
func typical hold    22,696     0.225               0.225            +0.0                   +2.8                    ``g_lane[3].u_lane_receiver.u_fifo_read.read_gray[3]$_DFFE_PN0P_/D``
func fast setup      22,841     1.107               1.107            +0.0                   +21.2                   ``u_timebase.frame_in$_DFF_PN0_/D``
func fast hold       22,696     0.131               0.131            +0.0                   +1.5                    ``u_config_ring.u_chain.u_shadow_gate.u_cell/GATE``
scan slow setup      22,826     6.654               6.656            +0.0                   +11.5                   ``u_event_store.g_lane[3].g_bank[0].u_bank_control.read_word[8]$_DFF_PN0_/RESET_B``
scan slow hold       22,696     0.334               0.334            +0.1                   +3.3                    ``g_lane[1].u_lane_receiver.u_capture.fall_data[2]$_DFF_PN0_/RESET_B``
scan typical setup   22,826     7.482               7.482            +0.0                   +22.2                   ``u_row_buffer_control.g_lane[2].u_row_lane_stage.staged_word[57]$_DFF_PN0_/RESET_B``
scan typical hold    22,696     0.225               0.225            +0.0                   +4.4                    ``g_lane[1].u_lane_receiver.u_capture.rise_frame$_DFF_PN0_/RESET_B``
scan fast setup      22,826     7.954               7.951            +0.0                   +23.2                   ``g_lane[3].u_burst_decoder.word_data[12]$_DFF_PN0_/RESET_B``
scan fast hold       22,696     0.131               0.131            +0.0                   +8.1                    ``g_lane[0].u_lane_receiver.u_capture.rise_data[1]$_DFF_PN0_/RESET_B``
===================  =========  ==================  ===============  =====================  ======================  =====================================================================================

Each release's table of classes, with the worst slack of every class on
both sides, is written to ``views/agreement/classes.tsv`` in its checks
folder. The release record gives the summary of each layout.

Not checked
-----------

* The intermediate figures of the causes (the place and route tool's
  extraction, the constraints without parasitics) were measured on release
  1.0 in functional mode at the slow corner only.
* The antenna diodes are not in the hand-off netlist, so their pin
  capacitance is missing from ten nets in the views' timing (the SPEF
  names their nodes, and the timer warns). The largest effect was not
  separated from the other differences, and all stay within the limit.
* The Liberty models are compared with the block by ``views-timing`` on the
  same parasitics, not with sign-off directly.
