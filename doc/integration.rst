=========================
Sorsogon-ATTN integration
=========================

Sorsogon-ATTN reaches you as one hardened block, ``attn_top``. It holds
sixteen copies of the tile ``attn_tile``, the eight 256x128 SRAMs that keep K
and V, and the top's own logic, and it runs on two asynchronous clocks,
``clk`` at 800 MHz, or at 900 MHz in the speed grade of release 1.2, and
``pclk`` at 100 MHz. Every signal port is registered inside the block. What
you see at the ports and registers is specified in the interface document
(Sorsogon-ATTN interface), and the floorplan, clocking, scan and resets in
the specification (Sorsogon-ATTN specification). Figures name the run that
made them, and the run records hold the reports behind them.

Release 1.1
===========

Release 1.1 adds an error interrupt to release 1.0. ``CTRL`` bit 2 is
``ERR_IRQ_EN``, and ``irq_done`` is also raised by a refused start while
that bit is set. The change was made as an ECO on the routed top of release
1.0, so the tile, the outline, the pins, the port budgets, the clocks and
the place of every 1.0 cell are unchanged. Read these parts again:

* The interface document's ``CTRL``, ``IRQ`` and interrupt sections and its
  table of requests that meet. The ``ID`` register reads as in 1.0, so
  software finds 1.1 by writing ``ERR_IRQ_EN`` and reading it back, which
  reads 0 on 1.0.
* ``apb_pwdata[2]`` is read now. Its pin stays where 1.0 put it, at the
  north end of the west edge (y 274.7), about 137 um from the APB registers,
  and its budget is that of every ``apb_*`` input.
* ``irq_done`` under each reset alone, in the table of the section on
  resets below.
* Scan chain 16 holds 79 flip-flops, one more than in 1.0, so its polarity
  flips and the tester's patterns for it change.
* The views. The top's Liberty views give ``rst_n`` and ``presetn`` arcs
  without the synchronizers' clock latency, and shift-mode views stand
  beside the functional ones (section Views).

1.0 has no spare cells, so the eight new cells of the ECO need their own
diffusion, poly, contacts and first metal. This is an all-layer ECO: the
front-end masks are made again, and so is every metal and via mask that the
22 rerouted nets cross. No 1.0 cell moved, and no other wire changed, so
those masks differ from 1.0's only near the APB registers and along the
route of ``apb_pwdata[2]``. The specification's section on the release 1.1
change lists the cells and nets.

Release 1.2
===========

Release 1.2 is a 900 MHz speed grade of release 1.1, for a chip that needs
more throughput from the block. ``clk`` runs at 1.111 ns in mode ``func``,
and the function, the outline, the edge and layer of every pin, the bump
sites, every pin's place and the port budgets in ns are those of release
1.1. Software sees no difference. The
registers, ``ID`` included, read as in release 1.1, and a block takes the
same number of ``clk`` cycles to its done, so it ends sooner. ``irq_done``,
which the ``pclk`` domain raises, follows the done by 18 to 27 ``clk``
cycles, against 16 to 24 at 800 MHz (interface, section on the registers). Both levels were laid out
again at the new period by the same scripts (the specification, section
900 MHz speed grade), so every figure that follows the layout differs.
Read these parts again:

* The clocks. Take the insertion delay of ``clk`` from the grade's views.
* The budgets of the ``clk`` scan ports and of ``rst_n`` in mode ``func``,
  which follow the period (section Port budgets). The data and APB budgets
  stay in ns.
* The scan chains, whose lengths follow the grade's layout (section Scan).
* The shares of the static drop and the assumed SRAM power (section
  Power).
* The views, which ``make handoff-900`` builds. Their early capacitance at
  the inputs is fitted to the routed wires, so the 25 ps hold margin of
  release 1.1 does not apply (section Views of the 900 MHz grade).

The grade's top is still the module ``attn_top`` with the tile
``attn_tile`` inside, in the build folders ``build/attn_top_900`` and
``build/attn_tile_900``.

Release 1.3
===========

Release 1.3, in work, is the 900 MHz grade on a base with spare cells. Its
base keeps ``CYCLES`` and ``LOAD_ERR`` steady through a core reset: on
releases 1.0 to 1.2, a core reset as a block ends can leave that block's
``CYCLES`` and ``LOAD_ERR`` at a value that is neither its own nor 0, so
software must not trust them there (specification, section The block's
figures through a core reset). The rest of this section is the release's
ECO, which is deferred until it is derived again on the mended base
(specification, section Release 1.3 change).

It adds one more interrupt source. When a core
reset drops a start that the APB side has accepted, or cuts off a block
before its done, ``IRQ`` bit 2, ``RESET_ERR``, is set, and it raises
``irq_done`` while ``CTRL.ERR_IRQ_EN`` is 1. Up to release 1.2 such a start
or block set no bit, so software that waited on ``irq_done`` hung (design
review R41). The change is a metal-only ECO on the grade's base with spare
cells, so the outline, pins, budgets and clocks stay those of the grade.

