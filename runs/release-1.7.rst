Release 1.7
===========

Release 1.7 mends review row N10, a serious fault that the review of the
release 1.5 link change showed and release 1.6 left open, and lays out again the three parts that are delivered: the
137.5 MHz part, the 160 MHz grade and the low-power revision. All times are
of 24 December.

A request between the block's end and the die's limit
-----------------------------------------------------

After a core reset the die counts from its first grant with no request, and
a die whose limit passes in a pause starts a new count at once, also with no
request, which runs on when the pause ends. In either count the die may send
a request at any time, also after the block's count has ended and before its
own limit. The block took such a request with its count ended: it loaded the
hold timer, set the request and issued an event grant as soon as the slot
allowed, which a row slot could put after the die's limit. Counts that begin
at a decoded request do not have the gap, because the die's request stays
outstanding to its limit. The gap grows with the restarts in a pause: the
block counts 898 ticks from its own end, the die 900 us from its limit, so
each restart puts the die's limit up to 2.2 us further behind, and after
three restarts it came after the six-tick hold that keeps the ``idle`` back
too.

The scheduler now takes no request in the hold after a count that ends
outside a pause with no request held, and drops a request decoded in the
count's last cycle unless it grants it in that cycle. The hold grows by three
ticks for each restart, up to 15 restarts. A die that sent its request after
its limit keeps it until the lane's next ``idle``, which the scheduler sends
after the hold as to any quiet lane, and the request that answers that
``idle`` starts an early count, as after a lost request. The die's rules do
not change.

The release's bench patch places the last ticks of a count with no request
so that the die's limit comes 0.15 us before a row slot at the pins, and
gives the die one event 0.48 us before its limit: after a core reset, on all
four lanes at once (``resetlimit``, the end of ``resets``), and in a count
restarted in a pause that has since ended, once on lane 3 and three times on
each lane in turn (``pauselimit``, the end of ``stall``). On the release 1.6
RTL at 7.2727 ns (bench of commit ``9b0043e``)::

   [108964 ns] resetlimit: lanes 1111 get one event each 480 ns before their limit at die time 2926, a row slot 153 ns after it
   ERROR at 111711.3 ns: lane 0: event grant without a request

   [115334 ns] pauselimit, one limit in the pause: lanes 1000 get one event each 480 ns before their limit at die time 2852, a row slot 153 ns after it
   ERROR at 118108.7 ns: lane 3: event grant without a request

With ``+follow=1`` the core reset case shows the late grant on every lane.
On the mended RTL without the hold's growth the one-limit case passes and the
first three-limit case stops::

   ERROR at 280061.3 ns: lane 0: event grant without a request

and on the mended RTL each case ends with the die's limit holding the event
and no event grant after it. The planted faults ``*_n10_request_taken_in_hold``
(caught by ``resets``) and ``*_n10_hold_not_grown`` (caught by ``stall``)
take each part of the mend back in every configuration.

The bench's turnaround check now sets aside a request decoded in such a hold,
as the specification's definition of an uncontended request asks. The die
model logs the restarts of the count that each limit ends, and the check
places the block's end and hold from the limit. On the mended RTL the
resumelost case of ``crc`` met that rule: after the die's limit its next
request came 1.9 us later, inside the hold, and was ended by the ``idle``
that followed; before the check knew the rule it counted that request as
uncontended and failed the run.

Layouts
-------

The three parts were laid out again from synthesis with the flow of release
1.6 unchanged, at six threads each, and recorded at 01:49 with ``--record``
on the figure checks. Against the release 1.6 layouts:

======================================  ==================  ==================  ==================
Figure, release 1.6 to 1.7              137.5 MHz part      160 MHz grade       low-power rev.
======================================  ==================  ==================  ==================
cells after synthesis                   27,347 to 27,553    27,268 to 27,513    23,708 to 23,918
setup slack, ``func``, slow             +0.682 to +0.835    +0.125 to +0.160    +0.425 to +0.948
hold slack, worst mode and corner       +0.117 to +0.113    +0.135 to +0.132    +0.121 to +0.090
``core_clk`` insertion (ns)             2.860 to 2.673      2.426 to 2.644      2.602 to 2.840
``core_clk`` skew (ns)                  0.497 to 0.482      0.522 to 0.576      0.542 to 0.574
farthest port buffer (um)               49.3 to 45.5        44.0 to 41.7        39.3 to 43.1
power, typical corner (mW)              37.11 to 37.30      43.31 to 43.61      30.34 to 29.74
======================================  ==================  ==================  ==================

The revision's power is that of the goal's window, 20 to 145 us of the
workload. Each lane's scheduler gains five flops, the restart count and the
request hold flag, and the scan chains hold 2,094 flops on each core chain
(2,089 in release 1.6). The grade's and the revision's skews come within
0.03 ns of the 0.6 ns target; no change of the flow was made for them.

