900 MHz run 04: leakage recovery weighed against setup
======================================================

Leakage recovery took any swap that kept the level above its floors. At the
800 MHz top that cost 31.2 ps of setup for 14 nW, because two LVT to RVT
swaps on the ``u_sequencer`` counter lay beside the worst path. The 900 MHz
grade now weighs each swap that spends setup against the leakage it saves.
A batch that lowers the level's worst setup slack at SS is undone and split
down to single cells. A single cell that lowers it must save at least
``LEAKAGE_MIN_SAVING_PER_PS`` nW at SS for each ps it takes, or it keeps its
master. Swaps that leave the worst slack where it was go ahead as before.
The grade sets the figure to 10 nW a ps at both levels. Without the
setting the stage makes the same swaps as before.

The stage was run alone on routed databases of the commit that first closed
the grade's top (``13d1a4c``): the 800 MHz levels as ``make attn_top-final``
builds them, and the grade's levels of that commit. The grade was then
rebuilt with the setting by ``make attn_top_900-final``.

What a swap saves and spends
----------------------------

Each step's saving is the level's leakage at SS before and after it. A swap
spends setup when the level's worst slack falls, and the stage reads the
cell's own leakage in both masters for those swaps alone. These figures come
from runs with the figure at 0, which weigh every swap but refuse none:

===========  ====  =====  =============  ==================  ====================
Level        MHz   Step   Swaps (nW      Swaps that spent    Their saving a ps
                          each, mean)    setup (ps, nW)
===========  ====  =====  =============  ==================  ====================
Tile         800   SL-L   1,346 (38.0)   12 (18.9, 401)      3.8 to 639 nW
Tile         800   L-R    3,259 (6.2)    13 (0.3, 71)        31 nW and more
Top          800   SL-L   1 (40)         none                --
Top          800   L-R    7 (7)          2 (31.2, 14)        0.30 and 0.65 nW
Tile         900   SL-L   1,547 (35.7)   11 (24.3, 507)      6.9 to 1,274 nW
Tile         900   L-R    3,268 (6.1)    13 (0.4, 78)        30 nW and more
Top          900   SL-L   101 (61)       none                --
Top          900   L-R    299 (11)       6 (22.1, 35)        0.75 to 35 nW
===========  ====  =====  =============  ==================  ====================

Nearly every swap spends no setup. Those that do are few and sit on or
beside the worst paths. Some take setup through their input load on a
critical net rather than through their own delay, because cells with 106 ps
of their own slack took up to 8.3 ps from the tile's worst path. At the tops
they save 0.3 to 6.1 nW a ps, but for one at 35 nW, and in the tiles 3.8 nW
a ps and more. The figure of 10 nW a ps asks a ps of setup to buy more than
the mean LVT to RVT swap (6.2 nW) saves for nothing.

The 800 MHz top, at figure 0::

    leakage: L to R saved 0.05 uW at SS and took setup from 50.6 to 19.4 ps
    L-R _15227_ OR3x1_ASAP7_75t_L 50.57 17.158 5.136 moved
    L-R _15231_ OR2x2_ASAP7_75t_L 50.57 13.995 9.066 moved

and at 10 nW a ps::

    leakage: L to R, 0 moved that spent 0.0 ps of setup for 0.0 nW, 8 declined that would have spent 117.7 ps for 53.1 nW
    leakage: after, setup 50.6 ps, hold 4.4 ps, leakage 1094.17 uW at SS, RVT 24755, LVT 512, SLVT 9

Results
-------

Setup, leakage and the Vt shares are the stage's own figures at SS, before
fill, with the shares taken of the cells that it counts.

======================================  ==================  ==================
Figure                                  Without the rule    10 nW a ps
======================================  ==================  ==================
800 MHz top, setup after recovery       +19.4 ps            +50.6 ps
800 MHz top, leakage at SS              1,094.15 uW         1,094.17 uW
800 MHz tile, setup after recovery      +15.0 ps            +15.0 ps
800 MHz tile, leakage at SS             76.70 uW            76.60 uW
800 MHz tile, RVT / LVT / SLVT cells    91.4 / 8.1 / 0.5%   91.5 / 8.0 / 0.5%
900 MHz top, setup after recovery       +15.3 ps            +33.6 ps
900 MHz top, leakage at SS              1,189.79 uW         1,189.96 uW
900 MHz top, RVT / LVT / SLVT cells     90.0 / 4.5 / 5.5%   89.9 / 4.6 / 5.5%
900 MHz tile, setup after recovery      +15.0 ps            +15.0 ps
900 MHz tile, leakage at SS             88.71 uW            88.84 uW
900 MHz tile, RVT / LVT / SLVT cells    88.4 / 11.1 / 0.5%  88.4 / 11.0 / 0.6%
======================================  ==================  ==================

