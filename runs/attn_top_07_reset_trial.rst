Top run 07: the new resets, from a clean checkout
=================================================

The second reading of the plan changed the top's resets: both synchronizers
now take assertion to the clock, the handshake port registers clear one edge
ahead of the logic, and a core flag drops pending starts across a core
reset. The flow's constraints also gained two hold margins that flat timing
of run 06 asked for: the core inputs are repaired against an arrival 30 ps
early, and the tile views' early delays lose 60% (was 50%). This run is
``make signoff`` on a clean clone of commit ``a4d0f7e``, made before the
testbench followed the new reset behaviour, so its bench and gate-level
runs were expected to fail. Tile run 05 is the tile's part of it.

Flow
----

=========================  ==============  ==============
Figure (flow, extracted)   SS              FF
=========================  ==============  ==============
Setup WNS                  +120.7 ps       +287.3 ps
Hold WNS                   +40.1 ps        +5.2 ps
=========================  ==============  ==============

Flat timing
-----------

Flat timing passed in both modes for the first time
(``excerpts/attn_top_07_flat.txt``)::

    flat: func  FF  setup WNS    312.5 ps TNS        0.0 ps  hold WNS      0.4 ps TNS        0.0 ps
    flat: shift FF  setup WNS    982.1 ps TNS        0.0 ps  hold WNS      9.9 ps TNS        0.0 ps

==============================  ==============  ==============
Flat hold at FF, func mode      Run 06          Run 07
==============================  ==============  ==============
Worst                           -10.6 ps        +0.4 ps
Writeback inputs                -10.6 ps        met
Tile results to the collector   -2.2 ps         +10.6 ps
Inside a tile (scan paths)      not read        +0.4 ps
==============================  ==============  ==============

The worst path now lies inside the tiles, on the scan paths of the row
registers, which hold +7.4 ps in the tile's own timing. The tile's hold
margins were raised after this run (tile run 06).

Sign-off
--------

The top's run (``excerpts/attn_top_07_signoff.txt``) failed four checks.
Bench and gatesim failed as expected on the old testbench. The other two
were real:

- crossings: synthesis had mapped the core reset bypass, ``scan_mode ? rst_n
  : core_reset_q``, into an OA222 whose redundant term still joins ``rst_n``
  to the logic with ``scan_mode`` at 0, so 172 registers read as crossings
  from ``rst_n``. Each bypass is now two kept gates.
- electrical: 13 pins over the 320 ps slew limit at SS. The nets behind
  ``scan_mode`` reached 0.63 ns, since repair skips nets that case analysis
  holds constant, and the P sign bit of one tile's result, driven by a tie
  cell without a timing arc, reached 0.43 ns on its long wire to the
  collector. The collector now takes that bit as 0.

Slack passed at every corner in both modes, as did LVS, equiv, rtl, clocks,
IR drop and the rest that reported. The run was stopped during DRC, once the
fixes had been made. The project's own checks passed except the four-state
check, whose bench still watched from the third ``pclk`` edge, where the APB
registers now enter reset at the fourth.
