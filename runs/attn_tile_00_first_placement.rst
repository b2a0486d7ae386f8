Tile run 00: first synthesis and placement
==========================================

The first synthesis of the whole tile at four lanes gave 24,363 cells, of
which 6,444 are registers, with 3,817 um2 of cell area. Quick syntheses of
the same RTL at two and eight lanes gave about 20,200 and 30,500 cells, so
four lanes, the planned value, is also the one nearest the 26,000 cells that
the specification plans for a tile. The synthesis log reads::

    Note: [FLOW-040] 24363 cells, 6444 of them registers, area 3817.3; the
    clock of 1250 ps is met with 1 ps to spare, by an estimate of the layout

The outline was sized from the scan netlist at 58%: a die of 57.888 x
131.760 um with the pins on the north edge, the spine's side. Placement at
SS, with ideal clocks, scan flip-flops, 5% OCV and 40 ps of setup
uncertainty:

=========================  ===================  ======================
Figure                     Global placement     Detailed placement
=========================  ===================  ======================
WNS                        +89.8 ps             +75.7 ps
TNS                        0                    0
Utilization                57.7%                58.8%
=========================  ===================  ======================

The worst path ran from the exponential unit's first stage into its second,
the log2(e) multiply, as a ripple of full adders, 26 cells deep. A trial
global route had no overflow and a tightest spot of 93%. Hold and the fast
corner were not looked at before the clock tree.
