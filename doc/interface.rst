=======================
Sorsogon-ATTN interface
=======================

You integrate Sorsogon-ATTN as one hard block, ``attn_top``. Software starts
a block through the APB registers, a source streams the block's rows, keys and
values in on the west edge, and the engine streams P and dS out on the east
edge to the matrix engine. The vector unit's writeback bus crosses the block
from south to north. The arithmetic and the cycle counts are fixed in the
specification (Sorsogon-ATTN specification). This document gives everything
that you can see at the ports and registers.

Ports of attn_top
=================

The core clock ``clk`` runs at 800 MHz (1.25 ns), or at 900 MHz (1.111 ns)
in the 900 MHz grade of release 1.2, and ``pclk`` at 100 MHz in both. The
grade has the ports, registers and cycle behaviour of release 1.1, and the
budgets of the table below hold for both grades. Release 1.3, on the 900 MHz
grade, adds ``IRQ.RESET_ERR`` and changes nothing else at the ports.

Every port is registered inside the block. A budget is the part of the cycle
that the outside uses, counted from the mean clock arrival at the port
registers. An input arrives at most that long after the clock edge, and an
output must be valid that long before the next edge. The minimum delay of
every budget is 0.

=============================  ===  =====  ======  =====  ===========
Port                           Dir  Width  Clock   Edge   Budget
=============================  ===  =====  ======  =====  ===========
``clk``                        in   1              West
``rst_n``                      in   1      async   West
``pclk``                       in   1              West
``presetn``                    in   1      async   West
``apb_paddr``                  in   12     pclk    West   5 ns
``apb_psel``                   in   1      pclk    West   5 ns
``apb_penable``                in   1      pclk    West   5 ns
``apb_pwrite``                 in   1      pclk    West   5 ns
``apb_pwdata``                 in   32     pclk    West   5 ns
``apb_prdata``                 out  32     pclk    West   5 ns
``apb_pready``                 out  1      pclk    West   5 ns
``apb_pslverr``                out  1      pclk    West   5 ns
``s_axis_load_tdata``          in   256    clk     West   560 ps
``s_axis_load_tvalid``         in   1      clk     West   560 ps
``s_axis_load_tlast``          in   1      clk     West   560 ps
``s_axis_load_tready``         out  1      clk     West   560 ps
``m_axis_pds_tdata``           out  128    clk     East   440 ps
``m_axis_pds_tvalid``          out  1      clk     East   440 ps
``m_axis_pds_tlast``           out  1      clk     East   440 ps
``m_axis_pds_tready``          in   1      clk     East   440 ps
``irq_done``                   out  1      pclk    East   5 ns
``wb_s_data``                  in   512    clk     South  680 ps
``wb_s_valid``                 in   1      clk     South  680 ps
``wb_n_data``                  out  512    clk     North  680 ps
``wb_n_valid``                 out  1      clk     North  680 ps
``scan_en``                    in   1      static  West
``scan_mode``                  in   1      static  West
``scan_in``                    in   17     both    West   2 ns, shift
``scan_out``                   out  17     both    West   2 ns, shift
=============================  ===  =====  ======  =====  ===========

``rst_n`` and ``presetn`` may change at any time. Synchronizers inside the
block take both their assertion and their release to the clock, so every
output changes only at a clock edge. ``scan_mode`` is a constant in each mode. The
scan budgets of ``scan_in`` and ``scan_out`` are a fifth of the shift period
and apply in mode ``shift`` against the chain's own clock, which is ``clk``
for chains 0 to 15 and ``pclk`` for chain 16. In mode ``func`` chains 0 to 15
keep a fifth of the core period (250 ps, and 222.2 ps in the 900 MHz
grade). ``scan_en`` is a constant in each mode, like ``scan_mode``: in mode
``func`` you must hold both at 0.

Load stream
===========

``s_axis_load`` is an AXI4-Stream input without ``tkeep``, ``tstrb`` or
``tuser``. A beat transfers at a rising ``clk`` edge at which both
``s_axis_load_tvalid`` and ``s_axis_load_tready`` are 1. One block is 1,216
beats in a fixed order:

============  ==========================================================
Beats         Content
============  ==========================================================
0 to 191      Rows, with row r in beats 12r to 12r + 11 as q in the
              first four, dO in the next four and O in the last four
192 to 703    K, with key j in beats 192 + 4j to 192 + 4j + 3
704 to 1215   V, with key j in beats 704 + 4j to 704 + 4j + 3
============  ==========================================================

