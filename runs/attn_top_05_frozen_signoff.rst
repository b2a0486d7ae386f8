Top run 05: the frozen outline, its sign-off run and flat timing
================================================================

The top was rebuilt on the tile's frozen outline (tile run 03), with the
layout flow taking a quarter off the tile views' early delays before it
repairs hold, so that the tile-to-collector paths get the margin that flat
timing asked for in run 04. The block grows to 580.176 x 278.640 um, 2.08
times as wide as tall, and the hub to 86.832 um.

Flow
----

===================================  ==============  ==============
Figure (flow, extracted)             SS              FF
===================================  ==============  ==============
Setup WNS                            +75.3 ps        +277.2 ps
Hold WNS                             +31.3 ps        +11.0 ps
SRAM clock lead over hub registers   125.0 ps        56.9 ps
Hold slack at SRAM inputs            172.7 ps        45.5 ps
===================================  ==============  ==============

Hold repair added 5,779 cells, 1,933 of them in the hub, and none on an SRAM
input. Routing left no violation. The floorplan check on the placed top
passed every target, with the region at 51.1% before the clock tree; the
routed region holds 4,109 um2 of cells and 11,236 um2 of SRAMs in
29,120 um2, 52.7%.

Sign-off
--------

The whole run, made with ``--record`` from a checkout of the frozen RTL and
flow in a folder of its own (where the lock check had no locked limits to
compare), passed every check that had reported when this record was
written: design, size, structure, crossings, grid, equiv, rtl, bench,
coverage, gatesim, parasitics, electrical, corners, slack, clocks, sdc,
constrained, exceptions, power, routing, macros, lvs, ir and rebuilt. Its
figures:

==============================  ==========
Figure (sign-off)               Value
==============================  ==========
Setup slack, func, SS           +70.7 ps
Hold slack, func, FF            +10.9 ps
Setup slack, shift, SS          +912.8 ps
IR drop, bumps as sources       1.23% (limit 2%)
==============================  ==========

DRC, mutants, levels, goals and record had not reported when the session's
work was committed, so the run's verdict is not claimed here.

Flat timing
-----------

The project's flat-timing check read both levels' routed netlists with each
tile's parasitics at its own instance. Setup passes in both modes, and hold
at SS, but hold at FF still misses on the tile-to-collector paths::

    flat: func  FF  setup WNS    263.9 ps TNS        0.0 ps  hold WNS    -13.8 ps TNS    -1612.3 ps
    flat: shift FF  setup WNS   1082.1 ps TNS        0.0 ps  hold WNS    -13.8 ps TNS    -1542.4 ps

The quarter off the views' early delays moved the worst hold from -20.9 ps
to -13.8 ps. The tile's view still reads its result outputs about 25 ps
earlier than flat timing at FF, so the margin must grow to cover the rest:
half of the views' early delays, or hold buffers placed at the collector's
capture inputs, then a new route and this check again.
