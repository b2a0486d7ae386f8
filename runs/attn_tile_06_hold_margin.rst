Tile run 06: more hold margin, the release run
==============================================

Flat timing of top run 07 passed, but with +0.4 ps at FF on the scan paths
of the tiles' row registers. The tile's hold repair margins went from 10
and 14 ps (after the tree and on the global routes) to 13 and 17 ps.
Margins of 16 and 20 ps had been tried first in a scratch build: they gave
+10.8 ps at 60.1% utilization, over the specification's 58% with its 1.5
points of tolerance, while 13 and 17 ps gave more hold for fewer cells.

This is the release run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit ``3d772cf``, which also built top run 08 on this tile.

==============================  ==============  ==============
Figure                          Run 05          Run 06
==============================  ==============  ==============
Setup slack, func, SS           +45.2 ps        +44.9 ps
Hold slack, func, FF            +7.1 ps         +11.5 ps
Placed cells                    27,871          28,161
Cell area                       4,613 um2       4,633 um2
Utilization                     58.5%           58.7%
IR drop                         0.12%           0.12%
Clock skew at SS                20 ps           20 ps
==============================  ==============  ==============

The run gave SIGNOFF PASS, with the lock check passing on the locked limits.
It wrote the tile's figures to ``runs/signoff.csv``, so its record check
compared nothing. The margin did not reach the +0.4 ps scan paths in flat
timing, which read the same in top run 08 (see its record).