Beat b (0 to 3) of a row vector carries elements 16b to 16b + 15, and element
e of the beat (0 to 15) is in ``tdata[16e+15:16e]``. Beat b of a key carries
words 2b and 2b + 1 of the key, word 2b in ``tdata[127:0]`` and word 2b + 1 in
``tdata[255:128]``, each with element e of the word (0 to 7) in bits
[16e+15:16e]. Both orders put element i of a vector or key at bit
16 (i mod 16) of beat i div 16. Every element is BF16. ``tlast`` must be 1 on
beat 1215 and 0 on every other beat.

The block raises ``s_axis_load_tready`` only in the load phases of a started
block. During row beats it falls for one cycle after each accepted beat, so
row beats transfer at most every other cycle, and during K and V beats it can
be high every cycle. It is 0 while the engine is idle, while
the core is in reset, and from the cycle after the block's last accepted beat
until the next start. You may leave ``tvalid`` low for any number of cycles
between beats. Gaps only delay the block.

The block counts beats itself and only checks ``tlast``:

* A beat with ``tlast`` before beat 1215 is an early end. It is the block's
  last accepted beat, and the block is aborted.
* Beat 1215 without ``tlast`` is a missing end. It is the block's last
  accepted beat, and the block is aborted.
* A late ``tlast`` is seen as a missing end. The beats after beat 1215 stay at
  the source, and the next start takes them as its first beats.

An aborted block sends no P/dS beat. The core raises done within 256 cycles
after its last accepted beat, with ``STATUS.LOAD_ERR`` set. Flush your source
before the next start after any framing error.

P/dS stream
===========

``m_axis_pds`` is an AXI4-Stream output without ``tkeep``, ``tstrb`` or
``tuser``. A block gives 512 beats, four for each key j = 0 to 127 in key
order. Beat b (0 to 3) of key j carries tiles 4b to 4b + 3. Tile t's pair is
at ``tdata[32(t - 4b) + 31 : 32(t - 4b)]``, with P16 in the low half and dS16
in the high half:

=======  =====================  =====================  =====================  =====================
Beat     ``tdata[31:0]``        ``tdata[63:32]``       ``tdata[95:64]``       ``tdata[127:96]``
=======  =====================  =====================  =====================  =====================
0        tile 0                 tile 1                 tile 2                 tile 3
1        tile 4                 tile 5                 tile 6                 tile 7
2        tile 8                 tile 9                 tile 10                tile 11
3        tile 12                tile 13                tile 14                tile 15
=======  =====================  =====================  =====================  =====================

``m_axis_pds_tlast`` is 1 on beat 3 of key 127 only. Once ``tvalid`` is 1 it
stays 1 with ``tdata`` and ``tlast`` unchanged until ``tready`` is 1, except
when a core reset cuts the stream. Gaps between beats carry no meaning.

You may hold ``m_axis_pds_tready`` low for any time. The engine then stops
issuing new keys once its output buffer is full, the tiles never stall, and no
beat is lost, repeated or reordered.

Writeback pass-through
======================

``wb_n_valid`` and ``wb_n_data`` at clock edge n + 2 equal ``wb_s_valid`` and
``wb_s_data`` at edge n. The two stages have no ready and no reset, and
neither ``rst_n`` nor ``presetn`` touches them. A data stage loads only when
its incoming valid is 1, so while ``wb_n_valid`` is 0 ``wb_n_data`` holds the
last valid data, which you must ignore. After power-up ``wb_n_valid`` is
unknown until ``wb_s_valid`` has been 0 for two cycles, so the vector unit
must drive ``wb_s_valid`` to 0 in its own reset.

APB registers
=============

The APB3 slave runs on ``pclk``. It decodes ``apb_paddr[11:2]`` and ignores
``apb_paddr[1:0]``. Every access has one wait state. The slave samples the
access at the first edge at which it sees ``apb_psel`` and ``apb_penable``
both 1, and in the cycle after that edge it drives ``apb_pready`` to 1 with
``apb_prdata`` and ``apb_pslverr``. A read returns the register values as they
stood before that sampling edge, and a write takes effect at that edge.
``apb_prdata`` keeps the data of the last read until the next read is
answered, through writes too, and reads 0 after an APB reset. An
access whose setup phase falls while the slave is in reset, or in the first
cycles after ``presetn`` rises, is taken the same way once the slave runs, and
so takes more wait states.

