Spare base run 04: make signoff from a clean checkout
=====================================================

``make signoff`` on a clean checkout of commit ``f272de8`` stopped with
exit status 2 at ``FAILED: eco/attn_apb_regs.patch does not apply cleanly to
the release 1.0 sources``. Its ``-j 4`` run starts the 900 MHz tile's and the
spare tile's layouts side by side, each in a run of make of its own, and
each asks for the patched copy of the sources that release 1.1, the 900 MHz
grade and the spare base build on. With no copy made yet, both runs copied
and patched the same folder at once, and one patched a file that the other
had already patched. The 900 MHz tile's layout, and the 900 MHz top, the
release 1.2 digests and the release 1.3 own checks and hand-off behind it,
did not run.

The change
----------

* ``scripts/patch_sources.sh`` makes each of the three copies
  (``build/attn_top_eco/src``, ``build/grade_900/src``,
  ``build/spares_900/src``) under a lock on its folder. It patches the copy
  in a folder of its own and brings it over by content. A run of make that
  gets the lock after another has made the copy finds the copy's stamp newer
  than every input and leaves it alone, so no run reads a half-made copy and
  no flow stage is made again.
* ``make signoff`` makes the three copies first, in one run of make (step
  ``sources``), and starts the layouts after it.
* ``make check-sources``, in ``make test``, makes the three copies alone and
  then, from empty folders, in three rounds of four runs of make at once
  (``tests/sources/sources_side_by_side.sh``). Every run must exit 0, and
  every copy must hold the same files with the same text as the copy made
  alone. Here it passed ten times of ten. With the copy recipes of
  ``f272de8`` the same test fails: 14 misses in 3 rounds, the runs stopping
  at ``eco/attn_apb_regs.patch`` or ``eco/attn_top_tb.patch``. The copies
  that the new recipes make alone hold the same files and text as those
  that ``f272de8``'s recipes make alone.

The run
-------

One ``make signoff`` on a clean clone of commit ``6cd6cf9``, with an empty
HOME, from 15:25 to 16:19 UTC (54 minutes), while CI ran on another clone of
the same commit. Exit status 0, with every step passed
(``excerpts/attn_top_900_spares_04_make_signoff.txt``):

* The sources step made the three copies in one run of make; the seven
  layouts then ran side by side as before.
* The rebuilt 800 MHz tile, top and ECO top and the 900 MHz tile and top
  are equal to the digests of releases 1.0, 1.1 and 1.2 (9 files).
* ``attn_tile_900_spares``: SIGNOFF PASS, 29 checks, setup +29.1 ps at SS,
  hold +13.8 ps at FF.
* ``attn_top_900_spares``: SIGNOFF PASS, 33 checks (the record check among
  them, since the run did not write a record), setup +37.2 ps at SS, hold
  +9.9 ps at FF, 215.9 mW.
* ``make check-900-spares``: 20 of 20. ``make check-figures``: the bench
  fault, the crossing check and its fault passed.
* ``make handoff``: the sets of 1.1, 1.2 and the spare base built, the
  spare base's with 28 files.
* Both spare levels' final DEF and the spare top's final netlist are equal,
  byte for byte, to those of spare base run 03. The layout figures of the
  release 1.3 base therefore stay those of run 03.

The runs of the other grades
----------------------------

``make signoff-900`` and ``make signoff-800``, which take the same copies
and make them first in the same way, ran side by side on two clean clones
of commit ``2cda8f5`` (documents only after ``6cd6cf9``), with an empty
HOME, while CI ran on a third. Both exited 0 with every step passed:

* ``make signoff-900``, 18:08 to 19:04 UTC (56 minutes): the 800 MHz
  layouts equal to the digests of releases 1.0 and 1.1 and the 900 MHz
  layouts to those of release 1.2; ``attn_tile_900`` SIGNOFF PASS, 29
  checks, setup +18.8 ps; ``attn_top_900`` SIGNOFF PASS, 32 checks, setup
  +13.3 ps, hold +12.3 ps; the own checks of both grades, the ECO's checks
  and the hand-off sets of both grades.
* ``make signoff-800``, 18:08 to 19:22 UTC (74 minutes): ``attn_tile``
  SIGNOFF PASS, 28 checks; ``attn_top`` SIGNOFF PASS, 31 checks;
  ``attn_top_eco`` SIGNOFF PASS, 33 checks; the rebuilt layouts equal to
  the digests of releases 1.0 and 1.1.