What software does:

#. Set ``ERR_IRQ_EN`` with ``IRQ_EN`` in every write of ``CTRL``.
#. On ``irq_done``, read ``IRQ``. ``DONE_PENDING`` reports a block that
   ended, ``START_ERR`` a refused start and ``RESET_ERR`` a start or block
   that a core reset lost. A core reset sets exactly one of
   ``DONE_PENDING`` and ``RESET_ERR`` for the block that it meets.
#. Clear each bit that you have handled by writing 1 to it. ``irq_done``
   falls when no enabled bit is left.
#. After ``RESET_ERR``, flush the load source and the P/dS sink, wait for
   ``STATUS.CORE_READY``, and write the start again.
#. Write a start only after the block before has set ``DONE_PENDING`` or
   ``RESET_ERR``. A start sampled in the first two ``pclk`` cycles in which
   a cut block shows ``BUSY`` at 0 runs as usual, but the cut block then
   sets no ``RESET_ERR``.

Software for releases 1.2 and earlier keeps the timeout of the section on
resets. On release 1.3 it needs none for a core reset. ``RESET_ERR`` is set
within six ``pclk`` cycles (60 ns) of the core entering reset, also for the
shortest reset, which may never show in ``STATUS.CORE_READY``. A reset of
both domains together, or with ``presetn`` up to 13.33 ns after ``rst_n``,
sets nothing and gives no pulse on ``irq_done``, because the APB registers
reset with it. The interface gives the exact bound, which depends on the
phase of ``pclk`` and is never shorter than that. The registers, ``ID``
included, do not tell release 1.3 from 1.2, so software takes the release
from the version of the chip.

Outline
=======

The block is a rectangle of 580.176 x 278.640 um (161,660 um\ :sup:`2`),
2.08 times as wide as it is tall, and it was frozen at RTL freeze. Its core
stands 1.296 um inside the west and east edges and 2.160 um inside the south
and north edges. All coordinates below are in um from the south-west corner
of the die.

===========  ============================  ==============================================
Part         Place                         Contents
===========  ============================  ==============================================
South row    y 2.160 to 133.920            Tiles 0 to 7, each 61.344 x 131.760 um, with
                                           their pin edge to the north
Spine        y 133.920 to 144.720          Branch registers, writeback stages, reset
                                           synchronizers and load control at the west
                                           end, P/dS output registers at the east end
North row    y 144.720 to 276.480          Tiles 8 to 15, mirrored (MX), with their pin
                                           edge to the south
Hub          x 246.672 to 333.504          The four K SRAMs at the north edge, the four V
                                           SRAMs at the south edge, the sequencer, the
                                           APB registers and the load path's SRAM side
===========  ============================  ==============================================

Tiles 0 to 3 and 8 to 11 stand west of the hub and the others east of it,
and the tiles of a row abut. The top routes signals on M1 to M7 and keeps M8
and M9 for power. The abstract blocks M1 to M9 over the whole outline, and
no chip wire may cross the block. The layout, the gaps and the utilizations are
derived in the specification, section Floorplan.

Pins
====

The block has 1,538 signal pins: 380 on the west edge, 132 on the east, 513
on the south and 513 on the north. The floorplan fixes the writeback pins at
the positions that the section on the writeback pass-through gives. The pin
placer puts the west and east pins near the logic behind them, and their
order can change from one layout to the next. Take their positions from the
abstract of the release that you integrate. The spans below are those of the
release layout (top run 12). The 900 MHz grade copies these pins from the
800 MHz top's floorplan, so its pins stand exactly there.

==============================================  =====  =====  =====  ==============================
Port group                                      Pins   Edge   Layer  Span in the release layout
==============================================  =====  =====  =====  ==============================
``clk``                                         1      West   M6     y 118.160
``pclk``                                        1      West   M6     y 151.184
``rst_n``, ``presetn``                          2      West   M6     y 136.592, 136.208
``apb_*``, bits that 1.0 reads                  49     West   M6     y 132.112 to 151.056
``apb_pwdata[2]``, read from release 1.1        1      West   M6     y 274.704
``apb_paddr[1:0]``, ``apb_pwdata[31:3]``        31     West   M6     y 273.552 to 277.520
``s_axis_load_*``                               259    West   M6     y 111.120 to 188.816
``scan_mode``, ``scan_en``                      2      West   M6     y 141.072, 141.200
``scan_in``                                     17     West   M6     y 1.040 to 2.832 (15 pins),
                                                                     273.296 to 273.424 (2)
``scan_out``                                    17     West   M6     y 118.288 to 120.080 (15),
                                                                     144.656 to 144.784 (2)
