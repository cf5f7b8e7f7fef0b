Global route
============

Overflow at the keep-out
------------------------

The first global route, on the clock tree trial of 16:40, stopped with
GRT-0116 after 30 rounds on 2 tracks of Metal1 that would not clear::

    violation type: Horizontal congestion
        srcs: net:u_slot_scheduler.g_lane\[3\].u_slot_lane.waiting
        comment: capacity:0 usage:1 congestion:1
        bbox = (1713.6000, 1188.0000) - (1720.8000, 1195.2000)

The routing cell lies across the east edge of the keep-out (x = 1720.2 um),
and the obstruction covers nearly all of it on Metal1 to Metal5. A cell
placed just east of the edge had its pin in that routing cell, which then
had no capacity to leave by. The placement blockage over the keep-out now
reaches 8 um beyond it on the west, east and south; the routing
obstructions still cover the keep-out alone. The overflow did not come
back.

The same log showed ``Global adjustment: 0%`` and derated resources only
6 to 13 % under the originals: the capacity settings were read by the
floorplan stage alone, and none reached global routing. They now stand in
``flow/route_layers.tcl``, which the global route stage sources.

Capacity kept in hand
---------------------

With 0.65 on Metal2 and 0.5 on Metal3, the route of 17:19 ended with 424
tracks on 300 routing cells over the kept capacity, all with free tracks,
and detailed routing then finished clean. The congestion report put them
in two places:

- the mouth of the south-west row buffer's channel (x 763 to 778 um, y 130
  to 216 um), horizontal, where the row reader's captured words and the
  merge heads turn towards the centre;
- the corridor between the east bank column and the core edge (x 2174 to
  2241 um, around y 760 um), vertical on Metal2, which every wire of lanes
  2 and 3 takes past the SRAMs.

Metal3 at 0.4 and then 0.3 cleared the first place. A region setting of
0.3 on Metal2 over both side corridors made things worse (651 tracks): it
takes capacity away on top of the layer's setting rather than in place of
it, and was dropped. Metal2 at 0.4 cleared the corridor.

=========================  =================  =================  =================
Metal2 / Metal3            0.65 / 0.5         0.5 / 0.3          0.4 / 0.3
=========================  =================  =================  =================
first route, tracks over   415                17                 0
after repair, tracks over  424                17                 1 (free tracks)
Metal2 usage               42.3 %             31.6 %             25.7 %
=========================  =================  =================  =================

The one routing cell left after the repairs at global route has free
tracks; detailed routing was started from it.
