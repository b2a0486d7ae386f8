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

The second run passed electrical, sdc, structure, crossings and gatesim,
with entries that the configuration now has. equiv and rtl stopped at once::

    ERROR equiv        0 of 1 items passed
            error run: [[inserted]] ports: u_tile_*/scan_in* matches no port of the final netlist

``ports`` takes the top's own ports only. The hold named above is the entry
that serves.

Power sources
-------------

Both runs fed the grid at every M9 pin. A separate run of ir with the bump
plan of the power grid stage as ``[power] sources`` (78 bumps, 117 feed
points for each net) read 1.50% of drop, 10.5 mV, against the limit of 2%.