``m_axis_pds_*``                                131    East   M6     y 130.960 to 147.728
``irq_done``                                    1      East   M6     y 134.032
``wb_s_data``, ``wb_s_valid``                   513    South  M7     x 145.104 to 434.192
``wb_n_data``, ``wb_n_valid``                   513    North  M7     x 145.104 to 434.192
``VDD``, ``VSS``                                54     Top    M9     Straps of each net, see Power
==============================================  =====  =====  =====  ==============================

The west and east pins gather about the spine, where the port registers
stand. The APB address and write data bits that no register reads, and the
scan inputs, which are stitched only after placement, lie at the ends of the
west edge. A west or east pin is 0.069 x 0.032 um, and a writeback pin
0.032 x 0.256 um.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``. Its grid joins M1 and M2
rails to M5 straps in the spine and hub rows, and M6 crosses the whole block
and drops onto the tiles' M5 supply pins and the M5 straps over the SRAMs.
M7, M8 and M9 form the mesh above it. The M9 straps are the supply pins.

=====  ==========  ==========  ============  ==========  ===========================================
Layer  Direction   Width (um)  Spacing (um)  Pitch (um)  Straps
=====  ==========  ==========  ============  ==========  ===========================================
M8     Horizontal  1.6         2.0           10.8        26 ``VDD`` and 25 ``VSS``, from x 1.496 to
                                                         575.496
M9     Vertical    1.6         2.0           10.8        54 of each net, from y 2.151 to 276.489
=====  ==========  ==========  ============  ==========  ===========================================

Each pitch holds one ``VDD`` and one ``VSS`` strap. The first ``VDD`` strap
on M9 is centred at x 2.296 and the first ``VSS`` strap at x 5.896. The
straps stop short of the outline, where a chip grid cannot join them, and the
block is fed only from bumps above it.

The sign-off of the block assumes 84 bumps, 16 um pads on a lattice of
43.2 x 45.36 um, in 14 columns and 6 rows. The pad of column c and row r is
centred at x = 4.096 + 43.2 c and y = 25.920 + 45.36 r. It carries ``VDD``
where r + c is even and ``VSS`` otherwise. Each pad lies between the two
straps of an M9 pair, covers one strap of each net and feeds the strap of
its net at three points 5.333 um apart. The power-grid stage writes these 126
feed points of each net, and ``signoff/attn_top_bumps.toml`` keeps the copy
that the sign-off reads. If your bumps stand elsewhere, the drop figures below
do not hold, and you must run the static drop again with your bump positions.

The specification's static drop of 3% a rail is shared between the levels,
because their drops add. The tile has 1% and the top 2% of the typical
supply (the specification, section Layers and power).

=====  ==========  ==================  ==================  ==============
Level  Share       Drop on ``VDD``     Drop on ``VSS``     Run
=====  ==========  ==================  ==================  ==============
Tile   1%          0.119%              0.124%              tile run 07
Top    2%          1.861%              1.814%              top run 12
Sum    3%          1.980%              1.938%
=====  ==========  ==================  ==================  ==============

The sum adds each level's worst point, which lie in different places, so it
errs high. The drop is computed at the typical corner and at the power of the
testbench's workload, 186.8 mW (top run 12). That power counts each tile at
the 7.34 mW of its own sign-off run (tile run 07) and each SRAM at 5 mW, as
the specification assumes. The power and the top's drop are therefore
estimates. The feed points are taken as ideal sources, and the drop in the
bumps, the package and the board comes on top of these figures.

In the 900 MHz grade the tile has 0.5% and the top 2.5%, and each SRAM
counts 5.7 mW (the specification, section 900 MHz speed grade). The grade
is fed at the same bumps and feed points, on the same grid:

=====  ==========  ==================  ==================  ==============
Level  Share       Drop on ``VDD``     Drop on ``VSS``     Run
=====  ==========  ==================  ==================  ==============
Tile   0.5%        0.18%               0.19%               900 MHz run 07
Top    2.5%        2.14%               2.09%               900 MHz run 07
Sum    3%          2.32%               2.28%
=====  ==========  ==================  ==================  ==============

The grade's workload draws 214.5 mW, each tile at the 8.47 mW of its own
sign-off run. In both grades the north row of tiles reads 2.5 to 3 mV more
than the south row, because the top's M6 straps fall near the middle of the
south tiles' supply pins and halfway between straps at the north tiles'
(900 MHz run 03). The drop check feeds each tile's current in at the middle
of its pins, so this part of the figure errs high.

Clocks
======

=========  ==============  ==============  ==============  =============================================
Clock      Mode ``func``   Mode ``func``,  Mode ``shift``  Drives
           at 800 MHz      900 MHz grade
=========  ==============  ==============  ==============  =============================================
``clk``    1.25 ns         1.111 ns        10 ns           The top's core registers, the eight SRAM clock
                                                           pins and the sixteen tile clock pins