=======  ==========  ======  ===============  ===========================================
Offset   Name        Access  Reset            Function
=======  ==========  ======  ===============  ===========================================
0x000    ``CTRL``    RW      0x0000_0000      Start and interrupt enables
0x004    ``STATUS``  RO      0x0000_0004      State of the engine, with the core running
0x008    ``IRQ``     W1C     0x0000_0000      Pending events
0x00C    ``CYCLES``  RO      0x0000_0000      Length of the last ended block
0x010    ``ID``      RO      0x4154_0004      0x4154_0000 + ``LANES``
=======  ==========  ======  ===============  ===========================================

Offsets 0x014 to 0xFFC read 0 and ignore writes. Writes to ``STATUS``,
``CYCLES`` and ``ID`` are ignored. Bits that the tables below do not list read
0. ``apb_pslverr`` is 1 only for a refused start, in the cycle in which
``apb_pready`` answers it.

``CTRL``

=====  ==============  ======  =======================================================
Bit    Field           Access  Function
=====  ==============  ======  =======================================================
0      ``START``       W1      Writing 1 requests a block. Reads 1 until the core
                               takes the block. Writing 0 has no effect.
1      ``IRQ_EN``      RW      Enables ``irq_done`` on ``IRQ.DONE_PENDING``
2      ``ERR_IRQ_EN``  RW      Enables ``irq_done`` on ``IRQ.START_ERR``, and from
                               release 1.3 on ``IRQ.RESET_ERR``. Added in release
                               1.1, where release 1.0 read 0 and ignored the bit.
=====  ==============  ======  =======================================================

A write with ``START`` = 1 is refused when ``CORE_READY`` reads 0, when
``BUSY`` reads 1, when ``START`` already reads 1, or at the first or second
``pclk`` edge after ``START`` falls, while the core's acknowledge of the
previous start crosses back. A refused write ends with
``apb_pslverr`` = 1, changes nothing in ``CTRL`` (``IRQ_EN`` and
``ERR_IRQ_EN`` included) and sets ``IRQ.START_ERR``. Every accepted write to
``CTRL`` loads both enables, so write the value that you want to keep in each.
To change an enable while a block runs, write ``START`` = 0. Every accepted
start runs exactly one block. With the core idle and no done held, the core
takes the start at the third ``clk`` edge after the ``pclk`` edge that
accepts it and raises ``s_axis_load_tready`` at the fourth. ``START`` reads 1
in reads sampled up to the third ``pclk`` edge after the accepting edge and
0 from the fourth, and ``BUSY`` reads 1 from the third while the block runs.
The core takes a new start only after the APB side has acknowledged the
previous block's done or a core reset has cleared it. Up to release 1.2 the
``DONE_PENDING`` of a done cleared this way can be set after the next block
has begun; from release 1.3 the APB side accepts no start before the edge
that sets it.

``STATUS``

=====  ================  ==========================================================
Bit    Field             Function
=====  ================  ==========================================================
0      ``BUSY``          The core is running a block. It follows the core through a
                         synchronizer, up to three ``pclk`` edges late.
1      ``DONE``          Equal to ``IRQ.DONE_PENDING``
2      ``CORE_READY``    The core is out of reset and takes starts. It follows a
                         core flag through a synchronizer, as the specification's
                         section on resets states, so it reads 0 a few cycles after
                         ``rst_n`` falls and 1 a few cycles after it rises.
3      ``LOAD_ERR``      The last ended block was aborted by a framing error.
                         Updated with every done, 0 after an APB reset.
4      ``START_ERR``     Equal to ``IRQ.START_ERR``
=====  ================  ==========================================================

``BUSY`` reads 0 from the edge at which ``DONE_PENDING`` is set, so a start
that you write after you see ``DONE`` is never refused because of ``BUSY``. A
block shorter than about three ``pclk`` cycles, such as one aborted at its
first beat, may never show ``BUSY``. Use ``DONE`` or the interrupt, not
``BUSY``, to see that a block has ended.

``IRQ``

=====  ==================  ======  ============================================================
Bit    Field               Access  Function
=====  ==================  ======  ============================================================
0      ``DONE_PENDING``    W1C     Set when the APB side sees a block's done, aborted blocks
                                   included
1      ``START_ERR``       W1C     Set when a start is refused. Raises ``irq_done``
                                   while ``CTRL.ERR_IRQ_EN`` is 1 (release 1.1).
2      ``RESET_ERR``       W1C     Set when a core reset drops an accepted start or cuts off
                                   its block before the done arrives. Raises ``irq_done``
                                   while ``CTRL.ERR_IRQ_EN`` is 1 (release 1.3). Releases 1.0
                                   to 1.2 read 0 and ignore the bit.
