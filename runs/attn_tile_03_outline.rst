Tile run 03: frozen outline and straps on the routing tracks
============================================================

The routed tile of run 02 held 61.6% of its core, against the 58% target.
The clock tree, about 2,000 hold buffers on the short scan hops and timing
repair add about 6% to the scan netlist's area after the outline has been
sized. The frozen outline widens the tile to 61.344 um and keeps its height
of 131.760 um, on the top's grid of 0.432 x 2.16 um.

The first routes of the wider tile, and of the old outline after the tile_id
constraint had changed the netlist, did not close. Every run left 1 to 9
violations, shorts on M2 and a few opens, and all of them stood within half
a micron to the right of an M3 strap pair at x = 25.6, 36.5 or 47.3 um::

    violation type: Short
        srcs: net:_08600_ net:_08621_
        bbox = (47.3710, 32.0400) - (47.4530, 32.0580) on Layer M2

The grid put the strap centres at 47.466 and 47.610 um, a quarter of an M3
track off the track grid (tracks at 0.009 + 0.036 k um), and the M5 straps
three eighths of a track off theirs. A strap off its track blocks one track
more than its width needs, and the M2 wires that climb to M3 beside it had
no room left. Halving the M3 straps cut the violations to one, and a larger
M2 adjustment in global routing changed nothing. With the offsets moved by
-0.009 um (M3) and -0.018 um (M5), every strap sits centred on a track, and
both outlines routed with no violation.

================================  =================  =================
Figure (flow, extracted)          Old outline        Frozen outline
================================  =================  =================
Die                               57.888 x 131.760   61.344 x 131.760
Router violations, straps off     2                  9
Router violations, straps on      0                  0
Setup WNS at SS                   +35.0 ps           +37.1 ps
Hold WNS at FF                    +9.9 ps            +7.4 ps
Utilization of the rows           61.5%              58.5%
================================  =================  =================

These are the flow's own figures; the sign-off run of the frozen outline is
recorded in the table of runs once it has been made.
