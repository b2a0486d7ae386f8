Top run 11: a clock trunk along the spine
=========================================

Hold repair in top run 08 added 7,353 cells, a quarter of the top's placed
cells. The tree builder had clocked the sinks from 318 to 503 ps at SS, and
the project's clock check read 185 ps of skew at SS and 106 ps at FF.

Reading the old tree
--------------------

Arrivals per group on the run-08 layout, in ps:

==================================  ===========  ===========
Group                               SS           FF
==================================  ===========  ===========
Tile clock pins                     331 to 344   203 to 216
Tile registers (pin and tile tree)  about 491    about 300
Hub registers driving the SRAMs     447 to 463   270 to 281
Broadcast and branch registers      447 to 468   269 to 286
Collector, all registers            452 to 470   269 to 295
Write-back stages                   447 to 467   270 to 293
SRAM clock pins                     339 to 346   222 to 228
Clock gate pins                     260 to 349   160 to 218
==================================  ===========  ===========

The tile clock pins and the SRAM clock pins lead on purpose: the tiles by
their own insertion delay, the SRAMs by the lead of design review R1. Both
sit inside the clock check's skew figure. The structural fault lay in the
clock gates. Nine gates each drove 256 to 512 registers spread over up to
236 um of spine, and the collector's four entries, one gate each, arrived up
to 50 ps apart at FF. The scan chains hop between entries: all 284 failing
collector scan hops crossed entries, and they took 2,797 of the 7,353 hold
cells. The data inputs took 1,761 cells, and the tile results into the
collector 691, the latter made larger by the flow's 0.40 derate on the tile
views (top run 09).

The new tree
------------

``flow/attn_top/clock_trunk.tcl`` builds the tree from the floorplan before
the tree builder runs:

* A trunk of repeaters at most 110 um apart runs from the ``clk`` pin along
  the spine to the middle of the hub, and an H-tree from there to the middle
  of each half and each quarter. Each quarter point drives its two tile
  pairs' clock pins.
* Each column of tiles and the hub get a line of delay buffers (22 ps at SS,
  13 ps at FF each), which carries the column's register tap and its clock
  gates.
* A clock gate whose registers span several columns gets a copy in each, with
  the same enable and test inputs (28 copies).
* Taps move along their lines until their registers sit 10 ps before the
  tiles' registers, judged on the mean of the SS and FF errors. Taps that
  clock a register behind a data or scan input come one buffer earlier.
* The tree builder then builds the register trees below the tap nets only,
  and the SRAM branch of review R1 hangs on the hub's tap.

Trials
------

Hold cells at global route, on the old constraints (0.40 derate and -30 ps
input shift), unless stated:

==========================================================  ==========
Trial                                                       Hold cells
==========================================================  ==========
Tree builder (run 08)                                       7,353
Trunk, one delay chain per gate                             9,158
One shared line per column                                  8,149
Gate copies added                                           4,850
Trunk repeaters 110 um apart, balanced at both corners      4,453
Input lead, hold margin 15 ps                               4,215
The same with the constraints of run 09 and recovery        2,507
Slew repair after the trunk, 16 ps input margin (this run)  3,267
==========================================================  ==========

Two trials failed sign-off's hold by 3.0 and 4.8 ps on scan inputs into the
west taps, because sign-off's extraction reads the trunk's long wires up to
about 5 ps a stage later than the flow's. The input lead and a hold repair
margin of 15 ps closed them. The merged trial with run 09's constraints
failed sign-off twice: 95 pins over the slew limit at SS, all on the gate
copies' test inputs (``scan_en``), which hang on the original gates' nets
across the columns and were never repaired; and hold at FF by 7.3 ps on 15
load-stream inputs. The tree stage now repairs slew and load after the
trunk (44 cells). For the inputs, sign-off read ``s_axis_load_tdata[111]``
at -7.3 ps where the flow kept at least +8.6 ps: the flow times both corners
in one session and counts the port budgets from another reference register
(-2.9 ps with the flow's own extraction in a one-corner session), and
sign-off's extraction adds 4.4 ps. The flow therefore repairs the core
inputs 16 ps early, the measured residual.

Result
------

On this layout sign-off's slack and electrical checks pass (setup +32.7 ps,
hold +12.3 ps, all 13 electrical items), and the release run (top run 12)
signs the same layout off in full.

=====================================  =================  =================
Figure                                 Run 08             Run 11
=====================================  =================  =================
Hold repair cells                      7,353              3,267
Clock check, insertion at SS           318 to 503 ps      329 to 554 ps
Clock check, skew at SS / FF           185 / 106 ps       224 / 99 ps
Worst hold skew at SS                  -73 ps, tile 13    -67 ps, tile 15
                                       to the collector   to the collector
SRAM clock lead at SS / FF             about 140 / 50 ps  139 / 58 ps
=====================================  =================  =================

The aim of half the skew was not reached. The clock check's skew counts
every sink, and two leads that the design needs sit inside it: the SRAM
clock pins lead the hub registers by 139 ps at SS (review R1), and the tile
clock pins lead the top's registers by the tiles' own insertion delay, about
150 ps at SS. The clock gate pins, which must come ahead of their own trees,
count as well. Among registers the spread grew, from the input lead and the
delay lines' 13 ps steps. What the new tree removed is the cause of most hold
cells, the skew between the collector's entries across which the scan chains
hop.
