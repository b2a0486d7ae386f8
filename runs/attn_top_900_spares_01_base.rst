Spare base run 01: the 900 MHz grade with spare cells
=====================================================

The spare base is release 1.2 with the spares of the specification's rule
and nothing else, built by ``make attn_tile_900_spares-final`` and ``make
attn_top_900_spares-final`` with ``SPARE_CELLS`` set, and signed off by
``signoff run ... --record`` on both levels, on the layouts of commit
``0311b5f`` (``excerpts/attn_top_900_spares_01_signoff.txt``). The tile
carries 26 groups and 16 ``clk`` flip-flops, 276 cells, and the top 40
groups, 8 ``pclk`` and 24 ``clk`` flip-flops, 432 cells. The spare check
finds every one placed with its cell, tied, and each flip-flop clocked from
its port and on a chain (``excerpts/attn_top_900_spares_01_spares.txt``)::

    spares: PASS: every spare of attn_tile is placed with its cell, tied, and each flip-flop clocked, on scan_en and on a chain
    spares: PASS: every spare of attn_top is placed with its cell, tied, and each flip-flop clocked, on scan_en and on a chain
    SIGNOFF PASS attn_tile_900_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS attn_top_900_spares: 31 passed; not applicable: antenna, faults, record

The spares cost the grade's closure little in area, but they moved the
tile's clock tree, and the base took five settings of its own, each read
from the reports of a layout that missed. Five other tries were taken
back.

Tile
----

The first spare tile filled 59.51% of its rows against the bound of 59.5%.
The spares take 0.31 points, and the repairs took 0.27 points more than
release 1.2's: 157 more hold buffers, and 513 hold buffers made BUFx4 on the
global routes against 182. The spare flip-flops moved the clock tree, which
came out with seven and eight levels where release 1.2 has six::

    [INFO CTS-0102]  Path depth 6 - 6          release 1.2
    [INFO CTS-0901]  Latency 202.8 - 208.6 ps, skew 5.9 ps, largest slew at a register 37.9 ps, wire 9392 um
    [INFO CTS-0102]  Path depth 7 - 8          spare tile
    [INFO CTS-0901]  Latency 216.7 - 225.9 ps, skew 9.2 ps, largest slew at a register 38.2 ps, wire 9590 um

Hold repair on the global routes aims 16 ps past zero in the spare tile,
1 ps less than the grade's and still 3 ps above the clock tree's margin,
which saves 116 cells and 8.6 um2 on the same tree, and the tile reads
59.40%. A try that kept each spare flip-flop within 2 um of a register of
its clock, so that no lone sink stood at the tile's bottom corners, moved
every site, gave a tree of 229.2 to 237.5 ps and 59.7%, and was taken
back. Moving only the five loneliest flip-flops 5 um inward on the same
placement gave a tree of four and five levels, so the depth follows where
the sinks stand, not their number.

The grade's flat check then read one path of tile 13 at -1.7 ps with the
router's delay for inputs that switch together, on an AND4 of ``u_dot``
lane 1, where the same path in the tile alone reads +16.1 ps in the flow
and +23.3 ps on the sign-off parasitics. Recovery now keeps 25 ps of setup
in the spare tile, 10 ps more than the grade. Only masters change, so the
placement, routes and utilization stay, and the timing views differ from
the 15 ps tile only in the clock pin's minimum period, so the top is the
same layout.

Top
---

The top balances its tree to the tiles' registers, which it found 20.5 ps
later at SS and 11.6 ps later at FF (531.1 and 327.8 ps against 510.6 and
316.2 ps), and its taps followed, the writeback gate's one delay buffer
later. The first top that sign-off timed missed setup on the writeback
inputs, whose hold sign-off read 15.9 ps above the flow's, so the flow's
hold delay had taken their setup::

    fail setup/func/SS: -0.016323 ns (at least 0), wb_s_data[176] to u_writeback.first_data[176]$_DFF_P_/D; 29 of 16216 endpoints miss

Three settings of the spare top close it:

* ``CLOCK_TILE_LAG`` = 22 ps at FF, 12 ps more than the grade's, so that
  the top's own registers stand where release 1.2 has them and the
  writeback gate is back on its fifth delay buffer. Alone it left the
  writeback inputs 3.5 ps short in sign-off, with their hold at +28.5 ps
  against +11.4 ps in the flow.
