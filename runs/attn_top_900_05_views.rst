900 MHz run 05: early capacitance at the top's inputs
=========================================================

The release 1.1 views of the top are optimistic on hold at its data
inputs, by up to 21.7 ps at SS, and the 1.1 hand-off asks for 25 ps of
margin there. This run found the cause in the views, mended it in the views
of the 900 MHz grade, and built the grade's hand-off sets with
``make handoff-900`` on the grade's routed tile and on the top of the first
closure try of run 02, with split clock gates and the placer's own west and
east pins, which that run later dropped
(``excerpts/attn_top_900_05_views.txt``). 900 MHz run 07 repeats the
comparison on the release layout.

Cause
-----

On the 1.1 top at SS, ``s_axis_load_tdata[187]`` reaches one load pin
(``rebuffer213/A``, 0.4 to 0.5 fF) over 29.7 fF of wire. In detailed timing
the port driver takes 41.1 ps and the wire 60.2 ps, because the wire's
resistance hides part of its capacitance from the driver. Into the view's
lumped 30.1 fF the same driver takes 73.0 ps, and the view's hold arc
already counts the wire from an ideal edge, so the view's hold requirement
is 247.4 ps against 269.1 ps.

A copy of the SS view whose ``rise_capacitance_range`` and
``fall_capacitance_range`` on that pin began at 10 fF moved the pin's hold
requirement to 305.7 ps and left its setup requirement at -45.2 ps. The
timer takes the first value of the range for the early analysis only, so
the view can carry a hold capacitance of its own. A load that only matches
the driver's delay (16.3 fF) leaves the view 18 ps pessimistic, because the
arc's wire delay differs too. The early capacitance is therefore fitted to
the hold slack itself.

Fix
---

With ``ECO_VIEWS_EARLY_LOADS`` set, the ECO top's view rules keep the
written view as ``NAME_lumped.lib`` and run two more sessions
(``flow/attn_top_eco/early_loads.tcl``). The first times each input's worst
hold slack of each transition on the routed wires, under the constraints'
own driver line. The second wraps the view, sets the early capacitance of
the timed inputs to zero, and halves a bracket between zero and the late
value on a port load for 14 rounds, keeping the end that is not optimistic.
The late values stay as written. The grade sets the parameter, and the
release 1.1 views are written as before.

Before and after
----------------

Largest optimism on hold at the top's inputs, the same in both modes:

===============  ======  ===========  ===========
Top              Corner  Lumped       Fitted
===============  ======  ===========  ===========
Release 1.1 ECO  SS      21.7 ps      0.0 ps
Release 1.1 ECO  TT      16.9 ps      0.0 ps
Release 1.1 ECO  FF      12.9 ps      0.0 ps
900 MHz grade    SS      17.1 ps      0.0 ps
900 MHz grade    TT      14.5 ps      0.0 ps
900 MHz grade    FF      11.3 ps      0.0 ps
===============  ======  ===========  ===========

Setup did not move. Its largest optimism is 0.3 to 0.4 ps on the 1.1 top
and 0.4 to 0.6 ps on the grade, at ``s_axis_load_tvalid`` and
``s_axis_load_tdata``, as before the fit. The grade's sets pass the
comparison with 1 ps allowed on every figure of both levels::

    attn_top   func   SS     setup requirement              0.4 s_axis_load_tdata[133]        1.0
    attn_top   func   SS     hold requirement              -0.0 apb_paddr[11]                 1.0
    attn_top   func   TT     setup requirement              0.6 s_axis_load_tdata[247]        1.0
    attn_top   func   FF     hold requirement              -0.0 apb_paddr[11]                 1.0

The fitted loads are 67 to 100% of the pin capacitance, the smallest on
``wb_s_data[500]`` (17.66 of 26.21 fF at FF). At SS every one of the 1,610
input transitions was fitted, and at FF 122 kept their written range
because the lumped view was not optimistic there.

Other drivers
-------------

The fit holds for the constraints' driver, ``BUFx2_ASAP7_75t_R``. With the
driver replaced on both sides of the comparison, the grade's fitted views
were optimistic on hold by up to 5.9 ps (``BUFx4``), 6.1 ps (``BUFx12f``)
and 4.5 ps (``BUFx24``) at SS, and 1.9 ps at FF. A weak ``HB1xp67`` left
hold within 0.6 ps, and setup 1.9 ps optimistic at SS, as the lumped views
do. The integration notes ask for 7 ps of hold margin with a driver
stronger than ``BUFx2``.

A fit to the smallest load over ``BUFx2`` to ``BUFx24`` left no optimism on
the 1.1 top at SS, but 31.5 ps of pessimism with ``BUFx2`` and 122.6 ps with
``HB1xp67``, so the fit keeps the constraints' driver alone.

Release 1.1 unchanged
---------------------

Without the parameter, the six ECO top views written again are
byte-identical to those of the release build, and ``make handoff`` gives
the same comparison report. ``make handoff-compare-fault`` still refuses
the wrong corner, the missing pin and the optimistic reset arcs, and
``make handoff-900-compare-fault`` also refuses the grade's SS view as
written before the fit (17.1 ps against 1 ps).

Not checked
-----------

The grade's top is not signed off. Its layout in this run reported a hold
slack of -10.5 ps at FF in the flow's own timing, and the figures above
will change with the next layout of the grade's top. Wider or higher wires
behind the pins were not tried, since they need another layout of the
grade's top, and the ``wb_s`` pins are already on M7. The other drivers
were compared in mode ``func`` at SS and FF only. The clock pins keep their
lumped capacitance, and their early clock to output stays within 0.9 ps.
