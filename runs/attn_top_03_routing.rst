Top run 03: routing, hold and the top's region
===============================================

Estimated and extracted wires
-----------------------------

On the first routed runs the clock tree read 150 ps later on the global
routes than on the placement, the hub registers at 609 to 668 ps at SS, and
registers spread from 407 to 767 ps. Hold repaired on either estimate went
largely to the wrong ends. The estimates then used the layers' own
resistance and capacitance. Every stage now reads the platform's extraction
rules as well, so that placement and global-route estimates foretell the
extraction: the hub registers read 528 ps on the global routes and 526 ps on
the extracted layout.

The final stage first reported a setup slack of 240 ps and a hold miss of
44 ps. Those figures had no wires in them, because an extraction reaches the
timer only once its SPEF is written and read back. The stage now does both.

Hold
----

Hold is repaired once, on the global routes, and no longer after the tree.
The input ports need the most of it. Their minimum delay of 0 counts from the
mean arrival of a tree of about 500 ps at SS, and the 5% derates take the
launch and the capture apart by about 50 ps. The scan hops come next. Before
repair, on the global routes, the ends that missed hold fell into these
groups (FF, one earlier run):

===================================  =========  ==============
Ends                                 Count      Summed miss
===================================  =========  ==============
Writeback first stage, data          489        8.5 ns
Collector, scan inputs               726        4.4 ns
Writeback, scan inputs               181        3.0 ns
Load path beat registers, data       165        2.6 ns
Others                               158        0.9 ns
===================================  =========  ==============

The kit's delay cells, which the platform bars, are freed for hold repair
alone. Freed for the whole flow, they had become the port buffers. With an
aim of 5 ps past zero the extracted layout missed hold by 1.8 ps at FF, so the
aim is now 10 ps.

Slew
----

Slew repair on the global routes added 9,221 buffers to 8,955 nets, nearly
all of them long nets over the tiles that it sharpens beyond any limit. It
now runs on the placement alone, with a fifth of each slew and load limit in
hand. The extracted layout has one slew miss left, 0.8 ps at
``u_collector.capture_data[271]``, whose net the tile's ``res_data[15]``
drives as a constant with no arc in the tile's view.

Region utilization
------------------

The hub widens until the top's region reaches 52%, counted from the scan
netlist's cells times a growth factor. A factor of 1.20 gave 54.9% after
global routing, past the limit of 54%. Measured from the final layout, the
factor is 1.36.

Final figures
-------------

====================================  ===================  ==================
Figure                                Hold aim 5 ps,       Hold aim 10 ps,
                                      growth 1.60          growth 1.36
====================================  ===================  ==================
Setup WNS at SS, extracted            +100.0 ps            +89.1 ps
Setup WNS at FF                       +306.0 ps            +299.1 ps
TNS                                   0                    0
Hold WNS at SS / FF                   +18.1 / -1.8 ps      +36.9 / +11.3 ps
Global route overflow                 0                    0
Router violations                     0                    0
Cells, taps included, fill left out   --                   28,174
Delay cells                           --                   6,027
Top's cell area                       3,839 um2            3,934 um2
Region utilization                    49.7%                52.2%
Die                                   558.144 x 278.640    553.392 x 278.640
====================================  ===================  ==================

Global routing left between 88 and 305 gcell edges over the capacity that it
keeps back for the detailed router, none over the edges' own tracks.