``pclk``   10 ns           10 ns           10 ns           The APB registers and the ``pclk`` side of
                                                           the crossings
=========  ==============  ==============  ==============  =============================================

Both clocks have 40 ps of setup and 10 ps of hold uncertainty, and the
timing takes 5% on-chip variation. The two clocks are asynchronous, and all
crossings between them lie inside the block. Declare them asynchronous at the
chip level.

The ``clk`` tree of the block starts at the pin. A trunk of repeaters runs
from the pin along the spine to the hub, and an H-tree from there drives the
sixteen tile clock pins at one depth. The top's registers hang on taps along
lines of delay buffers, one line in each column of tiles and one in the hub,
and the taps are balanced against the registers inside the tiles (the
specification, section Clocking). The paths between the top and the tiles
close inside the block. Your tree must treat the ``clk`` pin as one sink with
the following insertion delay:

=======================================  ====================  ====================
Figure (top run 12)                      SS                    FF
=======================================  ====================  ====================
Insertion delay of ``clk``               329.2 to 553.6 ps     214.6 to 313.2 ps
Tile clock pins                          335.7 to 344.2 ps     211.5 to 220.1 ps
SRAM clock pins                          350.5 to 356.2 ps     228.3 to 233.4 ps
Clock-tree path of ``pclk``              152.3 to 172.3 ps     99.1 to 112.8 ps
=======================================  ====================  ====================

The ``clk`` figures come from the project's clock check, which gives none for
``pclk``. The ``pclk`` row gives the shortest and longest clock-tree path of
the Liberty views with an ideal edge at the pin. These figures follow the
layout and will change with the next release. The 900 MHz grade has a tree
of the same structure in its own layout:

=======================================  ====================  ====================
Figure (900 MHz run 07)                  SS                    FF
=======================================  ====================  ====================
Insertion delay of ``clk``               331.1 to 582.6 ps     215.5 to 334.9 ps
Over the top's flip-flops alone          465.7 to 541.3 ps     281.2 to 329.0 ps
Tile clock pins                          344.3 to 353.9 ps     219.8 to 226.8 ps
SRAM clock pins                          352.5 to 356.3 ps     229.3 to 232.3 ps
=======================================  ====================  ====================

Take the grade's ``pclk`` path from its views. The Liberty views carry the tree's delay at each corner as the clock
pin's clock-tree path. The port budgets count from the mean clock arrival at
the port registers, and the constraints of each mode name one register whose
clock arrival stands for that mean (the reference pin of the port delays). Balance
your tree so that the block's neighbours see ``clk`` when that register does.

The budgets of ``pclk`` leave half of its period outside the block, which
makes its balance loose.

Resets
======

``rst_n`` resets the core and the tiles, and ``presetn`` the APB registers
and ``irq_done``. Both are active low and may change at any time. Each passes
a synchronizer of two flip-flops that takes both assertion and release to
the clock of its domain. A reset therefore takes effect only while its clock
runs. Hold ``rst_n``
low for at least four ``clk`` cycles and ``presetn`` for at least two
``pclk`` cycles.

At power-up, you must:

#. Run ``clk`` and ``pclk`` and hold ``scan_mode`` and ``scan_en`` at 0.
#. Hold both resets low for at least their minimum.
#. Drive ``wb_s_valid`` to 0 for at least two ``clk`` cycles, because the
   writeback stages have no reset. The vector unit does this in its own
   reset.
#. Release both resets. The order is free, because the APB side refuses a
   start until ``STATUS.CORE_READY`` reads 1.
#. Wait for ``STATUS.CORE_READY`` to read 1, then write ``CTRL.START``.

Either reset can also be asserted alone. The table gives what that does at
the ports, and the specification, section Resets, gives the edge counts.

========================================  ===================================  ===================================
Ports                                     ``rst_n`` alone                      ``presetn`` alone
========================================  ===================================  ===================================
``s_axis_load_tready``                    Falls at a ``clk`` edge and stays 0  Unchanged
                                          until the next block's load phases
``m_axis_pds_*``                          ``tvalid`` falls at a ``clk`` edge,  Unchanged
                                          and a partly sent key is cut off
``apb_*``                                 Accesses complete, and a start is    ``apb_pready`` falls at a ``pclk``
                                          refused with ``apb_pslverr`` while   edge, and an access waits until
                                          ``CORE_READY`` reads 0               the slave runs again
``irq_done``                              Unchanged. The running block is      Falls when the registers reset and
                                          lost and no done follows. From       stays 0 until you set ``IRQ_EN``,
                                          release 1.1, a start refused while   or from release 1.1
                                          ``CORE_READY`` reads 0 raises it if  ``ERR_IRQ_EN``. A done that the
                                          ``ERR_IRQ_EN`` is 1. From release    core holds is set again in
                                          1.3 the lost block or start raises   ``DONE_PENDING``.
                                          it through ``RESET_ERR``.
