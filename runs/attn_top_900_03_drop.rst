900 MHz run 03: static drop at the top
======================================

The sign-off command's ir check was run alone on two tops. The first is the
release 1.0 top rebuilt at commit ``08198ce``, whose DEF digest equals the
one in ``eco/release_1.0.sha256``, after a whole tile sign-off run in the same
build (SIGNOFF PASS, 7.344 mW a tile). The second is the grade's final top
(DEF sha256 ``0cc5ff50``) on the grade's final tile (GDS sha256
``baa9998e``), with that tile's whole sign-off run beside it. Both tops have
the 800 MHz grid and the same bump feed points, and the grade's built bump
file equals ``signoff/attn_top_bumps.toml``.

The north row of tiles reads 2.6 mV more than the south row on VDD and
2.2 mV more on VSS at 800 MHz, and 3.0 and 2.5 mV more at 900 MHz. The cause
is where the top's M6 straps cross the tiles' supply pins, as set out below.
The grade's drop passes both shares, so the grid is unchanged.

Cause of the north-south difference
-----------------------------------

The drop check counts each tile with the power of its own run and adds the
tile's M5 supply pins to the top's grid. It feeds the tile's current into
the middle of every pin, which is the tile's mid-height. From there the
current runs along the 0.12 um pin, at 3.86 ohm per um, to the nearest
crossings of the top's M6 straps. Those straps repeat every 5.4 um from the
bottom of the core, but the two rows of tiles are 142.56 um apart, which is
26.4 strap pitches. The rows therefore meet the straps 2.16 um apart in
phase.

=====  ==========  ============================  ============================
Row    Mid-height  Nearest VDD straps            Nearest VSS straps
=====  ==========  ============================  ============================
South  68.04 um    0.58 um below                 0.20 um below
North  210.60 um   2.74 um below, 2.66 um above  2.36 um below, 3.04 um above
=====  ==========  ============================  ============================

In the south row each pin's current reaches M6 within 0.6 um, and on VSS
the pin's middle and the strap are one node. In the north row the current
runs about 2.7 um each way. The check's own current file shows this on the
west VDD pin of tiles 03 (south) and 11 (north), in amperes::

    M5,187.0680,67.4600,M5,187.0680,68.0400,7.159e-04
    M5,187.0680,68.0400,M5,187.0680,72.8600,1.764e-04
    M5,187.0680,207.8600,M5,187.0680,210.6000,6.541e-04
    M5,187.0680,210.6000,M5,187.0680,213.2600,5.986e-04

On VDD at 800 MHz, the segment currents give 1.81 mV along the pins in the
south row and 4.74 mV in the north row, on average over the row. That is
more than the whole difference of 2.57 mV, because the rest of the path,
through the vias and the mesh to the bumps, reads 0.37 mV less in the north.
VSS does not split as cleanly, because each south pin feeds all of its
current through one via, while each north pin shares it between two.

The cause was confirmed by moving rows. The database that the ir check
exported was solved again by OpenROAD's ``analyze_power_grid``, with the same
layer resistances, feed points and instance power, and with one row of tiles
moved in y. Moving the north row 2.16 um down gives it the south row's phase
and removes the difference. Moving the south row 2.16 um up gives it the
north row's phase, and it then reads as the north row did. The table gives
the mean tile drop of each row in mV and the worst point of the block.

==========================  ======  ======  ======  ======  =====  =====
Case, 800 MHz               VDD S   VDD N   VSS S   VSS N   VDD    VSS
==========================  ======  ======  ======  ======  =====  =====
As built                    8.90    11.47   9.19    11.35   1.86%  1.81%
North row 2.16 um down      8.90    8.72    9.20    8.28    1.49%  1.66%
South row 2.16 um up        11.44   11.48   12.02   11.36   1.86%  1.92%
Both rows 1.08 um down      8.78    10.68   11.04   10.58   1.76%  1.75%
==========================  ======  ======  ======  ======  =====  =====

With the north row moved, the worst VSS point becomes SRAM ``v1``
(11.6 mV), which reads within 0.1 mV of that in every case.

The other suspects show no difference between the halves:

- The load is nearly even. The top's own cells draw 5.25 mW north of the
  spine and 5.76 mW south of it, and each side's four SRAMs 9.16 and
  9.14 mW from their view, plus 5 mW each. Every tile counts 7.344 mW.
- The bump lattice is symmetric about the die's middle (y = 139.32 um), with
  21 pads of each net on either half.
- The strap widths and via arrays are the same in both halves. Each tile
  meets 24 M6 VDD straps in both rows. On VSS it meets 25 in the south row
  and 24 in the north row, so VDD, which shows the larger difference, has
  equal counts.

Note that the check lumps a tile's current at the middle of each pin. In the
tile the current is drawn along the whole pin, so the real drop along the
pins is smaller and nearly the same in both rows. The top's figure errs high,
and most of all in the north row.

Drop of the grade
-----------------

The grade's tile draws 8.474 mW and every SRAM counts 5.7 mW above its view,
which takes the top from 187 to 214 mW. The 800 MHz map solved again at
these powers (tiles at 8.474 mW, SRAMs at 1.125 times their view plus
5.7 mW, the top's own cells at 1.125 times) gave 2.14% on VDD and 2.09% on
VSS. The run on the grade's own top then read the same::

    PASS  ir           2 of 2 items passed, 513 s
    drop/VDD  2.142 % (at most 2.5), 15 mV at u_tile_11 (214.068, 210.6)
    drop/VSS  2.0871 % (at most 2.5), 14.6 mV at u_tile_12 (364.752, 210.6)

The tile's figures come from its whole sign-off run on the same GDS::

    drop/VDD  0.18286 % (at most 0.5), 1.28 mV at clkbuf_leaf_40_clk (31.482, 52.11)
    drop/VSS  0.18929 % (at most 0.5), 1.32 mV at clkbuf_leaf_52_clk (8.748, 61.56)

======================  ===============  ===============  =====
Level                   800 MHz          900 MHz          Share
                        VDD / VSS        VDD / VSS        (900)
======================  ===============  ===============  =====
Tile                    0.119 / 0.124%   0.183 / 0.189%   0.5%
Top                     1.861 / 1.814%   2.142 / 2.087%   2.5%
Sum                     1.980 / 1.938%   2.325 / 2.276%   3%
======================  ===============  ===============  =====

Both sums add two worst points at different places, so they err high. The
north row still reads 3.0 mV (VDD) and 2.5 mV (VSS) more than the south row,
with 5.47 mV along the pins against 2.08 mV on VDD.

Grid
----

No change. The top keeps 0.36 points of its 2.5% share and the tile 0.31
points of its 0.5%, so the grid, the straps and the bump sites stay as they
are at 800 MHz.

If a later build needs margin, the north row is where to take it. An M6
pitch that divides the row spacing, such as 5.28 um (142.56 um over 27),
gives both rows one phase, and its offset can put each row's mid-height
between a VDD and a VSS strap. The moved-row case above suggests that the
worst tile would then read about 2.5 mV lower on VDD at 800 MHz. That pitch
was not built or routed. It adds straps on M6, which also carries the top's
pins and the spine's wiring.

Not checked
-----------

Only the ir check ran on the two tops. Their other sign-off checks did not
run in this work, and the check judges no current density. The grade's tile
run fails only its record check, because ``runs/signoff.csv`` has no row for
the grade yet. Both tops' power is an estimate, because the SRAMs count
their typical view plus an assumed figure, and the activity comes from a run
without cell delays. The moved-row cases are a diagnosis on the exported
database and not layouts.
