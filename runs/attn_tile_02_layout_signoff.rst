Tile run 02: sign-off of the routed tile
========================================

The routed tile of run 01 went through the sign-off groups layout, timing,
decks and logic, first without the tile's testbench and then with it. Setup,
hold, clocks, electrical limits, routing, DRC, LVS, equivalence with the
synthesized netlist and the RTL comparison all passed. Two checks failed, and
neither is the layout's to mend:

::

    FAIL  structure    5 of 6 items passed
            fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": res_data[15]
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 4 crossings with no [[crossing]] entry: tile_id[3] (asynchronous) to tile_id_q[3] (clk).

``res_data[15]`` is the sign bit of P, which is never negative, so the result
register ties it low. ``tile_id`` is tied at the top to the tile's number and
never changes while the clock runs. The SDC bounds it with a maximum delay and
no hold check, so sign-off reads it as asynchronous. Both need an entry in the
sign-off configuration with that reason, and no change of the layout.

The first pass had no testbench, so power and IR drop could not run and
failed. With the testbench they passed.

=============================  ===================  ====================
Figure                         Without testbench    With testbench
=============================  ===================  ====================
Setup slack, func at SS        43.2 ps              43.2 ps
Hold slack, func at FF         12.2 ps              11.5 ps
TNS                            0                    0
Clock latency at SS            199 ps               199 ps
Clock skew                     18 ps                18 ps
Router violations              0                    0
DRC violations                 0                    0
Placed cells                   27,496               27,503
Cell area                      4,577 um2            4,580 um2
Utilization (cells and taps)   61.5%                61.6%
Power, IR drop                 not run (no bench)   7.46 mW, 0.15%
=============================  ===================  ====================

The first pass timed a layout whose hold had been repaired once more on the
extracted wires after detailed routing. That step used a command that only
the installed router has, so it was replaced by the margin of 14 ps at global
routing of run 01, which the second pass timed. Both layouts met hold with
more than the 10 ps margin. The Vt mix is 81.4% RVT, 13.7% LVT and 4.9% SLVT of the
cells. The DRC ran on 36 of the die's 84 windows and left out the markers of
the rules that stock blocks break too (15,553 of them).

Utilization is 3.6 points over the floorplan's 58%. The clock tree adds 225
buffers, and hold repair adds about 2,000 buffers, most of them on the short
hops between neighbouring scan flip-flops at the fast corner. The outline
stays as it is until RTL freeze.

A whole run on the same layout then passed the testbench on the RTL (8 of 8
runs) and on the synthesized and final netlists (gatesim, 10 of 10), with
the same timing and layout figures. Besides structure and crossings it failed
three checks that the layout does not decide: line and branch coverage (80%
and 70% against 90%), mutants (20 of 30 caught against 85%), and record,
because ``runs/signoff.csv`` has no row for the tile yet.

The chain order written at stitching was traced through the final netlist:
6,444 flip-flops in four chains of 1,611, with no inverter between two
flip-flops. Each SDFH has only QN, so every hop inverts the shifted bit, and
the scan shift simulation must expect that. The scan chains themselves are
not judged by sign-off.
