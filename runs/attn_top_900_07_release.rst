900 MHz run 07: release 1.2
===========================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
``c8ed671`` in 119 minutes on 15 cores. It rebuilt the 800 MHz tile,
top and ECO top and held them to the digests of releases 1.0 and 1.1, laid
out both 900 MHz levels, ran the sign-off command on them, and ran the
project's own checks and built the hand-off sets of both grades
(``excerpts/attn_top_900_07_signoff.txt``)::

    SIGNOFF PASS attn_tile_900: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS attn_top_900: 31 passed; not applicable: antenna, faults, record
    === release-digests passed in 1 s
    === own-checks passed in 1275 s
    === eco-checks passed in 661 s
    === handoff passed in 49 s
    === own-checks-900 passed in 1049 s
    === handoff-900 passed in 308 s

The digest step read ``build/attn_top/6_final.def``, ``6_final.v``,
``build/attn_tile/6_final.def``, ``build/attn_top_eco/7_final.def`` and
``7_final.v`` as OK, so releases 1.0 and 1.1 are unchanged and their
sign-off verdicts stay those of ECO run 01. The grade's frozen checks found
the ports, pin shapes, pin order and outline of both levels equal to those
of the release 1.0 layouts.

A first run of the same target on commit ``1983e58``, 93 minutes, gave the
same layouts and sign-off verdicts, but the grade's flat check failed:
flat timing read the writeback inputs at -7.9 ps at SS, where the top's
sign-off read +13.3 ps on the same paths. The constraints' helper counts
the port budgets from the register nearest the mean clock arrival, and over
the flat netlist that mean takes in the tiles' 103,000 registers. The grade's
flat check now gives the constraints the reference pins that the top's
sign-off chose, and times both levels on their sign-off parasitics
(commits ``f2bfd0c`` and ``c8ed671``). The check then reads those paths at
+12.8 ps.

Before and after
----------------

Release 1.1 is the 800 MHz tile of tile run 07 and the ECO top of ECO run
01, with their TT figures from a sign-off slack run of the rebuilt, digest-
equal layouts. Power, drop and energy rest on the SRAMs' typical view and
the assumed SRAM power, so they are estimates.

============================================  ========================  ========================
Figure                                        Release 1.1, 800 MHz      Release 1.2, 900 MHz
============================================  ========================  ========================
Setup, func, SS / TT / FF, tile               +20.3 / +372 / +559       +18.8 / +336 / +507
Setup, func, SS / TT / FF, top                +31.8 / +207 / +283       +13.3 / +119 / +170
Hold, func, SS / TT / FF, tile                +35.1 / +21.8 / +11.5     +37.1 / +24.5 / +13.8
Hold, func, SS / TT / FF, top                 +37.4 / +24.8 / +12.3     +34.8 / +20.9 / +12.3
Setup, shift, SS / TT / FF, top               +766 / +916 / +996        +788 / +888 / +941
Hold, shift, SS / TT / FF, top                +37.4 / +24.8 / +12.3     +34.8 / +20.9 / +12.3
Flat timing, func, setup SS / hold FF         +5.9 / +11.7              +12.8 / +12.3
Flat, inside the tiles, setup SS / hold FF    +5.9 / +11.7              +18.8 / +13.9
Tile sign-off above flat, setup SS            14.4 ps                   0.0 ps
Hold repair cells in the top                  3,267                     3,215 + 462 on the
                                                                        routed wires
Vt mix, tile (RVT / LVT / SLVT)               91.4 / 8.1 / 0.5%         88.4 / 11.0 / 0.6%
Vt mix, top                                   97.6 / 2.3 / 0.0%         89.3 / 4.8 / 5.9%
Cells, tile, synthesized / placed             25,015 / 28,161           24,914 / 28,134
Cells, top's own, synthesized / placed        13,265 / 25,369           13,273 / 26,110
Cell area, tile / top's own                   4,633 / 3,879 um2         4,649 / 3,950 um2
Utilization, tile / top's region              58.7 / 52.1%              58.9 / 52.3%
Clock skew over flip-flops, top, SS / FF      74.4 / 46.5 ps            75.6 / 47.8 ps
Insertion delay over flip-flops, top, SS      440 to 515 ps             466 to 541 ps
Clock skew with SRAM and tile leads, SS / FF  224.4 / 98.6 ps           251.6 / 119.4 ps
Clock skew over flip-flops, tile, SS / FF     19.4 / 12.6 ps            10.4 / 11.4 ps
Static drop, top, VDD / VSS                   1.86 / 1.81% of 2%        2.14 / 2.09% of 2.5%
Static drop, tile, VDD / VSS                  0.12 / 0.12% of 1%        0.18 / 0.19% of 0.5%
Static drop, both levels, VDD / VSS           1.98 / 1.94% of 3%        2.32 / 2.28% of 3%
Leakage at TT, tile / top's own / block       7.03 / 4.97 / 1,149 uW    8.40 / 25.82 / 1,191 uW
Workload power of the block                   186.8 mW                  214.5 mW
Block time, first load beat to ``irq_done``   7,180 cycles, 8.98 us     7,190 cycles, 7.99 us
Energy of one block                           1.68 uJ                   1.71 uJ
Views, worst optimism of any figure           21.7 ps (input hold)      0.9 ps
============================================  ========================  ========================

Most of the top's LVT and SLVT cells stand on port paths and on the clock
network, which recovery leaves as they are (2,210 and 421 cells), and it
declined 28 swaps that would have spent setup for little leakage. The top's
own leakage at TT is therefore five times release 1.1's, 25.8 uW, against
the block's 1,191 uW. The grade's energy for a block
is 2% above release 1.1's: the power is 15% higher and the block 11%
shorter.

Lines from the reports::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    Percentage drop  : 2.14 %        (top, VDD)
    Percentage drop  : 2.09 %        (top, VSS)
    flat: func SS port budgets of clk count from u_writeback.second_data[111]$_DFF_P_/CLK, as the top's sign-off
    flat: func  SS signoff setup WNS     12.8 ps TNS        0.0 ps  hold WNS     34.9 ps TNS        0.0 ps
    flat: func  FF signoff setup WNS    170.5 ps TNS        0.0 ps  hold WNS     12.3 ps TNS        0.0 ps
    tile against flat: setup at SS, tile sign-off +18.8 ps, flat +18.8 ps, sign-off +0.0 ps above flat, at most 3.0: ok
    tile against flat: hold at FF, tile sign-off +13.8 ps, flat +13.9 ps, sign-off -0.1 ps above flat, at most 3.0: ok

.. figure:: ../doc/figures/attn_top_900_final.png
   :width: 100%

   The grade's routed top, as ``make attn_top_900-picture`` draws it.

Not checked or weak
-------------------

* The sign-off DRC samples a part of the die's windows, as in release 1.1.
* Releases 1.0 and 1.1 were held to their digests in this run and not
  signed off again; ``make signoff-800`` does that.
* The hold margin of 7 ps for drivers stronger than the constraints' rests
  on an earlier layout of the grade (900 MHz run 05, design review R47).
* The writeback inputs keep the least setup at SS, +13.3 ps in sign-off,
  because their 680 ps budget is fixed in ns.
* The 800 MHz flat check still counts its port budgets from the mean over
  both levels' registers, which its margins cover (top run 12).