Control mutant 96
-----------------

The release run of commit ``901eba8`` (02:01) signed off all three parts, but
its mutant draw left control mutant 96 alive in every configuration::

   96,control,survived,,slot_lane.sv:390: u_slot_scheduler.g_lane[0].u_slot_lane.restarts[0] stuck at 0 in 'restarts <= restarts + 4'd1;'

With it lane 0's restart count stays at zero, so its hold after a count does
not grow. The pause cases ran on lane 3 alone, and the core reset case on
lane 2. The bench patch of commit ``9b0043e`` runs the core reset case on all
four lanes at once, since the four dies count from the same slot start, and
the three-limit pause case on each lane in turn after the one-limit case on
lane 3. On the mended RTL without the hold's growth the three-limit case
now stops on lane 0::

   ERROR at 280061.3 ns: lane 0: event grant without a request

and on the release 1.6 RTL the core reset case stops on every lane. The
``stall`` run grew from 4.5 to about 9.5 s of simulation, ``resets`` by
about 1 s.

Release run
-----------

``make release`` ran on a clean clone of commit ``9b0043e`` from 02:52 to
03:48, with ``build`` a link to an empty folder. The three layouts were built
side by side at six threads each, the sign-off command ran under the release
bars on the three configurations side by side, and the project's checks ran
beside it; ``make release`` exited 0. The sign-off command's verdicts::

   SIGNOFF PASS graupel_seq: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS graupel_seq_160: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS graupel_seq_lp: 31 passed; not applicable: lock, rebuilt, levels

The lock check compares nothing in a clone that has no locked originals
beside it; ``signoff lock`` in the working tree passed (0 of 11 locked files
missing or changed, no pending row). The fault check caught 20 of 20 planted
faults in the part and the revision and 21 of 21 in the grade. The mutant
check caught 28 of 30 mutants and 19 of 20 control mutants, one more proved
equivalent, in each configuration. Every layout figure equals that of the
release run of ``901eba8`` (02:01 to 02:51), which also passed under the
release bars, and of the layouts recorded at 01:49.

======================================  ==============  ==============  ==============
Figure                                  137.5 MHz part  160 MHz grade   low-power rev.
======================================  ==============  ==============  ==============
setup slack, ``func``, slow             +0.835 ns       +0.160 ns       +0.948 ns
hold slack, worst mode and corner       +0.113 ns       +0.132 ns       +0.090 ns
``core_clk`` insertion                  2.673 ns        2.644 ns        2.840 ns
``core_clk`` skew                       0.482 ns        0.576 ns        0.574 ns
earliest clock pin (SRAM)               2.191 ns        2.068 ns        2.266 ns
farthest port buffer                    45.5 um         41.7 um         43.1 um
views-timing, driving cells             7.6 ps          8.4 ps          6.3 ps
views-agreement, optimistic side        +10.5 ps        +7.3 ps         +25.1 ps
power, typical corner                   37.30 mW        43.61 mW        29.74 mW
cells after synthesis                   27,553          27,513          23,918
======================================  ==============  ==============  ==============

The revision's hold slack is in scan mode at the fast corner, the others'
in ``func`` mode. The revision's power is that of the goal's window, 20 to
145 us of the workload. The bench check's twelve runs took 34.1 s of
simulation together. ``.ci/run`` on a clean clone of the same commit with an
empty ``HOME`` ran from 02:52 to 03:09 and exited 0.

The manifests of the hand-off views, each written at 02:57 from commit
``9b0043e`` (file, bytes, sha256):

137.5 MHz part (``build/r15/handoff/``)::

   graupel_seq.gds             74109780  24ff72902b9241637c280e971b054cc753364ca4771c0d389fa1f6029454616a
   graupel_seq.lef                71524  5f394cfcc544f53d57b3b7ade8719a86c2ebf1c822e9b1b131be7edc50ad24c3
   graupel_seq.v                7421301  60bc5e033b1973e127fa0e01a29291e900405d8d2f43820dd53ef95f173bf56d
   graupel_seq_fast.lib          615113  e98311df3c73f535d9d5d928b7ac6d6c4b6d45acdd46d1857b642f0a4d7eebcb
   graupel_seq_fast.spef       52674254  d54bc493c1e080aa537be2fc6f4aca60775c407254773d8e7670519be0a9141e
   graupel_seq_func.sdc           72436  f9324f00d6c3d021c89d2ee843bf9f04db5df26c43999f2e8dc8ff06a2f809bd
   graupel_seq_scan.sdc           77174  4c6256c71bd005a6e64f0c84b07a39b13bd4b19415a60ceb6636b4f06f1a815a
   graupel_seq_slow.lib          602999  80ec163ad7c0086312c13e50689cc9322dc378431798a8cfa946aa02c2cc4461
   graupel_seq_slow.spef       52674254  c49bf5ae8635840108590258f4293082103ba88ba140a15531cec8514ff7ddc0
   graupel_seq_typical.lib       616597  b703d0ba4fcc8ff179e7a789aa7285c1277a4881067995f41bcb39004563a3d2
   graupel_seq_typical.spef    52674253  1122ea3760cc4a22f655786d35547496cdde20206c25e77553e5441b64b3da6c
   lane_timing.rst                15612  f0bdf7b97cfc44192b0870bf68e930a2f503e19d9905b431029ee9307645b6ce