``wb_n_*``                                Unchanged, and the beats pass        Unchanged
========================================  ===================================  ===================================

In releases 1.0 to 1.2 a start that the core drops in its reset, or a block
that ``rst_n`` cuts off, sets neither ``DONE_PENDING`` nor ``START_ERR``, so
it raises no interrupt even with both enables set. Software for those
releases that waits on ``irq_done`` must also time out and read
``STATUS.CORE_READY``. Release 1.3 sets ``IRQ.RESET_ERR`` for them (section
Release 1.3).

Note that the core does not realign the load stream after a reset. You must
reset or flush the load source and the P/dS sink together with the core. The
interface document, section Requests that meet, gives the outcome of a start
or an access that meets a reset.

Port budgets
============

A budget is the part of the cycle that the outside uses, counted from the
mean clock arrival at the port registers. An input arrives at most that long
after the clock edge, and an output must be valid that long before the next
edge. The minimum delay of each budget is 0, and an input must not change
before the clock edge. The data budgets are the same in both modes.

=====================================================  ======  ===============  ===============
Ports                                                  Clock   Mode ``func``    Mode ``shift``
=====================================================  ======  ===============  ===============
``s_axis_load_tdata``, ``_tvalid``, ``_tlast`` (in)    clk     560 ps           560 ps
``s_axis_load_tready`` (out)                           clk     560 ps           560 ps
``m_axis_pds_tdata``, ``_tvalid``, ``_tlast`` (out)    clk     440 ps           440 ps
``m_axis_pds_tready`` (in)                             clk     440 ps           440 ps
``wb_s_data``, ``wb_s_valid`` (in)                     clk     680 ps           680 ps
``wb_n_data``, ``wb_n_valid`` (out)                    clk     680 ps           680 ps
``apb_*`` (in and out), ``irq_done`` (out)             pclk    5,000 ps         5,000 ps
``scan_in[15:0]``, ``scan_out[15:0]``                  clk     250 ps           2,000 ps
``scan_in[16]``, ``scan_out[16]``                      pclk    2,000 ps         2,000 ps
``rst_n``                                              clk     At most 1,250    At most
                                                               ps, no hold      10,000 ps, no
                                                                                hold
``presetn``                                            pclk    At most          At most
                                                               10,000 ps, no    10,000 ps, no
                                                               hold             hold
``scan_mode``, ``scan_en``                             none    Held at 0        Held at 1
=====================================================  ======  ===============  ===============

The scan budgets keep a fifth of the period of the shift clock outside the
block. The resets enter only their synchronizers (in mode ``shift``, the
bypass behind them). Their paths are bounded to one period of the clock of
their domain and have no hold check. All inputs are timed with a
``BUFx2_ASAP7_75t_R`` driver, and all outputs with a 4 fF load and a slew
limit of 320 ps. The constraints are written in ps and fF.

In the 900 MHz grade two budgets follow the shorter period in mode
``func``: the scan ports of chains 0 to 15 keep 222.2 ps, a fifth of
1,111 ps, and ``rst_n`` is bounded to 1,111 ps. Every other budget of the
table holds for the grade too.

Writeback pass-through
======================

The vector unit's writeback bus crosses the block from south to north through
two register stages in the spine. ``wb_n_valid`` and ``wb_n_data`` at clock
edge n + 2 equal ``wb_s_valid`` and ``wb_s_data`` at edge n. The two valid
registers move every cycle. Each data stage loads only when its incoming
valid is 1. While ``wb_n_valid`` is 0 the data pins hold the last valid
beat, which the sink must ignore. The 1,026 registers have no ready and no
reset, and neither ``rst_n`` nor ``presetn`` touches them.

The pins stand in the middle half of the south and north edges on M7, in bit
order from west to east, with the valid bit between bits 255 and 256 at
x 289.680. Each output stands straight above its input, and each bit
crosses the block on one M7 track. The pins keep clear of the M7 power
straps. Their pitch is 0.448 or 0.512 um, with gaps of about 2 um at the
straps.

Scan
====

All flip-flops of the block are on scan chains except the stages of the
synchronizers. The chains are stitched by location after placement, and the
order file of each layout (``build/attn_top/scan_chains.txt``) lists the
elements of each chain in shift order.

=======  ======  ===========================================  ==========================
Chains   Clock   Contents                                     Length in the release
                                                              layout (top run 12)
=======  ======  ===========================================  ==========================
0 to 3   clk     394 of the top's ``clk`` flip-flops, then    6,838 flip-flops
                 the four chains of tile c, 1,611 each
4 to 15  clk     393 of the top's ``clk`` flip-flops, then    6,837 flip-flops
                 the four chains of tile c, 1,611 each
