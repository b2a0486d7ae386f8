Top run 01: placement with the tile's own views
===============================================

The top had been placed on a provisional tile abstract, with a setup slack of
+64.7 ps at SS. The first placement with the placed tile's LEF and Liberty
missed by 232.6 ps::

    u_tile_15/scan_en (attn_tile)         616.30  848.95 -232.64 (VIOLATED)
    u_tile_07/scan_en (attn_tile)         616.32  848.82 -232.50 (VIOLATED)
    u_load_path.row_tile[3]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1177.03 1245.57  -68.53 (VIOLATED)

The tile's view gives scan_en a setup time of about 600 ps, because the tile
fans it out to every scan flip-flop. The layout flow timed scan_en against the
800 MHz clock, although it switches only around shift cycles of 10 ns. The
constraints now give scan_en paths eight core periods in the layout mode,
which is the shift period. The sign-off modes are unchanged: scan_en is
constant in ``func`` and has the 10 ns period in ``shift``.

The load stream's beat counters step on ``s_axis_load_tvalid`` in the cycle
that it arrives, after 560 ps outside the block. The placer had put them in
the hub, 244 um from their pin, and two slew buffers on the way cost 200 ps.
The floorplan now holds the load path's registers, all but the 256 beat data
registers, in a 20 um stretch of the spine beside the reset synchronizers.

The next run missed by 71.5 ps on ``m_axis_pds_tvalid``. The core reset
synchronizer at the west end gates that handshake at the east port, 530 um
away, and slew repair had left the long net with BUFx2 and BUFx3 cells. A
setup repair after the first legalization, followed by a second
legalization, resized and rebuffered it.

=============================  ===========  =============  ==============  ==============
Figure at SS, placement        Provisional  Tile views     Constraints,    Setup repair
                               abstract                    region
=============================  ===========  =============  ==============  ==============
WNS                            +64.7 ps     -232.6 ps      -71.5 ps        +117.2 ps
TNS                            0            -1,714 ps      -71.5 ps        0
Failing endpoints              0            16             1               0
Cells, taps included           --           --             --              22,778
Region utilization             52.2%        --             --              53.1%
=============================  ===========  =============  ==============  ==============

The die was then 548.208 x 278.640 um. The congestion estimate showed the
spine and the hub below the tiles' own level everywhere, and no global route
since has had an edge beyond its physical capacity.

Not judged in this run: the 16 ``scan_out`` ports read as unconstrained,
because the placed tile's view drove its scan outputs from ties. The tile's
final views time them, and the stage checks pass on every run since.