160 MHz grade (``build/grade160/handoff/``)::

   graupel_seq.gds             74749112  cc2927ea9153e125d2e48c951f456618c65de28a21bd6a8bab85c2024754230c
   graupel_seq.lef                68426  25bd5075c22536b087250617c35cc1db2f4503e151c05f1b22915ef47d95e6b1
   graupel_seq.v                7538946  9285f98a8a5a688be680047870b2c963f57fe8842f02be0c03365d49005453ef
   graupel_seq_fast.lib          614556  c110eb4a7895a4138419ab82ddf88e7632f8a5da89f857bb79aeb9560e06eb6e
   graupel_seq_fast.spef       53443792  dd4bb2d8a806f667d45286cdcb1efefad5d931a60864c4041221181325f048f2
   graupel_seq_func.sdc           71390  cb5f649459eb43d7680d56866e8a3a8349d20494ffef9ed69d1db299dd898976
   graupel_seq_scan.sdc           75992  b2d7cf325c234ef008e37851c7eda379d0d50164601eaf80c16a7f396cdcdcb4
   graupel_seq_slow.lib          591347  f0f9f358bfeefc3691891aec1fc65eb2851d80f384a8e3ff530ca0772fef60df
   graupel_seq_slow.spef       53443792  e9dec8d214d610e0d4c5a4f907428474f9cd29b172cd314a1335a7a0d210dc7f
   graupel_seq_typical.lib       616135  de7dd8fcc50a58fef126d09545bb21b185b4952d7ff1a2c507c957bf5ed33080
   graupel_seq_typical.spef    53443791  fe52ef52157fae1c60d078cf52b637c2de96d3e7d0ad28bcbb1cf063bcd7ad14
   lane_timing.rst                15612  096aa8b35b9156a6bc4d2496b18dd9f7b6694ce62ca0ae20db3fae10df1b9833

low-power revision (``build/lp/handoff/``)::

   graupel_seq.gds             72451764  32d8bbc1e5ef1aee2625a89e4b4b49a162ee6d856f906ce62491830338da0790
   graupel_seq.lef                70410  defca9a65b4bda8c67d870de6045190a9e7f49f518427084271f9552ff5800c7
   graupel_seq.v                7103546  d56cea008bb00c9c3e4ea0e472cf7da85eae34e736a5708ced73bc7e34823226
   graupel_seq_fast.lib          609926  94b2d120e850ba111e9a8c94b4b284d7f00ee73c3097818982cd7394cc81f411
   graupel_seq_fast.spef       50583234  11bd975a97b384f613ecab0cd37bb2ecd7cfcac48fdf705191ddc381b82cc444
   graupel_seq_func.sdc           72286  b1fd67f21f94370f0b83ad3624a71c41bd512c42fa303b973eb7023e9c567380
   graupel_seq_scan.sdc           76640  0d621f14d6ff542dd2458bef30a5d153d32a9c176ed68bc0f43cec2c213ac733
   graupel_seq_slow.lib          602055  2a26cfce7c7f0e1d350ac95954d62deb2cd9e1d43977eca781744772f827927d
   graupel_seq_slow.spef       50583234  2871a3db8e9fea13cb9e7c02b296e3ddecd170569243b4260df72d14099e2406
   graupel_seq_typical.lib       611519  01a33ee91c1bc5bbb8882e6a8d519d56ff6ac286d5421dcf897621818580f969
   graupel_seq_typical.spef    50583233  9da9b912a4c22f08c89eef9204295d63689624fc5225f7545f9769b6e823fa47
   lane_timing.rst                15612  03973dd275fb75a46b919a24f5ecece7dfb193e1c5d30e68dc4d4fb727584ca9

``runs/r17-layout.png`` is the part's layout picture from ``make
r15-picture`` in that run.

Not checked
-----------

No run reaches more than three restarts in one pause, the end of the hold's
growth at 15 restarts, or an early count with restarts whose hold outlasts
the 63 ticks of the quiet time. The N10 cases run with dies that count their
microsecond boundaries; a die that counts elapsed time is not run against
them. The turnaround check places the block's hold from the die's limits,
not from the block's own count. The protocol models in ``model/`` do not
describe releases 1.5 to 1.7.
