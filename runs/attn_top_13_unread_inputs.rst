Top run 13: the release 1.0 top's unread inputs
===============================================

The release 1.0 top's configuration allowed ``apb_pwdata`` whole as an
unread input, with the reason that only ``CTRL`` and ``IRQ`` take written
bits. A bus's name means every bit, so the allowance also covered
``apb_pwdata[0]`` and ``[1]``, which the release 1.0 RTL reads
(``CTRL.START``, ``CTRL.IRQ_EN`` and the write-1-to-clear bits of ``IRQ``),
and the structure check could not report a netlist or an ECO edit that lost
either connection (design review D2). The allowance now lists
``apb_paddr[0]``, ``apb_paddr[1]`` and ``apb_pwdata[2]`` to ``[31]``, the
bits that release 1.0 leaves unread, as the later configurations do for
theirs.

``make signoff-top SIGNOFF_JOBS=8`` rebuilt the release 1.0 tile and top
from the sources of commit ``6adfecd``, whose configuration of the top is
the one above, and ran the sign-off command on both. The rebuilt layouts
have the release 1.0 digests, and both levels pass
(``excerpts/attn_top_13_signoff.txt``)::

    PASS  structure    7 of 7 items passed, 30 s
            note: unread inputs that are listed: 32
    structure: listed pass - 0 [[allow]] names that match no finding
    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS attn_top: 31 passed; not applicable: frozen, antenna, faults
    build/attn_top/6_final.def: OK
    build/attn_top/6_final.v: OK

Every one of the 32 listed bits is found unread, and no other input is.
The figures equal top run 12's (setup +32.7 ps at SS, hold +12.3 ps at FF,
7,180 cycles to ``irq_done``), since the layout is the same.

The same configuration now also states, as the reason of the crossing of
the block's figures, the defect of design review D1 that release 1.0 keeps.
That text changes no check. The release 1.1 ECO top's configuration, which
lists only the bits its RTL leaves unread, was not signed off again here.