* ``ROUTE_INPUT_HOLD_LEAD_PS`` = -6 ps: hold repair on the global and
  detailed routes counts core input hold with this lead, 10 ps less than
  the grade's, and gives that delay back to setup. Placement and the clock
  tree keep the grade's lead, because the router's setup repair also weighs
  hold. This left one slew at +0.5 ps over the kit's limit in sign-off, on
  the far load of the core reset's bypass net, whose mend repeater drives
  two loads 180 um apart, mostly on M2 and M3::

      fail slew/func/SS: 1 pins over; worst _15208_/B 0.3205 ns (at most 0.32)

* ``SLEW_BUFFER`` = BUFx8: the mend's repeaters have half the drive
  resistance. A mend limit of 240 ps in place of 256 repaired 74 nets
  against 38 and left that pin at 325.7 ps, so it was taken back.

The other tries taken back: the grade's input lead replaced by -12 ps for
the whole flow moved the placement, and the top missed setup by 11 ps on
the global routes, where the tool took its repair back; the same lead on
the routes alone left setup 6.6 ps short and hold at +1.4 ps; and spare
sites kept out of the placement regions, because the legalizer moved one
group 38 um east out of the reset region, moved the placement too, and the
top missed setup by 35 ps on the global routes, so that group keeps its
place east of the region.

The flow's own final timing reads -9.1 ps of setup at SS and -9.4 ps of
hold at FF, because it counts the inputs with the grade's lead on two
corners at once and its extraction differs from sign-off's. Sign-off reads
+8.5 ps and +6.0 ps.

Spares
------

=====================================  ==================  ==================
Figure                                 Tile                Top
=====================================  ==================  ==================
Groups, in control regions             26, 5               40, 22
Flip-flops, in control regions         16 ``clk``, 4       8 ``pclk``, 8; 24
                                                           ``clk``, 12
Cells, area                            276, 24.8 um2       432, 40.8 um2
Leakage at TT                          19.0 nW             31.3 nW
Share of the utilization               0.31 of 59.40%      0.14 of 52.01%
Farthest point from a group, whole     21.2 um             39.6 um
area / control regions                 / 10.8 um           / 24.7 um
Farthest point from a flip-flop of     27.0 / 12.8 um      ``clk`` 45.8 /
its clock, region / control regions                        27.1 um, ``pclk``
                                                           4.8 um
=====================================  ==================  ==================

The leakage counts each gate in its tied state and each flip-flop and tie
at the library's mean, from the TT Liberty. The chains grow by the spare
flip-flops of their clock: the tile's four from 1,611 to 1,615, the top's
``clk`` segments from 393 or 394 to 394 or 395, and chain 16 from 79 to 87.

Before and after
----------------

Release 1.2 is 900 MHz run 07. Power, drop and energy rest on the SRAMs'
typical view and the assumed SRAM power, so they are estimates.

============================================  ========================  ========================
Figure                                        Release 1.2               Spare base
============================================  ========================  ========================
Setup, func, SS / TT / FF, tile               +18.8 / +336 / +507       +29.1 / +340 / +503
Setup, func, SS / TT / FF, top                +13.3 / +119 / +170       +8.5 / +112 / +164
Hold, func, SS / TT / FF, tile                +37.1 / +24.5 / +13.8     +40.3 / +25.4 / +13.8
Hold, func, SS / TT / FF, top                 +34.8 / +20.9 / +12.3     +20.6 / +13.3 / +6.0
Setup, shift, SS / TT / FF, top               +788 / +888 / +941        +648 / +788 / +865
Hold, shift, SS / TT / FF, top                +34.8 / +20.9 / +12.3     +20.6 / +13.3 / +6.0
Flat timing, func, setup SS / hold FF         +12.8 / +12.3             +1.0 / +6.0
Flat, inside the tiles, setup SS / hold FF    +18.8 / +13.9             +29.1 / +13.8
Flat, inside the tiles, router's delay, SS    --                        +2.6
Tile sign-off above flat, setup SS            0.0 ps                    0.0 ps
Hold repair cells in the top                  3,215 + 462 on the        2,550 + 224 on the
                                              routed wires              routed wires