=====  ==================  ======  ============================================================

``RESET_ERR`` comes with the release 1.3 ECO, which is out of the build
until it is derived again on the release 1.3 base (specification, section
Release 1.3 change). The APB side follows a block from the accepted start until its done
arrives, and again from ``BUSY`` when the block runs on through an APB
reset. ``RESET_ERR`` is set at the fifth ``pclk`` edge after the core's
``clk`` edge 4 of a reset that meets a running block, and by the sixth when
the reset meets a start that the core has not taken or has just taken. A
reset in the last cycles of a block sets either ``DONE_PENDING`` or
``RESET_ERR``, never both, and its ``RESET_ERR`` can come at the fourth
edge. The specification's section on the release 1.3 change gives the
edges. ``RESET_ERR`` leaves ``CTRL``, ``STATUS`` and the
other ``IRQ`` bits alone, and it refuses no start.

``CYCLES`` holds the number of ``clk`` cycles from the edge that accepted the
block's first load beat to the edge at which the core raised done, for the
last block that ended. It takes the new value at the edge at which
``DONE_PENDING`` is set, and it counts modulo 2\ :sup:`32`. The core raises
done two edges after the edge that accepts the last P/dS beat, or for an
aborted block as the load stream section states. In the workload of the
top's testbench, with neither stream stalled, ``CYCLES`` reads 7,163 in
both grades. ``DONE_PENDING`` and ``irq_done`` come at the third ``pclk``
edge after the core raises done, 16 to 24 ``clk`` cycles later at 800 MHz
and 18 to 27 in the 900 MHz grade, so ``irq_done`` rises 7,179 to 7,187
``clk`` cycles after the first load beat at 800 MHz and 7,181 to 7,190 in
the 900 MHz grade. The workload run of the top's testbench measured 7,180
(8.98 us) and 7,190 (7.99 us).

``CYCLES`` and ``LOAD_ERR`` of a block whose done a core reset meets read
the block's figures or 0. In releases 1.0 to 1.2 a core reset clears the
figures, and one whose ``clk`` edge 4 comes in the last core period before
the ``pclk`` edge that takes them can leave a value that is neither, a
defect that those releases keep. From release 1.3 the core keeps them
through the reset, so they read the block's (specification, section The
block's figures through a core reset).

Interrupt
=========

``irq_done`` is a ``pclk`` register output equal to (``DONE_PENDING`` AND
``IRQ_EN``) OR ((``START_ERR`` OR ``RESET_ERR``) AND ``ERR_IRQ_EN``). It
changes at the same edge as those bits, so a refused start with
``ERR_IRQ_EN`` = 1 raises it at the edge that samples the write, and it
reads 1 in the cycle in which ``apb_pready`` and ``apb_pslverr`` answer that
write. Release 1.0 had the first term alone, and releases 1.1 and 1.2 have
no ``RESET_ERR``.

``irq_done`` is a level. You clear the done term by writing 1 to
``IRQ.DONE_PENDING`` or 0 to ``CTRL.IRQ_EN``, and the error term by writing 1
to ``IRQ.START_ERR`` and ``IRQ.RESET_ERR`` or 0 to ``CTRL.ERR_IRQ_EN``. While both terms are true,
clearing one leaves ``irq_done`` at 1, held by the other. Read ``IRQ`` to
see which event raised it. A pending bit whose enable is 0 stays pending, and
it raises ``irq_done`` as soon as you set its enable.

Scan ports
==========

``scan_in[c]`` and ``scan_out[c]`` are the ends of chain c. Chains 0 to 15
shift on ``clk`` and chain 16 on ``pclk``. In mode ``shift`` you hold
``scan_mode`` and ``scan_en`` at 1 and run both clocks at 100 MHz. With
``scan_mode`` at 1 both reset synchronizers pass ``rst_n`` and ``presetn``
straight through. The RTL ties ``scan_out`` to 0, and the chains exist only
in the netlist after placement.

Tile ports
==========

``attn_tile`` is placed sixteen times inside ``attn_top``, and you see its
ports only when you work inside the block. Every input is captured in a
register at the tile's edge, the ``bus_data`` capture register being the word
register, and ``res_valid`` and ``res_data`` come straight from registers.
Every input and output keeps 24% of the core period outside the tile, which
is 300 ps at 800 MHz and 266.6 ps in the 900 MHz grade. The derivation is in
the specification's section on tile port budgets, and the tile bus rules in
its section on the tile bus.

