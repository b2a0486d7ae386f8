Tile run 01: timing on the routed tile
======================================

The first routed tile read a setup slack of 106.8 ps in the final stage,
against 21.9 ps at global routing. The extraction had not reached the timer:
the router keeps an extraction apart until it is written as SPEF and read
back, so the report held pin loads and no wires. The routing and final stages
now write the SPEF and read it once for each loaded corner
(``flow/common/extract.tcl``). With the wires read, setup came to 35.6 ps.

The same reading showed hold at the fast corner at 8.7 ps, below the 10 ps
margin that the repair after the clock tree aims at. Global routes read hold
1.5 to 2.5 ps better than the extracted tile, and the worst endpoints are the
tile's input registers and short scan hops. The repair at global routing now
aims at 14 ps (``ROUTE_HOLD_MARGIN``), which adds about 350 hold buffers. The
final report then reads::

    Endpoint: u_dot.g_reduce[0].delay[2][10]$_DFF_P_
    Corner: ff
                                  11.6   slack (MET)

Figures of the extracted tile at the end of the flow:

========================  =========================  =====================
Figure                    Global routes, margin 10   Margin 14
========================  =========================  =====================
Setup WNS at SS           35.6 ps                    35.5 ps
TNS                       0                          0
Hold at FF                8.7 ps                     11.6 ps
Cells (no taps, fill)     27,153                     27,503
Cell area                 4,549 um2                  4,580 um2
Utilization of the rows   61.2%                      61.6%
Router violations         0                          0
========================  =========================  =====================

The Vt mix did not move: 81.4% RVT, 13.7% LVT and 4.9% SLVT of the cells.
Both figures above come from the flow's own extraction; the sign-off run in
``attn_tile_02_layout_signoff.rst`` confirms them.
