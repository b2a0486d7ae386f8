Top run 08: the release build
=============================

This run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ``3d772cf``, beside the locked limits. It built tile run 06 and this
top from the sources, ran both levels' sign-off and the project's own
checks, and took 78 minutes from start to end: the tile's layout 2 minutes,
its sign-off 15, the top's layout 4 and its sign-off 61, of which DRC took
the most. The own checks took 41 minutes beside the top's sign-off.

Against top run 07, the top has the reset bypasses as kept gates beside
their pin, the P sign bit taken as 0 at the collector, and a slew mend
after hold repair that gave 70 nets a repeater; the tile has its larger hold
margins.

Flow
----

=========================  ==============  ==============
Figure (flow, extracted)   SS              FF
=========================  ==============  ==============
Setup WNS                  +96.5 ps        +283.4 ps
Hold WNS                   +31.9 ps        +11.4 ps
=========================  ==============  ==============

Hold repair added 7,353 cells, 2,738 of them in the hub, none at an SRAM
input. Routing left no violation.

Sign-off
--------

The first run, with ``--record``, passed 29 checks and wrote the top's 14
figures to ``runs/signoff.csv`` (``excerpts/attn_top_08_signoff_first.txt``).
It failed only on levels and record, and only because the pending list
still held rows for them that nothing failed under any more. Those rows
were removed, and the command ran again on the same build at commit
``013819a``, which gave SIGNOFF PASS with 31 checks passed, levels and
record among them (``excerpts/attn_top_08_signoff.txt``)::

    PASS  drc          3 of 3 items passed, 3774 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS attn_top: 31 passed; not applicable: frozen, antenna, faults

==============================  ==============
Figure (sign-off)               Value
==============================  ==============
Setup slack, func, SS           +91.2 ps
Hold slack, func, FF            +10.7 ps
Top's own cell area             4,127 um2
Setup slack, shift, SS          +777.2 ps
Static IR drop                  1.87% (limit 2%)
Power, workload                 187.9 mW
Block time                      7,180 cycles
Coverage, lines and branches    95.5%, 92.5%
Mutants caught                  27 of 30, 19 of 20
Cells in both levels            413,374
==============================  ==============

Own checks
----------

Every own check and every fault passed (``excerpts/attn_top_08_own_checks.txt``
and ``excerpts/attn_top_08_flat.txt``). Flat timing met setup and hold in
both modes at SS and FF:

=======  =========  ===========  ===========  ===========  ===========
Mode     Corner     Setup WNS    Hold WNS     Run 07 hold  Run 06 hold
=======  =========  ===========  ===========  ===========  ===========
func     SS         +96.2 ps     +18.1 ps     +18.1 ps     +0.6 ps
func     FF         +308.0 ps    +0.4 ps      +0.4 ps      -10.6 ps
shift    SS         +767.9 ps    +39.7 ps     +38.3 ps     --
shift    FF         +1003.3 ps   +9.9 ps      +9.9 ps      -2.2 ps
=======  =========  ===========  ===========  ===========  ===========

The func-mode hold at FF is thin. Its worst paths are scan hops of the row
registers inside the tiles (``u_do_row`` chain 0, element 259), the same as
in run 07, so the tile's larger hold margins did not reach them; the tile's
own timing does not read them as its worst, and the cause of the difference
has not been traced. The tile-to-collector paths hold +15.2 ps and the
writeback inputs are met.

The clock check found the SRAM clock 49 ps ahead of the hub registers at FF,
+33.5 ps of hold at the worst of the 1,104 SRAM inputs and no delay cell on
any of them. The floorplan targets, added to the own checks after this run
and run on its build (``excerpts/attn_top_08_floorplan.txt``), passed: the
top's region at 50.9% placed and 52.9% routed, the die 2.08 times as wide as
tall, no gap between tiles and a spine of 10.8 um, and the tile at 58.7%.

The top's IR drop rose from 1.23% in run 05 to 1.87%, within its 2% share.
The cause of the rise has not been traced.