Vt mix, tile (RVT / LVT / SLVT)               88.4 / 11.0 / 0.6%        87.8 / 11.4 / 0.8%
Vt mix, top                                   89.3 / 4.8 / 5.9%         89.1 / 8.6 / 2.3%
Cells, tile, synthesized / placed             24,914 / 28,134           24,914 / 28,445
Cells, top's own, synthesized / placed        13,273 / 26,110           13,247 / 25,486
Cell area, tile / top's own                   4,649 / 3,950 um2         4,686 / 3,858 um2
Utilization, tile / top's region              58.9 / 52.3%              59.4 / 52.0%
Clock skew over flip-flops, top, SS / FF      75.6 / 47.8 ps            76.7 / 33.8 ps
Insertion delay over flip-flops, top, SS      466 to 541 ps             464 to 540 ps
Clock skew over flip-flops, tile, SS / FF     10.4 / 11.4 ps            12.2 / 10.6 ps
Static drop, top, VDD / VSS                   2.14 / 2.09% of 2.5%      2.16 / 2.11% of 2.5%
Static drop, tile, VDD / VSS                  0.18 / 0.19% of 0.5%      0.19 / 0.16% of 0.5%
Leakage at TT, tile / top's own / block       8.40 / 25.82 / 1,191 uW   9.14 / 10.83 / 1,188 uW
Workload power of the block                   214.5 mW                  215.7 mW
Block time, first load beat to ``irq_done``   7,190 cycles              7,190 cycles
============================================  ========================  ========================

The spare base keeps every limit of the grade, with less margin at the top:
its hold at FF is +6.0 ps against +12.3 ps, on the writeback inputs whose
hold the routed stages now count with the lead of -6 ps, and flat timing's
setup at SS is +1.0 ps, on a writeback output. The top's own leakage is
less than half of release 1.2's, because 2.3% of the top's cells came out
SLVT against 5.9%, and the tile's is 0.7 uW more, because its recovery
stops 10 ps earlier.

Lines from the reports::

    PASS  frozen       4 of 4 items passed, 265 s
    PASS  slack        36 of 36 items passed, 399 s
    PASS  electrical   13 of 13 items passed, 392 s
    Percentage drop  : 2.16 %        (top, VDD)
    Percentage drop  : 2.11 %        (top, VSS)
    flat: func  SS signoff setup WNS      1.0 ps TNS        0.0 ps  hold WNS     20.7 ps TNS        0.0 ps
    flat: func  FF signoff setup WNS    155.3 ps TNS        0.0 ps  hold WNS      6.0 ps TNS        0.0 ps
    flat: func  SS router  setup inside the tiles      2.6 ps at u_tile_13/u_dot.g_lane[1].u_add.g_ab_register.ab_stage[4]$_DFF_P_/D
    tile against flat: setup at SS, tile sign-off +29.1 ps, flat +29.1 ps at u_tile_05/u_dot.g_lane[3].u_add.g_bc_register.bc_stage[14]$_DFF_P_/D, sign-off +0.0 ps above flat, at most 3.0: ok
    20 passed, 0 failed

Releases 1.0, 1.1 and 1.2 were rebuilt from this branch once the scripts
that they run had their last change, and equal their digests
(``excerpts/attn_top_900_spares_01_digests.txt``).

.. figure:: ../doc/figures/attn_top_900_spares_final.png
   :width: 100%

   The spare top, as ``make attn_top_900_spares-picture`` draws it, with
   each spare group as a white square and each spare flip-flop as a cyan
   circle.

.. figure:: ../doc/figures/attn_tile_900_spares_routed.png
   :width: 40%

   The spare tile, as ``make attn_tile_900_spares-picture`` draws it.

Not checked or weak
-------------------

* The top's margins are thinner than release 1.2's: +8.5 ps of setup and
  +6.0 ps of hold in sign-off, and +1.0 ps of setup in flat timing. The
  ECO on this base must keep them.
* The tile's tree follows where the spare flip-flops stand, and the two
  top settings that answer it (``CLOCK_TILE_LAG``, ``ROUTE_INPUT_HOLD_LEAD_PS``)
  are measured on this tile. A change of the spare rule or of the tile
  needs them measured again.
* The flow's own final timing of the top reads -9.1 ps of setup and -9.4 ps
  of hold, which sign-off does not, for the reasons above. The flow's
  reading is not a gate of the build, but it no longer tells the top's
  state.
* One top group sited in the reset synchronizers' region stands 38 um east
  of its site, so the top's farthest point from a group is 39.6 um where
  its sites gave 31.3 um.
* The sign-off DRC samples a part of the die's windows, as in release 1.2.
* The router's delay for inputs that switch together leaves the tile's
  path in copy 13 at +2.6 ps in flat timing, where sign-off's timer reads
  +29.1 ps.