16       pclk    The top's ``pclk`` flip-flops                78 flip-flops, 79 from
                                                              release 1.1
=======  ======  ===========================================  ==========================

To shift, hold ``scan_mode`` and ``scan_en`` at 1 and run both clocks at
100 MHz. With ``scan_mode`` at 1 both reset synchronizers pass ``rst_n`` and
``presetn`` straight to the logic, and the tester controls the resets. The
scan flip-flop of the kit has only an inverted output, and each hop inverts
the shifted bit. Take the polarity of each chain from the netlist. The port
registers are on the chains too, and the stream handshakes and
``wb_n_valid`` toggle while the chains shift. Keep the neighbouring blocks
from taking them as transfers in test mode.

The 900 MHz grade has its own layout, so its chains have other lengths, and
chain 16 holds the 79 ``pclk`` flip-flops of release 1.1. Take the lengths
and the polarity from the grade's order file
(``build/attn_top_900/scan_chains.txt``) and netlist.

Views
=====

``make handoff`` builds the views of both levels, under
``build/handoff/attn_top/`` and ``build/handoff/attn_tile/``. NAME below
stands for ``attn_top`` or ``attn_tile``. You integrate the views of the top.
Those of the tile serve flat timing and work inside the block. Release 1.1
hands off the ECO top beside the tile of release 1.0, whose views are
unchanged. Its set is built from the ECO's own build folder
(``HANDOFF_TOP_BUILD=build/attn_top_eco``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``NAME.gds``
     - The merged layout, with the kit's cells and, in the top, the tiles
   * - ``NAME.lef``
     - The abstract, with the pins and the obstructions
   * - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), for the top in mode ``func`` and for the tile in both
       modes
   * - ``attn_top_shift_SS.lib``, ``attn_top_shift_TT.lib``,
       ``attn_top_shift_FF.lib``
     - Timing models of the top in mode ``shift``
   * - ``NAME.v``
     - The netlist of the routed layout, with the scan chains
   * - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - Parasitics extracted from the routed layout
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - The constraints of each mode as the layout applies them, with the
       clock tree built and each port delay written against its reference pin
   * - ``NAME_vt.rpt``
     - The Vt mix and the typical leakage

The kit has no layout of the SRAMs. They stay empty cells
(``fakeram_256x128``) in the GDS of the top, and you must merge in the layout
of the memory. Their timing view is typical only, and the flow derates it by
10% at each corner. Figures in the Liberty views that rest on it are
estimates. The kit has one set of extraction rules, and the three SPEF files
carry the same parasitics.

Each timing view of the top is written for one mode at one corner, in a
session with only that corner's libraries and without the port drivers and
loads of the constraints. The views of mode ``func`` hold ``scan_mode`` and
``scan_en`` at 0, and those of mode ``shift`` hold both at 1 with the clocks
at 100 MHz. The tile's views leave ``scan_en`` free, so that one view holds
the paths of both modes. The clock-to-output arcs carry no derate, and you
must apply your own 5% on-chip variation to them. The setup and hold arcs
already hold the block's own 5% and the SRAM derate, so you must not derate
them again.

The setup arcs of ``rst_n`` and ``presetn`` are measured with the
constraints' port driver (``BUFx2_ASAP7_75t_R``) on every other input,
because the timer keeps the worst slew where another input meets a reset's
path. If you drive the other inputs with a weaker cell, you must time the
resets in mode ``shift`` on the netlist and SPEF.

Resets
------

The constraints bound each reset with ``set_max_delay
-ignore_clock_latency`` and check no hold, because a reset changes at any
time. In mode ``func`` it enters only its synchronizer, and in mode ``shift``
it passes the bypass to the whole domain. A Liberty arc counts from the
clock pin and cannot state such a bound. The top's views therefore give
``rst_n`` and ``presetn`` a setup arc that holds the data path and the
register's setup time but not the register's clock latency. Under the bound
of the constraints the arc is exact, and under an ordinary setup check it is
pessimistic by that latency. The release 1.0 views credited the latency and
were optimistic on both resets.

The bound itself stands only in the constraints, and you must keep it:

===========  =============  ==============
Reset        Mode ``func``  Mode ``shift``
===========  =============  ==============
``rst_n``    1,250 ps       10,000 ps
``presetn``  10,000 ps      10,000 ps
===========  =============  ==============

In the 900 MHz grade the bound of ``rst_n`` in mode ``func`` is 1,111 ps.
The bound counts from the pin to the synchronizer, or in mode ``shift`` to
every register of the domain, without clock latency on either side. Your
path to the pin and the view's arc together must fit within it.

Input wires
-----------

