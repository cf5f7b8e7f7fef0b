160 MHz grade, placement trial
==============================

The first run of the 160 MHz grade: the release 1.2 RTL, without changes,
synthesized with ``core_clk`` at 6.25 ns and laid out on the die, pins and
macro positions of release 1.2 through clock tree synthesis and global
route. The flow ran on 6 threads in ``build/grade160``, at commit
``97f8260`` with the cell count of ``scripts/grade_paths.tcl`` added::

    make grade-grt grade-timing grade-offset

Synthesis to global route took about 4 minutes (clock trees 111 s, global
placement 21 s, global route 16 s). The timing is the project's own session
on the global-route database at the slow corner (1.08 V, 125 C), with the
global route's wire estimate, 5% derates, the setup uncertainty of 3% of the
period (0.1875 ns), scan flops and clock gates in place, in one session a
corner. It is not sign-off's slack check, which needs a routed and
extracted layout.

.. image:: grade160-placement.png
   :alt: Placed design of the trial: the same two columns of bank pairs,
         row buffers in the south corners and keep-out at the north edge as
         release 1.2.

Design and floorplan
--------------------

===========================================  ==================  ======================
Figure                                       trial, 6.25 ns      release 1.0, 7.2727 ns
===========================================  ==================  ======================
RTL                                          release 1.2         release 1.0
standard cells after synthesis               26,476              26,387
die, um                                      2,241.02 x 1,400.64 2,241.02 x 1,400.64
utilization at the floorplan                 52.30 %             52.26 %
standard cell area at global route           870,556 um2         871,761 um2
clock tree cells                             2,537               2,801
hold buffers                                 1,584               2,427
other buffers                                4,324               3,974
logic cells and registers                    31,459              31,247
overflow at global route                     4 edges, 4 tracks   3 edges, 3 tracks
===========================================  ==================  ======================

The release columns are those of the release 1.0 flow at the same stage
(``build/flow``), timed by the same script at 7.2727 ns; releases 1.1 and
1.2 keep its cells. The die comes from ``KEEP_DIE_AREA``. The pin section of
the placed DEF and the macro positions and orientations are the same as
those of release 1.0 (equal checksums of the DEF's pin section, an equal
macro record). Synthesis at 6.25 ns gave about the same netlist as at
7.2727 ns (26,489 standard cells for the release 1.2 RTL there): its estimate missed
6.25 ns by 0.03 ns on a lane capture path, which does not depend on
``core_clk``. The overflow counts gcell edges over the adjusted capacity,
each of which still has free tracks, as in release 1.0.

Timing at global route
----------------------

No endpoint fails setup or hold. Worst paths by class, slow corner::

    # 5_1_grt.odb, the global route, core_clk 6.250000 ns
    setup: 0 failing endpoints
      bank read                  0.138 ns  ..u_macro/B_DOUT[29] -> ..g_bank[1].u_bank_control.read_word[29]
      row buffer read            0.142 ns  ..g_buffer[1]..u_macro/A_DOUT[58] -> ..u_row_reader.captured_data[122]
      lane3_clk other            0.322 ns  ..u_grant.lane_grant[3] -> lane3_grant[3]
      output stream              0.667 ns  out_ready -> u_output_packer.out_data[50]
      core_clk other             0.743 ns  u_merge.head_time[22] -> u_merge.merge_data[5]
      reset release              0.796 ns  u_core_reset.held -> ..u_row_tracker.header_row[0]/RESET_B
      write buffer to writer     0.980 ns  ..u_write_buffer.read_index[2] -> ..u_writer.stage[29]
      SRAM inputs                0.990 ns  ..u_row_write_arbiter.last_lane[0] -> ..u_macro/A_ADDR[6]
      merge heads                1.634 ns  ..u_prefetch.read_index[0] -> u_merge.lane_upper[6]
      crossing core_clk to lane3_clk  4.165 ns (set_max_delay of 6.25 ns)
    hold: 0 failing endpoints
      SRAM inputs                0.253 ns  ..u_writer.write_data[13] -> ..u_macro/A_DIN[13]
      core_clk other             0.295 ns  ..u_write_buffer.g_entry[12].word[9] -> ..g_entry[13].word[9]/SCD
    core_clk: 8226 sinks, insertion 2.300 ns, skew 0.432 ns

At the fast corner (1.32 V, -40 C) no endpoint fails either. The worst hold
is +0.109 ns into an SRAM data input (``..u_writer.write_data`` to
``A_DIN``), then +0.111 to +0.116 ns in each lane's capture and FIFO paths,
and the worst setup +1.102 ns on a lane input.

