900 MHz run 02: closing the top
===============================

Run 01 left the grade's top 56.4 ps short at SS after the clock tree, on
the enable of the writeback's first clock gate and on the carry of the
32-bit cycle counter. Each try below ran the top's whole flow to its final
database from the same sources, on the grade's tile of run 01, with one
change at a time; the flow's timing of the final database is given for
each. The tile needed no change.

==================================  =========  =========  ==============  ====
Try                                 Setup, SS  Hold, FF   Delay cells     Kept
==================================  =========  =========  ==============  ====
Run 01, no change                   -56.4 ps   +10.4 ps   --              --
Synthesis margin and split gates    +2.6 ps    -10.5 ps   4,474           no
Synthesis margin, SLVT gate         +5.7 ps    +10.8 ps   2,843           yes
and a 20 ps repair margin           +14.7 ps   -2.8 ps    3,231           yes
and a 25 ps hold margin             +15.4 ps   +3.1 ps    6,432           no
hold repair on the routes, 10 ps    +15.2 ps   +10.9 ps   3,231 + 1,771   no
hold repair on the routes, 4 ps     +14.6 ps   +7.6 ps    3,231 + 448     yes
pins of the 800 MHz top             +12.1 ps   +10.6 ps   3,369 + 319     yes
==================================  =========  =========  ==============  ====

Cycle counter
-------------

Synthesis builds a counter's carry as a chain and sizes it to meet its own
estimate exactly: ``u_sequencer.cycle_count`` came out as 19 OR gates,
-88 ps in synthesis at medium effort and -117 ps at high effort, and the
layout's repair could only size the chain's cells. With 100 ps more setup
on ``clk`` for synthesis alone (``GRADE_900_TOP_SYNTH_MARGIN``, read by the
top's constraints as ``SYNTH_SETUP_MARGIN_PS``) the chain arrived 105 ps
earlier, and the counter left the list of failing paths. No RTL change was
needed.

Writeback gate
--------------

``u_writeback.u_gate_first`` takes its enable from ``wb_s_valid``, whose
680 ps budget counts from the mean arrival of the port registers, while the
gate's clock pin stands at the head of its registers' tree:

::

    wb_s_valid (in)                                  1311.7
    load_slew9817/Y (BUFx12f_ASAP7_75t_SL)           1373.8
    u_writeback.u_gate_first.u_icg/ENA (ICGx1_ASAP7_75t_R)   1374.1 arrival
    u_writeback.u_gate_first.u_icg/CLK               1418.8
    library setup time                                -61.2
    slack (VIOLATED)                                  -56.4

The RVT gate needs 57 to 61 ps of enable setup at SS and the SLVT gate 34
to 39 ps. The first try also split the gate into copies of at most 24
registers each, placed among them, so that each copy would sit later on
its delay line. That took setup to +2.6 ps but put scan neighbours of the
split registers on clock paths 100 ps apart: hold repair at the global
routes needed 4,474 delay cells and the routes still missed hold by
10.5 ps, so the split was dropped. The SLVT gate alone
(``CLOCK_GATE_LATE_MASTER``), with the synthesis margin and the layout
that followed, left the gate's enable at +6.3 ps. The cell itself accounts
for at most 27 ps of the 62.7 ps: swapped in place on the run 01 layout it
gained 21.8 ps and left ``first_data[31]`` 26.9 ps short, because its
faster tree clocked the gated registers earlier. No try separated the rest
of the gain, which came with the new synthesis and the tree built again
around the new cell.

Repair margin
-------------

With the gate and the counter mended, the worst path was the collector's
beat select, which fans out from ``u_collector.beat`` in the hub to 128
bits of the output register 220 um east, through five RVT buffers, at
+5.7 ps. The repairs after the clock tree had aimed at zero; with 20 ps
(``SETUP_MARGIN``) they sized that tree and the gate's enable buffers, and
setup rose to +14.7 ps.

Hold on the detailed routes
---------------------------

The writeback inputs keep +11 ps of hold on the global routes and lose up
to 14 ps on the detailed routes, because the wire behind each south pin is
long and its extraction differs most from the estimate. A 25 ps margin on
the global routes doubled the delay cells. A hold repair on the extracted
routes (``ROUTE_ECO_HOLD_MARGIN``, in the detailed route stage, with every
placed cell locked and only the nets whose pins changed routed again) took
448 cells at a 4 ps margin, for seven endpoints that missed hold by up to
3.4 ps and those within 4 ps of it, against 1,771 cells at 10 ps. On the
layout with the 800 MHz pins no endpoint missed hold after the detailed
route, and its 319 cells padded endpoints within the margin.

Pins
----

The pin placer had set the grade's west and east pins from its own
netlist, 474 of them elsewhere than on the 800 MHz top. The grade now
copies them from the 800 MHz top's floorplan (``ATTN_TOP_PIN_SOURCE``), and
its sign-off holds ports, pin shapes, pin order and outline to the
release 1.0 layouts. The placement that follows moved the figures a
little: +12.1 ps of setup and +10.6 ps of hold in the flow, with 3,688
delay cells, against 3,267 on the release 1.0 top.