A Liberty pin carries one lumped capacitance. Several of the top's inputs
reach their first cell over long wires, whose resistance shields part of
that capacitance from the driver. Your timing therefore takes your driver
slower into the view than it is on the real wire. That is pessimistic for
setup at those inputs and optimistic for hold, most on
``s_axis_load_tdata``, ``wb_s_data`` and ``scan_in``. The release 1.1 views
give the early analysis that lumped value too, and the frozen layout has no
buffer at those pins. The views of the 900 MHz grade take the shielding
into account, as the section on the grade below describes. When you time the
top's inputs against its views, keep 25 ps of hold margin on them, or time
the nets from your drivers to the first cells with the set's netlist and
SPEF. The same effect on the ``clk`` pin makes the early clock to output and
the setup of the inputs slightly optimistic, within the 1 ps that the
comparison below allows.

Comparison with detailed timing
-------------------------------

``make handoff`` compares each view with the detailed timing of its netlist
and SPEF at every port, in both modes at SS, TT and FF, under the set's
constraints of that mode. Output figures count from the clock port. Input
figures count from the input of the constraints' port driver, where the
budget stands, because the driver's own delay differs between the two
sides. The comparison refuses a view that is more optimistic than the
following limits on any figure:

=============================================  ==========
Figure                                         Largest
                                               optimism
=============================================  ==========
Hold at the top's inputs                       25 ps
Every other figure, both levels and modes      1 ps
=============================================  ==========

The release 1.1 run gives the largest difference of each figure, in each
mode at each corner, and the port where it stands. Its report marks as
estimates the figures whose worst detailed path passes an SRAM.

Views of the 900 MHz grade
--------------------------

``make handoff-900`` builds the sets of the 900 MHz grade under
``build/handoff/900/``, by the rules of ``make handoff``. The tile's set
comes from the grade's tile. The top's set comes from the final stage of
the grade's top, whose views are written as those of the ECO top are, in
``build/attn_top_900/handoff/``. The sets hold the files of the table
above, and ``make handoff-900-compare-fault`` runs the comparison's faults
on them.

The late analysis of each top input takes the pin's whole capacitance, as
in release 1.1. For the early analysis, the first value of each input's
``rise_capacitance_range`` and ``fall_capacitance_range`` is smaller. It is
the load under which the constraints' port driver (``BUFx2_ASAP7_75t_R``)
gives the view the hold slack of the routed wires at that input. The load
is fitted for rise and fall apart, in each mode at each corner, in a
wrapper around the written view, and it never exceeds the late value. With
that driver, hold at the inputs is exact, and the 25 ps margin of release
1.1 no longer applies. The comparison holds every figure of both levels to
1 ps of optimism, and it refuses the grade's SS view as written before the
fit.

900 MHz run 05 gives the largest optimism on hold at the top's inputs on
an earlier layout of the grade, the same in both modes, and 900 MHz run 07
gives the comparison on the release layout:

======  ===========================  ======================  =================
Corner  Lumped capacitance           Fitted early            Largest setup
                                     capacitance             optimism, fitted
======  ===========================  ======================  =================
SS      17.1 ps                      0.0 ps                  0.4 ps
TT      14.5 ps                      0.0 ps                  0.6 ps
FF      11.3 ps                      0.0 ps                  0.5 ps
======  ===========================  ======================  =================

The fitted load is 67 to 100% of the pin capacitance. Setup at the long
inputs stays pessimistic, by up to 18.4 ps at SS.

A stronger driver sees less of a long wire than ``BUFx2_ASAP7_75t_R``
does, so the fit is optimistic for it. ``make handoff-900-drivers`` and
``make handoff-900-spares-drivers`` put each buffer of the kit in place of
the constraints' driver on both sides of the comparison. With every buffer
from ``BUFx3`` to ``BUFx24``, the views were optimistic on hold at the
inputs by up to 5.9 ps at SS, 3.6 ps at TT and 2.2 ps at FF on the release
1.2 top, and by up to 5.4, 3.5 and 2.0 ps on the spare base of release 1.3,
the same in both modes and largest on ``s_axis_load_tdata`` (spare base
run 02). The release 1.3 ECO top has the same input wires as the spare
base but for the nets that the ECO changes, so the spare base's figures
hold for it at every other input. If your drivers of the top's inputs are
stronger than ``BUFx2_ASAP7_75t_R``, keep 7 ps of hold margin on them, or
time those nets with the set's netlist and SPEF. Setup stayed within
0.9 ps and the other figures within 1.1 ps with those drivers. A weaker
driver (``HB1xp67``) left hold within 1.9 ps and setup within 1.2 ps on
both tops.

Vt mix and leakage
------------------

=================  =======  ======  =======  ==========  ============
Level              RVT      LVT     SLVT     TT leakage  Run
=================  =======  ======  =======  ==========  ============
Tile               91.4%    8.1%    0.5%     7.03 uW     tile run 07
Top's own cells    97.6%    2.3%    0.0%     4.97 uW     top run 12
SRAMs (estimate)                             1,031.2 uW  top run 12
Block                                        1,148.7 uW
Tile, 900 MHz      88.4%    11.0%   0.6%     8.40 uW     900 MHz run 07
Top's own, 900     89.3%    4.8%    5.9%     25.82 uW    900 MHz run 07
Block, 900 MHz                               1,191.5 uW  900 MHz run 07
=================  =======  ======  =======  ==========  ============