Both tops keep most of their slack: the 800 MHz top all 31.2 ps for 20 nW,
and the grade's top 18.3 of its 21.6 ps for 0.17 uW, 0.014% of its leakage
at SS. Both tiles meet the Vt rule of the specification (SLVT at most 25%,
RVT at least 30%) with wide room. In the tiles the rule changes little. It
refuses the costly swaps (four on one ``MAJx2`` carry chain in the grade's
tile, at 6.9 to 8.4 nW a ps), and the swaps that follow then take the slack
down to the 15 ps floor for more leakage each. Runs of the 800 MHz tile at
30 and 50 nW a ps kept +23.4 and +28.6 ps for 78.43 and 79.38 uW at SS.

``make attn_top_900-final`` with the setting gave the grade the same
recovery as the stage run alone, to the cell. Its final stage reads +33.1 ps
of setup at SS and +7.6 ps of hold at FF at the top, and +15.0 and +13.7 ps
in the tile::

    leakage: L to R, 5 moved that spent 3.9 ps of setup for 54.3 nW, 55 declined that would have spent 347.2 ps for 413.7 nW
    leakage: after, setup 33.6 ps, hold 7.6 ps, leakage 1189.96 uW at SS, RVT 23471, LVT 1200, SLVT 1426
    timing 6_final SS: WNS 33.1 ps, TNS 0.0 ps, hold WNS 35.5 ps, hold TNS 0.0 ps
    timing 6_final FF: WNS 162.2 ps, TNS 0.0 ps, hold WNS 7.6 ps, hold TNS 0.0 ps

The rebuild with the default setting gave release 1.0's digests
(``sha256sum -c eco/release_1.0.sha256``: all three OK). The tile's recovery
printed the same counts as before (RVT 25751, LVT 2278, SLVT 130).

Clock figure over the flip-flops
--------------------------------

The clock check now also gives insertion delay and skew over each level's own
flip-flops, without SRAM or tile clock pins. On the release 1.0 layout
(``make check-clocks``)::

    clocks: attn_top clk SS  insertion delay 329.2 to 553.6 ps, skew 224.4 ps
    clocks: attn_top 6298 flip-flops on clk, without macro or tile pins
    clocks: attn_top clk SS  flip-flops only, insertion delay 440.2 to 514.6 ps, mean 477.9 ps, skew 74.4 ps, ...
    clocks: attn_top clk FF  flip-flops only, insertion delay 266.2 to 312.8 ps, mean 288.2 ps, skew 46.5 ps, ...
    clocks: attn_tile clk SS  flip-flops only, insertion delay 165.3 to 184.6 ps, mean 175.0 ps, skew 19.4 ps, ...
    clocks: attn_tile clk FF  flip-flops only, insertion delay 91.5 to 104.0 ps, mean 98.4 ps, skew 12.6 ps, ...

Both levels passed, and ``make check-clocks-fault`` still caught the late
SRAM clock at all 1,104 SRAM inputs. On the grade's layouts of this run the
check passed too:

=====================================  =====================  =====================
Figure (900 MHz)                       SS                     FF
=====================================  =====================  =====================
Top, every sink of ``clk``             329.7 to 582.3 ps      213.4 to 334.9 ps
Top, 6,298 flip-flops                  465.0 to 540.6 ps      277.8 to 327.2 ps
Top, skew over the flip-flops          75.6 ps                49.4 ps
Tile, 6,444 flip-flops                 182.2 to 192.5 ps      101.5 to 112.9 ps
Tile, skew over the flip-flops         10.4 ps                11.4 ps
=====================================  =====================  =====================

Not checked
-----------

No sign-off or flat timing was run on the layouts with the rule, and
leakage at TT was not read. The 800 MHz figures with the rule come from the
stage run alone on the routed databases, since the 800 MHz build does not
set the figure. The clock check's new failure, on a level with no flip-flop
or a flip-flop without a clock arrival, was not provoked.
