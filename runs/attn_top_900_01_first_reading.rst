900 MHz run 01: first reading at 1.111 ns
==========================================

Both levels of the speed grade went through placement at 1,111 ps with the
800 MHz flow, scripts and settings unchanged: scan flip-flops, the RTL's
clock gates, 5% OCV and 40 ps of setup uncertainty, at commit ``08198ce``.
The tile then ran on to its final database, and the top to its final
database on the tile's views, so that the reading also shows what the clock
tree and the routes take. The table gives the worst setup path of each
class at SS on the detailed placement, as ``make attn_tile_900-path-classes``
and ``make attn_top_900-path-classes`` report it, with the number of cells
between the registers and their Vt flavours. The 800 MHz figures are the
same report on the release 1.0 databases, rebuilt from the same sources.

Worst setup path by class, detailed placement, SS, ideal clocks
---------------------------------------------------------------

=========================  ===========  ===========  =====  ===========================
Class                      800 MHz, ps  900 MHz, ps  Depth  Cells, RVT / LVT / SLVT
=========================  ===========  ===========  =====  ===========================
Tile: multipliers          +66.2        +71.3        29     4 / 16 / 9
Tile: FP32 adders          +112.6       +100.6       22     4 / 9 / 9
Tile: exponential unit     +64.0        +102.5       23     1 / 11 / 11
Tile: logarithm unit       +101.9       +77.6        24     13 / 11 / 0
Tile: accumulation loop    +392.1       +231.8       8      5 / 1 / 2
Tile: other arithmetic     +297.2       +185.3       19     19 / 0 / 0
Tile: ports                +278.3       +231.2       8      5 / 1 / 2
Top: spine hops            +135.9       +84.6        14     0 / 14 / 0
Top: SRAM reads            +728.6       +591.7       2      2 / 0 / 0
Top: tile inputs           +613.1       +485.0       2      2 / 0 / 0
Top: tile outputs          +124.4       +78.7        6      0 / 5 / 0
Top: load path             +144.8       +49.9        14     0 / 14 / 0
Top: writeback             +135.5       +50.1        1      0 / 1 / 0
Top: cycle counter         +193.2       +81.1        19     0 / 19 / 0
Top: APB crossing          +1050.2      +923.1       1      1 / 0 / 0
Top: output ports          +120.3       +59.4        4      0 / 3 / 0
=========================  ===========  ===========  =====  ===========================

The tile's synthesis at 1,111 ps maps more of the deep arithmetic to LVT
and SLVT than at 1,250 ps, so the exponential unit reads better than at
800 MHz. The tile's flow then closed without a change: +39.2 ps after
detailed routing and +15.0 ps after leakage recovery, with 0.5% SLVT.

The top met setup on its placement (+53.1 ps) but not after the clock tree.
Its final database read -56.4 ps at SS with nine failing endpoints in two
groups:

::

    u_writeback.u_gate_first.u_icg/ENA (ICGx1_ASAP7_75t_R)          -56.43 (VIOLATED)
    u_sequencer.cycle_count[31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)    -54.20 (VIOLATED)
    u_writeback.u_gate_first.u_icg_copy_2/ENA (ICGx1_ASAP7_75t_R)   -49.50 (VIOLATED)

The writeback's first clock gate takes its enable from ``wb_s_valid``,
whose 680 ps budget counts from the mean arrival of the port registers
(591.5 ps at SS), while the gate's clock pin, at the head of a tree of 228
registers, arrives at 307.8 ps. The enable also pays 61 ps of setup in the
RVT gate. The cycle counter's carry is a chain of 19 OR gates, because
synthesis sizes a counter to meet its own estimate exactly (-88 ps there,
and -117 ps at high effort), which leaves nothing for the clock tree's
OCV and the wires.

Closure plan
------------

=====================  =========================================================
Class                  Fix
=====================  =========================================================
Tile arithmetic,       None needed for setup. Recovery weighs each swap's saving
exp, log, loop         against its slack, and the tile's constraints describe its
                       instances (runs 02 and 04).
Cycle counter          Synthesis of the top gets 100 ps more setup on clk, so
                       the carry is built as a tree; no RTL change.
Writeback gate         The gate with an input enable becomes an SLVT cell, and
                       the repairs after the tree aim 20 ps past zero.
Spine hops, load path  Vt and sizing by the repairs with that margin.
SRAM reads, tile pins  Nothing: over 480 ps in hand.
Ports, APB crossing    Nothing: the port budgets stay in ns, and the crossing
                       bound is one 1,111 ps period.
=====================  =========================================================

No class needs RTL retiming on this reading, so the grade's RTL is the
release 1.1 RTL, and ``grade_900/`` holds no patch. Run 02 records the
closure.