The shares count cells. The specification limits SLVT to 25% and asks for
at least 30% RVT at each level. The block's leakage counts sixteen tiles, the
top's own cells and the eight SRAMs, whose figure comes from their typical
view and is an estimate, so the block's total is an estimate too.

What was checked
================

Release 1.2 was built by one ``make signoff`` run from a clean checkout of
commit ``c8ed671`` (900 MHz run 07). It rebuilt the 800 MHz tile, top and
ECO top with the digests of releases 1.0 and 1.1, and gave SIGNOFF PASS for
``attn_tile_900`` and ``attn_top_900``, whose runs add the frozen check of
ports, pins and outline against the release 1.0 layouts. The own checks
below passed on both grades. On the grade, flat timing times both levels on
their sign-off parasitics and counts the top's port budgets from the
reference pins of the top's sign-off, and a check of its own holds the
tile's sign-off to flat timing inside its instances, within 3 ps. The
800 MHz configurations were not signed off again in that run.

Release 1.1 was built by one ``make signoff`` run from a clean checkout of
commit ``249f41c`` (ECO run 01). It rebuilt the tile and the top of release
1.0 with their recorded digests and figures, made the ECO, and gave SIGNOFF
PASS for the tile, the 1.0 top and the ECO top, whose run adds the frozen
check against the 1.0 layout, the ECO's goals and a fault that equivalence
must catch. The own checks below passed on the 1.0 top, and scan, four-state
reset, flat timing, clocks and Vt passed on the ECO top. What follows
describes the release 1.0 run, and holds for the ECO top unless a line says
otherwise.

The release was built by one ``make signoff`` run from a clean checkout of
commit ``64bff2c``. In that run both levels gave SIGNOFF PASS, the tile in
tile run 07 and the top in top run 12, and the project's own checks passed.
At each level
the sign-off command runs the testbench on the RTL and the netlists with
coverage and mutants, equivalence, clock-domain crossings, setup and hold in
both modes at SS, TT and FF on extracted parasitics with 5% on-chip variation,
the port budgets and the clock arrival at the port registers, slew,
capacitance and fanout, placement, routing, the power grid and its static
drop, DRC and LVS. The kit has no antenna rules, so the antenna check does not
apply.

The project's own checks (``make check-all``) passed on the release build,
and each was seen to fail on a bad input:

=================  ===================================================================
Check              What it holds
=================  ===================================================================
Floorplan          Outline, aspect ratio, tile array, channels and the utilization
                   of the tile and of the top's region
Scan               A shift simulation through every chain of both levels
Four-state         No control output of the top's RTL is unknown after reset
Vt                 The Vt mix and the typical leakage of each level
Clocks             Insertion delay and skew of each level, and hold at the SRAM inputs
                   without delay cells
Depth              Each SRAM read reaches all sixteen tiles through three registers
Flat timing        Setup and hold across both levels, with the netlist and
                   parasitics of each tile in its place, in both modes at SS and FF.
                   It times one corner a session and counts the parasitic
                   annotation of every level first, and a loaded driver without
                   parasitics fails it.
Tile views         The tile's timing views against flat timing at every tile pin of
                   all sixteen instances, at SS, TT and FF. On register paths the
                   views are at most 2.2 ps optimistic.
=================  ===================================================================

Neither covers the following, which you must take into account:

* The SRAMs. Their layout is not in the GDS, and DRC and LVS stop at their
  boundary. Their timing, power and leakage rest on a typical view.
* Scan capture and test patterns. Only shifting was simulated, no capture
  mode is constrained, and no patterns or fault coverage exist.
* Current density, dynamic drop and crosstalk, which were not analysed.
  Metal fill was not inserted.
* Everything outside the block: the neighbours' side of the budgets, the
  chip's clock tree, the bumps and the package.

Two earlier concerns are settled. Flat timing now reads a hold slack of 11.7
ps at FF in mode ``func``. The 0.4 ps of earlier releases came from a flat
check that read none of the tiles' parasitics (top run 09). The rise in the
top's static drop was traced to the tiles' power (top run 10). Runs before top
run 08 counted the tiles as drawing nothing.

Three points are still thin:

* The top's static drop keeps 0.14 points of its 2% share (1.86% on
  ``VDD``, top run 12).
* Flat setup inside the tiles reads +5.9 ps at SS on the release layout,
  where the tile's own sign-off reads +20.3 ps.
* Timing across both levels at TT rests on the comparisons of the views
  alone, because flat timing ran at SS and FF only.