The project's core-skew check on the clock-tree database (placement
estimate) reads 0.395 ns of skew and 2.369 ns of insertion, against the
targets of 0.6 and 3.0 ns. The SRAM clock pins arrive at 1.973 to 2.132 ns,
the registers at 2.160 to 2.369 ns, the bank read capture registers
(``read_word``) at 2.164 to 2.362 ns and the row reader's (``captured_data``)
at 2.187 to 2.325 ns.

The bank read meets 6.25 ns here because the clock tree put the capture
register of the worst bank 0.07 ns ahead of its macro's clock pin, where
release 1.2 has 0.29 ns (derated) on its worst bank read. The path is the
macro's 5.61 ns from ``B_CLK`` to ``B_DOUT`` (derated), 1 ps of wire and
0.32 ns of scan-flop setup, so it has no logic to remove. The grant outputs
keep their 10 ns budget but read 0.39 ns less than in release 1.0 at the same
stage, because hold repair made one output buffer a delay cell; the
release's ECO stage sets that trade.

Clock offset tried
------------------

``make grade-offset`` tries the plan's fix on a copy of the clock-tree
database (``flow/capture_offset.tcl``): each leaf net that clocks bank or row
reader capture registers drives them through one ``buf_2`` of its own, 138
buffers for 384 registers, placed by the detailed placer. The core-skew check
and the paths by class then ran at the slow corner on the placement estimate,
before and after:

=========================================  ==========  ==========
Figure                                     clock tree  with offset
=========================================  ==========  ==========
bank read, worst setup                     -0.003 ns   +0.146 ns
row buffer read, worst setup               +0.162 ns   +0.292 ns
other ``core_clk`` paths, worst setup      +0.478 ns   +0.490 ns
failing setup endpoints                    1           0
other ``core_clk`` paths, worst hold       +0.359 ns   +0.167 ns
``core_clk`` skew (core-skew check)        0.395 ns    0.540 ns
``core_clk`` insertion (core-skew check)   2.369 ns    2.513 ns
=========================================  ==========  ==========

The buffer moves the capture clocks by about 0.145 ns and both targets still
hold, with 0.06 ns of skew to spare; the latest pin is now a capture register
(``..g_lane[1].g_bank[0].u_bank_control.read_word[19]``). The hold figure that
falls is a scan shift path into a capture register (``..u_prefetch.g_entry[3]
.word[25]`` to ``read_word[17]/SCD``), which the repair after the tree would
take up. Note that on the clock-tree database the placement estimate reads
the bank read at -0.003 ns, where global route and the repair on its wires
gave +0.138 ns.

Flow parasitics against sign-off's
----------------------------------

To judge how far these figures can be trusted, the same script timed the
routed release 1.2 layout twice at 7.2727 ns, once with the flow's extracted
parasitics (``6_final.spef``) and once with those of sign-off's run of 12:50.
With sign-off's parasitics every class reads within 2 ps of sign-off's slack
report (bank read +0.726 against +0.727 ns, write buffer to writer +0.941
against +0.942 ns). With the flow's, the median
endpoint reads 0.03 ns better, the bank read 0.05 ns better, but the merge
heads 0.24 ns (median) and the write buffer to writer paths of lane 2 up to
0.41 ns better. The trial's slacks on those classes carry the same doubt.

Changes the grade needs
-----------------------

=============================================  ==========  ================================================
Change                                         Kind        Path or cause
=============================================  ==========  ================================================
bank and row reader capture registers          clock       ``B_CLK`` to ``read_word`` and ``A_CLK`` to
clocked at least 0.1 ns after their macro                  ``captured_data``: +0.14 ns at global route,
                                                           -0.27 and -0.08 ns on the release 1.2 layout
repair to sign-off's parasitics, or a margin   flow        merge heads and write buffer to writer, read up
of 0.3 ns on long core paths                               to 0.41 ns better by the flow's extraction
slot guards in 6.25 ns cycles                  RTL         ``slot_timer``: the burst guards are counted in
(112, 138, 189, 291)                                       7.2727 ns cycles, so at 6.25 ns each lasts 14%
                                                           less than the burst and grant path it covers
reset row time of 1,851 cycles                 RTL         ``ROW_TIME_RESET`` gives 120 frames/s only at
                                                           7.2727 ns; the ring can load 1,851 meanwhile
grant output hold repair kept to the budget    flow        ``lane3_grant[3]``: +0.32 ns where release 1.0
                                                           had +0.71 ns at the same stage
=============================================  ==========  ================================================

The plan's section *160 MHz grade* derives each class from release 1.2's
sign-off paths. What was not run: detailed routing, extraction, the ``scan``
mode, the offset through global route and repair, and every sign-off check
of the grade.
