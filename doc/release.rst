=========================
Sorsogon-ATTN release 1.0
=========================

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

Later commits change only documents and records, apart from those that the
README names.

What the release holds
======================

* The RTL, frozen at ``84718e8`` with the three later top changes that the
  specification lists, the reference model and both testbenches.
* Both levels' layouts, with leakage recovery on the routed databases, and
  their hand-off sets from ``make handoff``: merged GDS, LEF abstract,
  Liberty at SS, TT and FF, netlist, SPEF at each corner, the constraints of
  the functional and shift modes, and the Vt report.
* The integration notes (Sorsogon-ATTN integration), which give the outline,
  pins, power, clocks, resets, port budgets, scan and views, and what was and
  was not checked.

Changes since the last sign-off
===============================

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

The README's status section lists the weaknesses and open items of this
release, each with its figure and run.
