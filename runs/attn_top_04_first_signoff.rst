Top run 04: the first whole sign-off run
========================================

The first whole run of the sign-off command on the routed top (the layout
of run 03, on the tile's routed views) ended SIGNOFF FAIL. Slack in both
modes at every corner, clocks, routing, placement, grid, power, IR drop, DRC
and LVS passed. The checks that failed, and what followed:

``gatesim``
    Every run failed on the synthesized netlist from all four starts::

        %Error: attn_scalar.v:270: Assertion failed in
        attn_top_tb.dut.u_u_tile_04.u_scalar: 'assert' failed.

    The top's netlist runs the tiles as RTL, and starts from random states.
    The tile's reset arrives through the top's reset tree a few edges after
    the simulation starts, and the scalar unit's spacing assertions judged
    its random pipeline state before that. They now wait until the tile has
    seen a reset.

``equiv`` and ``rtl``
    64 tile inputs differed from the RTL: ``u_tile_15/scan_in[0]`` and the
    rest, which the RTL ties low and the scan stitching rewires. The
    configuration now lists them with the scan ports under ``[[inserted]]``.

``structure``
    32 unread inputs: the two byte-address bits of ``apb_paddr`` and the
    write-data bits that no register takes. They are listed with the reason.

``crossings``
    289 crossings had no entry. The configuration now gives the reset,
    synchronizer and qualified schemes, and the scan-mode reset bypass as
    its own entry in shift mode. A run of ``structure`` and ``crossings``
    alone on the same layout then passed::

        PASS  structure    7 of 7 items passed, 36 s
        PASS  crossings    8 of 8 items passed, 85 s

``sdc``
    The scan ports, ``irq_done``, the clock and reset drivers and the data
    ports in shift mode had no budget in the configuration. The entries now
    follow the constraints, and the early run passes ``sdc``, ``constrained``
    and ``exceptions`` in both modes.

``electrical``
    ``presetn`` met logic with no buffer, because a repair step had removed
    its port buffer. The layout flow now keeps every port buffer.

``levels`` and ``record``
    The tile's own sign-off run had not passed on the same GDS, and
    ``runs/signoff.csv`` had no row. Both need the runs that follow.

Flat timing, the project's own check on both levels, found hold misses of
up to 20.9 ps at FF from the tiles' result registers to the collector,
where the top's own timing on the tile's view read +12.1 ps. The layout flow
now repairs those paths with the difference in hand.
