Top run 12: release 1.0
=======================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
``64bff2c`` in 79.8 minutes on 15 cores. It built both levels from the RTL,
with the clock trunk of top run 11, the constraints of top run 09 and the
leakage recovery of tile run 07, ran the sign-off command at both levels,
the project's sixteen own checks and faults, and ``make handoff``. Every
step passed (``excerpts/attn_top_12_signoff.txt``)::

    SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS attn_top: 30 passed; not applicable: frozen, antenna, faults, record
    === own-checks passed in 969 s
    === handoff passed in 201 s

The die-area goals that the frozen outlines added to the limits passed at
both levels (tile 8,082.7 of 8,083 um2, top 161,660 of 161,661 um2).

Figures
-------

==========================================  ===============  ===============
Figure                                      Top run 08       Top run 12
==========================================  ===============  ===============
Setup at SS, sign-off                       +91.2 ps         +32.7 ps
Hold at FF, sign-off                        +10.7 ps         +12.3 ps
Setup at SS, the flow's final stage         +96.5 ps         +19.2 ps
Hold repair cells                           7,353            3,267
Top's placed cells                          29,455           25,361
Top's cell area                             4,126.7 um2      3,877.4 um2
Wire length                                 809,803 um       806,786 um
Flat timing, func, setup SS / hold FF       +96.2 / +0.4 ps  +5.9 / +11.7 ps
Flat timing, shift, setup SS / hold FF      +39.7 / +9.9 ps  +755.2 / +11.7 ps
Workload power, tiles counted               187.9 mW         186.8 mW
Static drop, VDD / VSS (2% share)           1.88 / 1.83%     1.86 / 1.81%
Coverage, lines / branches                  95.5 / 92.5%     96.3 / 93.8%
Mutants caught, of 30 / of 20 in control    27 / 19          29 / 19
Top's Vt mix, RVT / LVT / SLVT              97.7 / 2.2 / 0%  97.6 / 2.3 / 0%
Top's own leakage at TT                     5.0 uW           4.97 uW
==========================================  ===============  ===============

Run 08's flat figures came from the check that read no tile parasitics (top
run 09); its static drop is the one measured again in top run 10. The flat
setup of +96.2 ps and +39.7 ps thus stood for paths timed without the tiles'
wires.

Setup at the top fell for three reasons that the run's reports show. The
clock trunk puts the top's registers behind longer trees with a spread of
up to 71 ps at SS (top run 11). Leakage recovery at the top moved 8 cells
on the ``u_sequencer`` counter and took the flow's setup from +50.6 to
+19.4 ps for 0.1 uW at SS, because the stage weighs no saving against the
slack it spends. And the tile's recovery leaves flat timing inside the
tiles at +5.9 ps at SS, 9.1 ps below the tile's own flow, 1.8 ps beyond what
the recovery's floor allows for. Sign-off still passes at +32.7 ps.

Drop of tile and top together, each at its worst point (limit 3% a rail):

====  ========  ========  ========
Rail  Tile      Top       Sum
====  ========  ========  ========
VDD   0.119%    1.861%    1.980%
VSS   0.124%    1.814%    1.938%
====  ========  ========  ========

The top's drop and power are estimates: the SRAMs' power is their typical
view plus the 5 mW each that the specification assumes, and the workload's
activity comes from a run without cell delays.

Own checks and views
--------------------

All sixteen targets passed (``excerpts/attn_top_12_own_checks.txt``). The
tile views lie within 2.2 ps of flat timing at SS, 1.4 at TT and 0.7 at FF
on register paths. Every SRAM input meets hold at FF with +49.9 ps at worst
and no delay cell, with the SRAM clock 58.4 ps early at FF and 139.4 ps at
SS. The clock check reads 224.4 ps of skew at SS and 98.6 ps at FF over
every sink, the intended leads of the SRAM and tile clock pins included.

``make handoff`` compared each level's Liberty view with its detailed
timing at its ports (``excerpts/attn_top_12_views.txt``). The tile's views
agree within 1.3 ps, and the top's outputs within 2.2 ps. The top's data
inputs differ by up to 12.4 ps, because the port's driving cell meets the
view's lumped pin capacitance. The top's view is optimistic on ``rst_n`` by
394.1 ps at SS and on ``presetn`` by 158.6 ps, since it turns the
constraints' ``set_max_delay -ignore_clock_latency`` bound into a setup arc
that counts the synchronizer's clock latency. The integration notes tell
the integrator to keep the constraints' bound. No port's worst path passes
an SRAM. The comparison covers the functional mode only.

At the top, recovery moved 8 of 13 movable cells, by the stage's own count
without tie cells: RVT from 24,750 to 24,757, LVT from 516 to 510 and SLVT
from 10 to 9, and the level's leakage at SS, SRAMs included, fell by
0.10 uW (1,094.25 to 1,094.15 uW). The top's leakage at TT after recovery is
4.97 uW in its own cells; top run 08 read 5.0 uW. The top's Vt report gives 97.6% RVT, 2.3% LVT and
0.0% SLVT by cells, and 97.1%, 2.8% and 0.0% by area.

The Vt reports (``excerpts/attn_top_12_vt.txt``) give the block's leakage at
TT as 1,148.7 uW: sixteen tiles at 7.03 uW, the top's own cells at 4.97 uW
and the SRAMs' 1,031.2 uW, an estimate from their typical view.

Not checked
-----------

The shift-mode views were not compared with detailed timing. Three
mutants survive without a test or a proof (design review R28).
