=========================
Sorsogon-ATTN release 1.2
=========================

Release 1.2 is Sorsogon-ATTN at commit ``c8ed671``: release 1.1 with a 900 MHz
speed grade of the block beside it. The grade has the function of release
1.1, the outlines, pins and bump sites of the 800 MHz block, and its own
levels ``attn_tile_900`` and ``attn_top_900``, closed at a core period of
1.111 ns. Releases 1.0 and 1.1 are unchanged. One ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of that commit rebuilt the
800 MHz tile, top and ECO top and held them to the digests of releases 1.0
and 1.1, laid out and signed off both 900 MHz levels, ran the project's own
checks on both grades and built the hand-off sets of both, in 119 minutes
on 15 cores (900 MHz run 07):

================  ===============  =====================================================
Part              Run              Verdict
================  ===============  =====================================================
Tile, 900 MHz     900 MHz run 07   SIGNOFF PASS, 28 checks, with the frozen check
                                   against the release 1.0 tile
Top, 900 MHz      900 MHz run 07   SIGNOFF PASS, 31 checks, with the frozen check
                                   against the release 1.0 top and the levels check
1.0 and 1.1       900 MHz run 07   The rebuilt tile, top and ECO top equal the digests
                                   of ``eco/release_1.0.sha256`` and
                                   ``eco/release_1.1.sha256``
Own checks        900 MHz run 07   18 of 18 on the grade with their faults, 16 of 16 on
                                   the 1.0 top, 5 of 5 on the ECO top
Hand-off          900 MHz run 07   ``make handoff`` and ``make handoff-900``: the
                                   sets of both grades, every view compared with
                                   detailed timing in both modes at SS, TT and FF
================  ===============  =====================================================

Releases 1.0 and 1.1 were not signed off again in this run. Their rebuilt
layouts have the digests that ECO run 01 signed off, and ``make
signoff-800`` runs their three configurations. Later commits change only
documents and records.

What changed in 1.2
===================

* Two new levels, ``attn_tile_900`` and ``attn_top_900``, with their
  designs, sign-off configurations and locked limits: the core clock at
  1.111 ns, 5.7 mW for each SRAM, and the static drop shared as 0.5% tile
  and 2.5% top (specification, section 900 MHz speed grade).
* The constraints take the functional period as a parameter, and the
  budgets that the project derives from it are derived again at 1,111 ps
  (interface and integration notes).
* The grade's top takes the 800 MHz top's pins, and its sign-off holds both
  grade levels to the ports, pins and outline of release 1.0.
* The grade's hand-off views carry an early capacitance at the top's
  inputs, fitted to the routed wires, so the 25 ps hold margin of release
  1.1 no longer applies to them (integration notes, section Views of the
  900 MHz grade).

Known defects
-------------

Releases 1.0, 1.1 and 1.2 keep a defect of the crossing of the block's
figures into the APB side (design review D1): a core reset whose ``clk``
edge 4 comes in the last core period before the ``pclk`` edge that takes
``CYCLES`` and ``LOAD_ERR`` can leave them at a value that is neither the
block's nor 0, where RTL simulation shows 0. Software that resets the core
as a block ends cannot trust that block's ``CYCLES`` and ``LOAD_ERR``. The
base of release 1.3 mends it (specification, section The block's figures
through a core reset).

The release 1.0 top's configuration listed all of ``apb_pwdata`` as unread
(design review D2). It now lists only the bits that release 1.0 leaves
unread, and the rebuilt release 1.0 top passes sign-off with it (top run
13); the layout is unchanged.

Release 1.1
===========

Release 1.1 is Sorsogon-ATTN at commit ``249f41c``: release 1.0 with an
error interrupt, ``CTRL.ERR_IRQ_EN``, added to the signed-off top by a
functional ECO. The tile, the core domain, the ports and the place of every
1.0 cell are unchanged. One ``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of that commit rebuilt both levels of 1.0, made the ECO on
the routed top, ran the sign-off command on the tile, the top and the ECO
top and the project's own checks, and built the hand-off sets:

==============  ==============  =====================================================
Part            Run             Verdict
==============  ==============  =====================================================
Tile            ECO run 01      SIGNOFF PASS, 27 checks, figures equal to tile run 07
Top (1.0)       ECO run 01      SIGNOFF PASS, 30 checks, figures equal to top run 12
ECO top (1.1)   ECO run 01      SIGNOFF PASS, 32 checks, with the frozen check,
                                the ECO's goals and its fault
Own checks      ECO run 01      16 of 16 on the 1.0 top with their faults, and 5 of
                                5 on the ECO top
Hand-off        ECO run 01      ``make handoff``: the ECO top's set beside the
                                tile's, every view compared with detailed timing in
                                both modes
==============  ==============  =====================================================

Later commits change only documents and records.

What changed in 1.1
-------------------

* ``CTRL`` bit 2, ``ERR_IRQ_EN``, and ``irq_done`` raised by a refused
  start while it is set (interface, sections on the registers and the
  interrupt).
* The change is an all-layer ECO of eight cells on the routed 1.0 top, with
  the new register on scan chain 16, which has 79 flip-flops (specification,
  section Release 1.1 change, and the integration notes).
* The top's Liberty views give the reset inputs arcs without the
  synchronizers' clock latency, so they are no longer optimistic, and
  shift-mode views stand beside the functional ones. The comparison with
  detailed timing runs in both modes.

Release 1.0
===========

Release 1.0 is the hardened Sorsogon-ATTN at commit ``64bff2c``: the tile
``attn_tile`` and the top ``attn_top`` with its sixteen tiles and eight
SRAMs, at 800 MHz on ASAP7. One ``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of that commit built both levels from the RTL to GDS, ran
the sign-off command at both levels and the project's own checks, and built
the hand-off sets:

==========  ==============  =====================================================
Level       Run             Verdict
==========  ==============  =====================================================
Tile        tile run 07     SIGNOFF PASS, 27 checks
Top         top run 12      SIGNOFF PASS, 30 checks, with the die-area goals
Own checks  top run 12      16 of 16 passed, each check and its fault
Hand-off    top run 12      ``make handoff``: both levels' sets and the comparison
                            of each Liberty view with detailed timing
==========  ==============  =====================================================

What release 1.0 holds
----------------------

* The RTL, frozen at ``84718e8`` with the three later top changes that the
  specification lists, the reference model and both testbenches.
* Both levels' layouts, with leakage recovery on the routed databases, and
  their hand-off sets from ``make handoff``: merged GDS, LEF abstract,
  Liberty at SS, TT and FF, netlist, SPEF at each corner, the constraints of
  the functional and shift modes, and the Vt report.
* The integration notes (Sorsogon-ATTN integration), which give the outline,
  pins, power, clocks, resets, port budgets, scan and views, and what was and
  was not checked.

Changes of 1.0 since the sign-off before it
-------------------------------------------

* Flat timing reads every tile's parasitics and fails on a net without them.
  The tile-view derate and the core input hold shift that rested on the old
  check are gone (top run 09).
* The top's clock comes from a trunk along the spine with column taps and
  clock gate copies. Hold repair fell from 7,353 to 3,267 cells (top run 11).
* Leakage recovery moves cells to a higher threshold voltage on both routed
  levels. The tile's leakage at TT fell from 18.5 to 7.0 uW (tile run 07).
* The rise in the top's static drop was traced to the tiles' power, which
  earlier runs had not counted (top run 10).
* New own check: the tile views against flat timing at every tile pin, at
  SS, TT and FF.

Known limits
============

The README's status section lists the weaknesses and open items of both
releases, each with its figure and run.
