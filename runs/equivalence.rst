Equivalence of the placed netlist
=================================

``make equivalence`` proves the placed netlist of the flow equal to the RTL,
in CI after placement. The netlist copy and the reference both lack the
nine ``scan_out`` ports, ``scan_en`` is held at 0, all six clocks are
listed and the pulse rule is off.

The first jobs paired registers one to one and ended with exit 2
(unmatched registers)::

    diagnosis: registers without partner (none found): golden _8002_[0], golden _8002_[1], golden _8002_[2], golden _8062_[0] and 8 more

These are ``u_writer.lane_credit[2:0]`` of each lane, which nothing reads,
so synthesis drops them (``registers.tsv`` marks them ``removed ... unused``)
while the reference keeps them. The job now compares registers free, under
``mode: replace``, and the netlist of 16:51 (26,419 cells) passed in 10 s::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...

To see that the check can fail, one ``sg13g2_and2_1`` of the slot timer
(``_18239_``) was changed to ``sg13g2_or2_1`` in a copy of the netlist. The
same job ended after 8 min 43 s with exit 2, and named that gate::

    diagnosis: suspect: _18239_ (sg13g2_or2_1) net _00984_; a change here can mend all
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; ...

Only exit 0 passes, so the target failed as it must. The broken copy is not
part of CI.