==============  ===  =====  ==============================================================
Port            Dir  Width  Function
==============  ===  =====  ==============================================================
``clk``         in   1      Core clock
``rst_n``       in   1      Synchronous active-low reset from the top's reset tree
``tile_id``     in   4      Tied at the top to the instance number n
``bus_valid``   in   1      Tile-bus word valid
``bus_op``      in   3      Opcode
``bus_tag``     in   7      {tile, word} for row words, {0, word or marker code} otherwise
``bus_data``    in   128    Eight BF16 elements, element e in bits [16e+15:16e]
``res_valid``   out  1      One P/dS pair of one key
``res_data``    out  32     {dS16, P16}, P16 in bits [15:0]
``scan_en``     in   1      Scan shift enable and clock-gate test enable
``scan_in``     in   4      Chain inputs
``scan_out``    out  4      Chain outputs, tied to 0 in the RTL
==============  ===  =====  ==============================================================

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one register,
port or resource. The edge counts of each reset are given in the
specification's section on resets.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Start written while ``BUSY`` or ``START`` reads 1
     - Refused with ``apb_pslverr``, ``START_ERR`` set, the running block
       unaffected
   * - Start written while the core is in reset
     - ``CORE_READY`` reads 0, so the start is refused with ``apb_pslverr``,
       ``START_ERR`` is set and no block runs. With ``ERR_IRQ_EN`` = 1
       ``irq_done`` rises with it (release 1.1). A start accepted in the few
       cycles before ``CORE_READY`` falls is dropped, without an error up to
       release 1.2 and with ``RESET_ERR`` from release 1.3.
   * - Start whose setup phase is the first ``pclk`` cycle after ``rst_n``
       rises
     - If ``rst_n`` rises less than about three ``clk`` cycles before a
       ``pclk`` edge, ``CORE_READY`` still reads 0 when the access is
       sampled, so the start is refused with ``apb_pslverr`` and no block
       runs. With a longer lead it reads 1, and the start is accepted and
       runs exactly one block.
   * - ``rst_n`` falls while a start is pending, or just after the core
       has taken it
     - The start is dropped, together with any block that the core had begun
       for it. ``START`` reads 0 once ``CORE_READY`` reads 0, and no block
       runs after the reset until you write a new start. From release 1.3
       ``RESET_ERR`` is set by the sixth ``pclk`` edge after the core's
       ``clk`` edge 4, and ``irq_done`` rises with it if ``ERR_IRQ_EN`` is 1.
   * - ``rst_n`` falls during a block
     - The block is lost. ``s_axis_load_tready`` and ``m_axis_pds_tvalid``
       fall at the third ``clk`` edge, ``BUSY`` falls, no done follows, and a
       partly sent key is cut off. Reset or flush the load source and the
       P/dS sink, then send the block again from beat 0 after a new start.
       A source that keeps the rest of the cut block makes the next block end
       early with ``LOAD_ERR``. From release 1.3 ``RESET_ERR`` is set at the
       fifth ``pclk`` edge after the core's ``clk`` edge 4, also for the
       shortest reset, which may never show in ``CORE_READY``.
   * - ``rst_n`` falls in the last cycles of a block (release 1.3)
     - Either ``DONE_PENDING`` or ``RESET_ERR`` is set, never both, as the
       specification's section on the release 1.3 change gives for each
       edge. A done that the APB side sees this way sets ``CYCLES`` and
       ``LOAD_ERR`` to the block's figures, which the core keeps through the
       reset.
   * - Start written in the ``pclk`` cycle after ``BUSY`` falls, before
       ``DONE`` reads 1 (release 1.3)
     - Accepted, and followed when the block's done arrives. If a core reset
       drops it, ``RESET_ERR`` is set beside ``DONE_PENDING``.
   * - Start sampled at the first or second ``pclk`` edge at which ``BUSY``
       reads 0 after a core reset cut off the block (release 1.3)
     - Accepted, and it runs one block. The block that the reset cut off
       sets no ``RESET_ERR``. Write a start only after ``DONE_PENDING`` or
       ``RESET_ERR`` of the block before. A start written after a read that
       shows ``BUSY`` at 0 is sampled at the fourth such edge at the
       earliest, so it never meets this case.
   * - Load beat offered while the core is in reset or idle
     - Not accepted. ``s_axis_load_tready`` stays 0 and the beat waits at
       the source until the next block takes it as its first beat.
   * - Any access whose setup phase is the first ``pclk`` cycle after
       ``presetn`` rises
     - Completes normally. The registers run from the fourth ``pclk`` edge
       after ``presetn`` rises, so the access is sampled there and takes one
       wait state more.
   * - Access while ``presetn`` is low
     - ``apb_pready`` is 0 from the third ``pclk`` edge after ``presetn``
       falls, and the access does not complete until the slave runs again
   * - ``presetn`` falls while a start is pending
     - The start may be lost or may run, and the order is free
   * - ``presetn`` falls during a block
     - The block finishes and the core holds its done. ``DONE_PENDING`` is
       set at the fourth ``pclk`` edge after ``presetn`` rises, the first at
       which the registers run, if the done has come by then, and ``CYCLES``
       and ``LOAD_ERR`` take the block's values, but ``irq_done`` stays 0 until you set ``IRQ_EN``.
       The APB reset sets no ``RESET_ERR`` and gives no pulse on
       ``irq_done``. From release 1.3 the APB side follows the block again
       from ``BUSY`` once its registers run, so a core reset that cuts the
       block off afterwards sets ``RESET_ERR``.
   * - ``rst_n`` and ``presetn`` fall together during a block or in its
       last cycles, or ``presetn`` falls up to 13.33 ns after ``rst_n``
       (release 1.3)
     - The block is lost and the APB registers reset. ``RESET_ERR`` is not
       set and ``irq_done`` gives no pulse. This holds for a ``presetn``
       that falls before the second ``pclk`` edge after the core's ``clk``
       edge 4, which is never sooner than 13.33 ns after ``rst_n`` falls. A
       ``presetn`` that falls later may find ``RESET_ERR`` set, with
       ``irq_done`` at 1 if ``ERR_IRQ_EN`` is 1, until the registers reset
       at its fourth edge.
   * - Write of 1 to ``IRQ.DONE_PENDING`` at the edge at which a new done is
       seen
     - The new done wins, and ``DONE_PENDING`` stays set
   * - Refused start written with ``ERR_IRQ_EN`` = 1 (release 1.1)
     - The bit is not taken, because a refused write changes nothing in
       ``CTRL``. ``START_ERR`` is set, and ``irq_done`` rises only if
       ``ERR_IRQ_EN`` was already 1. In the same way a refused start written
       with ``ERR_IRQ_EN`` = 0 leaves an enable of 1 in place, and
       ``irq_done`` rises.
   * - Write of 1 to ``IRQ.START_ERR`` at the edge at which a new refusal
       sets it (release 1.1)
     - They are separate APB transfers, so they never meet at one edge, and
       the later one wins. A clear right after a refusal leaves
       ``START_ERR`` and the error term at 0. A refusal right after a clear
       leaves ``START_ERR`` at 1, and ``irq_done`` at 1 with ``ERR_IRQ_EN``
       = 1.
   * - Done and refused start pending with both enables at 1 (release 1.1)
     - ``irq_done`` is 1 while either term is true. Clearing one term, by
       its ``IRQ`` bit or its enable, leaves ``irq_done`` at 1 until the
       other is cleared too. ``RESET_ERR`` joins the error term in the same
       way (release 1.3).
   * - Write of 1 to ``IRQ.RESET_ERR`` at the edge at which a loss sets it
       (release 1.3)
     - The loss wins, and ``RESET_ERR`` stays set
   * - ``presetn`` alone with ``ERR_IRQ_EN`` set (release 1.1)
     - ``ERR_IRQ_EN``, ``START_ERR`` and ``irq_done`` are 0 from the fourth
       ``pclk`` edge after ``presetn`` falls, like the other APB registers,
       and stay 0 after the release. A start refused before the reset is not
       reported again, and a start refused after it sets ``START_ERR``
       without raising ``irq_done`` until you set ``ERR_IRQ_EN`` again.
   * - Read of ``CYCLES`` while a block runs
     - The value of the last block that ended
   * - Read of any register at the edge at which it changes
     - The value before the change, as for every read
   * - ``tlast`` early, late or missing
     - As in the load stream section. The block is aborted, ``LOAD_ERR`` is
       set and no P/dS beat is sent.
   * - Gaps in ``s_axis_load_tvalid``
     - Only delay the block
   * - ``m_axis_pds_tready`` held low for thousands of cycles
     - The engine stops issuing keys when its buffer is full. ``tvalid``
       stays 1 on the waiting beat, the tiles never stall, no beat is lost
       and ``CYCLES`` counts the wait.
   * - Writeback beat during either reset
     - Leaves unchanged on ``wb_n`` two cycles later
