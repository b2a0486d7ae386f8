Top run 06: a larger hold margin on the tile views
==================================================

Flat timing on run 05 still missed hold by 13.8 ps at FF on the paths from
the tiles' result registers to the collector. The layout flow's early
derate on the tile views went from 0.75 to 0.50, and the top was rebuilt
from synthesis on the same frozen tile. The flow's own figures at the end:
setup +134.7 ps at SS, hold +4.2 ps at FF, no router violation.

The flat-timing check then read (``excerpts/attn_top_06_flat.txt``)::

    flat: func  SS  setup WNS     93.7 ps TNS        0.0 ps  hold WNS      0.6 ps TNS        0.0 ps
    flat: func  FF  setup WNS    289.5 ps TNS        0.0 ps  hold WNS    -10.6 ps TNS     -481.3 ps
    flat: shift FF  setup WNS   1092.8 ps TNS        0.0 ps  hold WNS     -2.2 ps TNS       -4.8 ps

====================================  ==============  ==============
Flat hold at FF                       Run 05 (0.75)   Run 06 (0.50)
====================================  ==============  ==============
Worst, func mode                      -13.8 ps        -10.6 ps
Total negative, func mode             -1,612 ps       -481 ps
Worst, shift mode                     -13.8 ps        -2.2 ps
Worst tile-to-collector path          -13.8 ps        -2.2 ps
====================================  ==============  ==============

The tile-to-collector paths are now within 2.2 ps. The worst func-mode
miss of 10.6 ps lies on other paths, which the check's full report lists
and which have not been read yet. This layout has not been through a whole
sign-off run; run 05's sign-off figures belong to the flow with 0.75.
