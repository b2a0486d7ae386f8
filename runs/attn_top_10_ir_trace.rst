Top run 10: the rise in the top's IR drop
=========================================

The top's static drop read 1.23% in run 05 and 1.87% in run 08, of its 2%
share, with the same grid and bumps. Both layouts were measured again with
the sign-off command's power and drop checks alone: run 05's layout rebuilt
at its commit (``4a7d07c``, whose hold repair again added 5,779 cells), and
the release layout of run 08. Each was measured once with a whole tile
sign-off run in the same build and once without one.

Cause
-----

Without a whole tile run in the build, the top counts the tiles as drawing
nothing, and the power check says so in a note. With one, each tile counts
with its own run's power, 7.4 mW, which adds 118.5 mW to the top's 69 mW.
Run 08 was the first top run made after a whole tile run in the same build,
because ``make signoff`` runs the tile first. Every earlier top run counted
the tiles at zero.

==========  =============  =========  =========  =========  ==================
Layout      Tiles counted  Power      VDD        VSS        Worst place
==========  =============  =========  =========  =========  ==================
Run 05      no             70.14 mW   1.2349%    1.4794%    SRAMs k1 and v1
Run 08      no             69.40 mW   1.2356%    1.4773%    SRAMs k1 and v1
Run 05      yes, 7.393 mW  188.43 mW  1.8736%    1.8237%    tiles 11 and 12
Run 08      yes, 7.406 mW  187.89 mW  1.8750%    1.8267%    tiles 11 and 12
==========  =============  =========  =========  =========  ==================

On the same footing the two layouts agree within 0.002 points. The 1,574
more hold cells of run 08 and its 70 slew repeaters do not move the drop.
The grid, the bump settings and the feed points did not change between the
runs, and the built bump file equals the committed one. Run 05's 1.23%
matches the VDD rail without the tiles; its record gave no VSS figure, and
its reports are gone.

::

    PASS  power   note: each attn_tile counts with the 7.406 mW of its own run
    drop/VDD  1.875 % (at most 2), 13.1 mV at u_tile_11 (214.068, 210.6)
    drop/VSS  1.8267 % (at most 2), 12.8 mV at u_tile_12 (364.752, 210.6)

Fix
---

None in the grid or the placement. The specification now states that the
tile's whole sign-off runs before the top's power and drop checks, which
``make signoff`` does.

Tile and top together
---------------------

The tile's figures come from a whole tile sign-off run on the same build.

====  =======  =======  =======
Rail  Tile     Top      Sum
====  =======  =======  =======
VDD   0.119%   1.875%   1.994%
VSS   0.124%   1.827%   1.951%
====  =======  =======  =======

Both sums lie within the specification's 3% a rail. They add two worst
points at different places, so they err high. The top's figure is an
estimate, because the SRAMs' power comes from their typical view plus the
5 mW each that the specification assumes. The top keeps 0.125 points of its
2% share. With the tiles counted, the north-row tiles read 2.5 to 3 mV more
than the south-row tiles on both rails; that difference has not been traced.
The top's full sign-off was not run on these builds.
