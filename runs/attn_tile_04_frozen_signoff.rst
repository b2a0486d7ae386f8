Tile run 04: sign-off of the frozen outline
===========================================

The whole sign-off run of the tile on its frozen outline, 61.344 x
131.760 um with the straps centred on their tracks (run 03), ended SIGNOFF
PASS with 25 checks passed. The run was made with ``--record`` from a
checkout of the frozen RTL and flow in a folder of its own, where the lock
check found no locked limits beside the checkout and was not applicable; the
limits file is the locked one. The verdict's last lines::

    PASS  drc          3 of 3 items passed, 2919 s
    PASS  mutants      2 of 2 items passed, 3182 s
    SIGNOFF PASS attn_tile: 25 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

The whole output is in ``excerpts/attn_tile_04_signoff.txt``.

============================  ================  ====================
Figure                        Run 02            Run 04
============================  ================  ====================
Outline                       57.888 x 131.760  61.344 x 131.760
Setup slack at SS             +43.2 ps          +45.2 ps
Hold slack at FF              +11.5 ps          +7.1 ps
Utilization                   61.6%             58.5%
Cells placed                  27,503            27,871
Cell area                     4,580 um2         4,613 um2
IR drop                       0.15%             0.12%
Power at TT, workload         7.46 mW           7.39 mW
Clock latency, skew           199 ps, 18 ps     173 ps, 20 ps
DRC markers beyond stock      0                 0
Verdict                       FAIL              PASS
============================  ================  ====================

The checks that failed in run 02 now pass: coverage and mutants after the
tile testbench's three new runs, the constant sign bit of P under
``[[allow]]``, and ``tile_id`` as a bus input with no crossing. The hold
slack of 7.1 ps is the thinnest figure. Flat timing loses 4 to 6 ps of it
inside a tile, which the project's flat-timing check must confirm on the
rerouted top.
