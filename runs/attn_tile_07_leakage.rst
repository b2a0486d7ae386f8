Tile run 07: leakage recovery and release 1.0
=============================================

Leakage recovery joins both flows as stage ``5_3_leakage`` on the routed
database, ahead of fill. It moves SLVT cells to LVT and then LVT cells to
RVT with the same footprint, in batches ordered by setup slack, and undoes a
batch that takes the level below 15 ps of setup at SS or below its hold
floor at FF. Clock-network cells, registers, cells on port paths and
dont_touch cells keep their flavour. The floor's derivation is in the
specification's section on threshold voltage. The tile was built by ``make
signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``64bff2c``
and gave SIGNOFF PASS, all 27 checks.

::

    leakage: before, setup 33.2 ps, hold 11.8 ps, leakage 147.98 uW at ss, RVT 22493, LVT 4190, SLVT 1476
    leakage: floors 15.0 ps of setup and 11.8 ps of hold
    leakage: 5453 LVT and SLVT cells may move, 204 on the clock network, 9 on port paths and 0 dont_touch stay
    leakage: SL to L, 1346 moved, 127 kept by timing, 404 timing updates
    leakage: L to R, 3258 moved, 2068 kept by timing, 4420 timing updates
    leakage: after, setup 15.0 ps, hold 11.8 ps, leakage 76.70 uW at ss, RVT 25751, LVT 2278, SLVT 130
    SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The trials before this run set the floor. At 12 ps and 8 ps the tile kept
+12.0 and +8.0 ps in the flow, and sign-off read +15.7 and +12.7 ps. On the
clock trunk of top run 11 flat timing then read the tile's worst path 7.1 ps
below the tile's own flow, which with the other measured differences gave
the 15 ps floor. On the release layout that difference is 9.1 ps (flat +5.9
against the tile's +15.0 ps), 1.8 ps more than the floor covers; flat timing
still meets setup.

============================================  ==================  ==================
Figure                                        Tile run 06         Tile run 07
============================================  ==================  ==================
RVT, LVT, SLVT (share of cells)               79.9, 14.9, 5.2%    91.4, 8.1, 0.5%
RVT, LVT, SLVT (share of cell area)           85.8, 11.1, 3.1%    93.3, 6.4, 0.3%
Leakage at TT, the tile's cells               18.5 uW             7.03 uW
Setup at SS, flow / sign-off                  +33.2 / +44.9 ps    +15.0 / +20.3 ps
Hold at FF, flow / sign-off                   +11.8 / +11.5 ps    +11.8 / +11.5 ps
Power in the workload (sign-off)              7.41 mW             7.34 mW
Static drop (sign-off)                        0.12%               0.12%
Coverage, lines and branches                  99.5, 99.3%         99.5, 99.3%
Mutants caught, of 30 and of 20 in control    29, 18              29, 18
============================================  ==================  ==================

The cells and their area stay at 28,161 and 4,632.6 um2 (58.7% of the
rows), since only flavours change. Sixteen tiles now leak 112.5 uW at TT in
place of 296.6 uW. With the top's own cells (4.97 uW) and the SRAMs' 1,031.2
uW, an estimate from their typical view, the block leaks about 1,149 uW at
TT, against 1,333 uW before.
