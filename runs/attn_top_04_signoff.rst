Top run 04: sign-off of the routed top
======================================

Both runs judged the layout of run 03 (setup +89.1 ps at SS before the port
buffer fix, +104.9 ps after it, on the flow's own extraction) with the routed
tile's views, and both were whole runs with eight jobs.

First run
---------

The first run failed nine checks. One was the flow's::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn

Setup repair had taken out the port buffer of ``presetn`` as a buffer that
did not pay. Every setup repair now keeps its buffers, and the next layout
has one on every port.

An earlier attempt failed at once in the netlist checks, because the SRAM
branch buffers and their nets had the same names, which a Verilog reader
refuses. The buffers are now ``sram_clock_buffer_*`` and
``sram_clock_root_buffer``.

The other failures were the configuration's or the design's:

================  ============================================================
Check             Cause
================  ============================================================
equiv, rtl        The tiles' scan inputs, tied low in the RTL, carry the
                  chains in the layout. Holding ``u_tile_*/scan_in*`` at 0
                  under ``[[inserted]]`` passed equiv in a separate run.
sdc               The scan ports, ``irq_done``, the drivers of clocks and
                  resets, and shift mode had no ``[[timing.port]]`` entry.
structure         32 APB address and write data bits are unread by design.
crossings         No ``[[crossing]]`` entry was listed yet.
gatesim           A tile assertion fired from random start states.
levels            The tile's GDS had changed after the tile's own run.
record            ``runs/signoff.csv`` has no row for the top.
================  ============================================================

Timing, layout and decks passed: slack (42 items, setup 84.0 ps and hold
10.5 ps at their worst), clocks, corners, parasitics, placement, grid,
routing, drc (314 windows, 5,041 s) and lvs.

Second run
----------

The second run passed 26 checks and failed four, none of them the flow's::

    SIGNOFF FAIL attn_top (not signed off): 26 passed; failed: equiv, rtl, levels, record

electrical passed with the port buffer in place. sdc, structure and
crossings passed with entries that the configuration now has, and gatesim on
the tile RTL of that day. equiv and rtl stopped at once::

    ERROR equiv        0 of 1 items passed
            error run: [[inserted]] ports: u_tile_*/scan_in* matches no port of the final netlist

``ports`` takes the top's own ports only. The hold named above is the entry
that serves. levels waits for a tile run on the tile's current GDS, and
record for the top's row in ``runs/signoff.csv``.

==========================  ==============  ==============
Figure                      First run       Second run
==========================  ==============  ==============
Checks passed               21              26
Worst setup slack           84.0 ps         83.5 ps
Worst hold slack            10.5 ps         9.2 ps
Cell area                   3,883 um2       4,065 um2
Wire length                 827,630 um      836,340 um
Power (workload)            69.4 mW         69.8 mW
Router violations           0               0
drc, lvs                    pass, pass      pass, pass
drc run time                5,041 s         6,086 s
==========================  ==============  ==============

Power sources
-------------

Both runs fed the grid at every M9 pin. A separate run of ir with the bump
plan of the power grid stage as ``[power] sources`` (78 bumps, 117 feed
points for each net) read 1.50% of drop, 10.5 mV, against the limit of 2%.

Not judged
----------

Flat timing across both levels was not part of these runs. The constraints
have since taken a quarter off the tile views' early delays in the layout
mode, for hold from the tiles to the collector. The flow rebuilt with that
reads +52.1 ps of setup at SS and +4.8 ps of hold at FF on its own
extraction, and has not been through sign-off yet.
