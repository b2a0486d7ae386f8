Top run 09: flat timing without the tiles' parasitics
=====================================================

Top runs 05 to 08 were closed against a flat-timing check that found the
tile's timing views about 33 ps optimistic on hold at FF, from the tiles'
result registers to the collector. The layout flow therefore took 60% off
the views' early delays, and repaired every core input against an arrival
30 ps earlier than its budget. The same check read the tile's own paths at
+0.4 ps of hold at FF and +96.2 ps of setup at SS, where the tile's sign-off
read +11.5 and +44.9 ps.

Cause
-----

The check ran in the installed OpenSTA, which read the sixteen tile SPEFs
with ``read_spef -path`` and then the top's SPEF without an error, but kept
none of the tiles' parasitics. Asked for its annotation on the run-08 layout
(``excerpts/attn_top_09_flat.txt``), it named 474,000 drivers without
parasitics, 29,661 in every tile, that is every loaded net inside the tiles.
Without their wires the tiles' clock trees and paths were fast: hold inside
the tiles shrank to +0.4 ps, setup grew to +96.2 ps, and the result
registers launched about 33 ps early, which looked like optimism in the view.

The check now runs in the layout tool's timer, one corner a session, as the
sign-off command does, and counts the annotation of every level before it
times. A driver with loads and no parasitics fails it. Only 40 drivers in
each tile carry none, each a full adder's output with no load. The check's
fault target feeds it a tile SPEF without a tenth of its nets, which it
refuses. It takes 40 s in place of 15 minutes.

The same paths in both analyses
-------------------------------

On the run-08 layout, with the flow's extraction at both levels:

=======================================================  ==========  ====================
Path                                                     Tile alone  Flat, 16 tiles
=======================================================  ==========  ====================
Setup at SS into ``u_scalar.u_mul...ab_stage[40]``       +33.17 ps   +33.13 to +33.16 ps
Hold at FF into ``u_do_row`` chain 0 element 259         +11.82 ps   +11.81 to +11.82 ps
=======================================================  ==========  ====================

Flat timing now sets its figures on those paths: setup +33.2 ps at SS (the
tile's path above) and hold +11.4 ps at FF (a scan hop in the top's
broadcast branch 6). The tile's sign-off reads +44.9 ps on another path
(``u_scalar.u_exp`` from ``s3_square`` to ``s4_cube``) because its own
extraction of the same layout carries 10% less wire capacitance than the
flow's (16.77 against 18.65 pF over all 29,771 nets). Timed in one timer,
the ``ab_stage[40]`` path reads +33.8 ps with the flow's SPEF and +48.7 ps
with sign-off's. The flow, its views and the flat check therefore err on the
slow side for setup. Hold at FF differs by 0.3 ps (flow +11.8, sign-off
+11.5).

The tile views against flat timing
----------------------------------

One result path, ``u_tile_13/res_data[0]`` to the collector at FF, stage by
stage on the new layout:

==========================================  ============  ============
Stage                                       View          Flat
==========================================  ============  ============
Top's tree to the tile's ``clk`` pin        200.5 ps      200.5 ps
Tile's tree to ``res_data_q[0]``            (in the arc)  +83.7 ps
Register, inverter, output buffer, wires    (in the arc)  +101.6 ps
Clock to ``res_data[0]``, one arc           +186.0 ps     +185.3 ps
Arrival at the collector's D pin            387.2 ps      386.8 ps
==========================================  ============  ============

The new check ``check-tile-views`` times every slack through every tile pin
at all sixteen instances, from the view and from the netlist, at SS, TT and
FF. On register paths the view is at most 2.2 ps optimistic at SS, 1.6 at
TT and 1.0 at FF, and elsewhere pessimistic. Paths that start or end at a
top-level port differ by up to 31 ps both ways, because the port budgets
count from the register nearest the mean clock arrival, which is a tile
register in flat timing and a top register beside the views. The check's
fault target times the SS view at FF, which it refuses (235.6 ps optimistic).

Fix
---

The flow-mode derate of 0.40 on the tile views and the -30 ps core input
hold budget are gone from the top's constraints: the views need no margin
within their measured 2.2 ps, and flat timing gives the core inputs 16 ps
more hold slack than timing with the views (+69.5 against +53.5 ps at the
worst load-stream input). The top was rebuilt from synthesis.

================================  ================  ================
Top, flow figures                 Run 08            Run 09
================================  ================  ================
Hold repair cells                 7,353             6,042
Setup at SS (6_final)             +96.5 ps          +128.4 ps
Hold at FF (6_final)              +11.4 ps          +10.8 ps
Flat, func SS setup / hold        +33.2 / +31.9 ps  +33.1 / +28.6 ps
Flat, func FF hold                +11.4 ps          +10.8 ps
Flat, shift FF hold               +11.4 ps          +10.8 ps
================================  ================  ================

The run-08 column is the new check on the run-08 layout, rebuilt from commit
``d420c68``. This layout was not taken through the sign-off command; the
clock tree that followed replaced it.
