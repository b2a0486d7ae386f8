ECO 900 run 04: the release 1.3 change laid out on the closed spare top
=======================================================================

``make attn_top_900_eco-all`` ran the whole ECO stage on the spare top
that closed in sign-off on branch ``spares`` (commit ``5756ef4``, setup
+7.5 ps and hold +10.4 ps in its sign-off slack run), copied into this
checkout's build. The spare tile under it had passed its own sign-off. The
RTL is the release 1.3 patch with the loss at the third idle ``pclk`` edge
(ECO 900 run 03). The stage resynthesized the patched top, derived the
change, mapped it onto spares, edited a copy of the spare top, cut back and
routed the changed nets, and wrote the final database, GDS, picture, Vt
report and views.

The change and its spares
-------------------------

The patched top has four new registers (``block_open``, ``idle_seen``,
``idle_seen_twice``, ``reset_error``) and one changed one (``irq_done``).
The cut holds 14 synthesized cells and 21 leaves, and on the spare kinds
it takes 25 gates in 8 levels. Each gate took one spare:

====================  =========  ================  ==========  =========  =========  =========  ========  ===========
Gate                  Cell       Spare             Region      Distance   Farthest   Setup SS   Hold FF   Transition
                                                               (um)       (um)       (ps)       (ps)      SS (ps)
====================  =========  ================  ==========  =========  =========  =========  ========  ===========
``block_open``        SDFHx1     spare_ff_pclk_2   apb         2.9        --         4,113      160.4     82.7
``idle_seen``         SDFHx1     spare_ff_pclk_0   apb         3.5        --         9,169      162.3     272.7
``idle_seen_twice``   SDFHx1     spare_ff_pclk_3   apb         5.0        --         9,064      42.5      59.9
``reset_error``       SDFHx1     spare_ff_pclk_6   apb         5.2        --         3,987      236.9     285.5
_23_ (INV)            INVx1      spare_g37_inv     apb         2.9        2.9        8,674      266.3     66.1
_25_ (NAND2)          NAND2xp5   spare_g24_nand2   load        4.6        5.8        4,113      181.9     69.3
_33_ (NAND2)          NAND2xp5   spare_g16_nand2   load        21.2       22.5       4,008      228.5     269.4
_34_ (NOR2)           AOI21xp5   spare_g06_aoi21   load        58.9       62.7       8,779      267.7     261.2
_37_ (NAND2)          OAI21xp5   spare_g24_oai21   load        5.3        5.6        9,301      191.5     60.9
_26_ (NOR2)           NOR2xp33   spare_g01_nor2    apb         6.7        9.7        4,113      181.9     184.0
_27_ (AOI21)          AOI21xp5   spare_g37_aoi21   apb         3.5        5.9        8,674      185.6     49.6
_35_ (NAND2)          NAND2xp5   spare_g19_nand2   sequencer   17.1       42.3       8,779      220.3     55.9
_38_ (AOI21)          AOI21xp5   spare_g24_aoi21   apb         2.1        6.0        9,301      160.4     241.5
_43_ (NOR2)           NOR2xp33   spare_g06_nor2    load        43.6       53.4       3,987      224.0     83.0
_28_ (NAND2)          NAND2xp5   spare_g37_nand2   apb         2.1        4.3        8,674      162.3     241.4
_40_ (OAI21)          OAI21xp5   spare_g37_oai21   apb         7.0        13.7       4,113      168.8     155.8
_30_ (NOR2)           NOR2xp33   spare_g37_nor2    apb         3.9        5.8        9,064      162.3     272.6
_36_ (NOR2)           NOR2xp33   spare_g19_nor2    sequencer   19.1       38.0       8,674      220.3     92.9
_41_ (INV)            INVx1      spare_g16_inv     load        14.3       14.3       4,113      168.8     40.5
_31_ (INV)            INVx1      spare_g24_inv     load        8.9        8.9        9,064      192.2     88.5
_39_ (INV)            INVx1      spare_g19_inv     sequencer   1.2        1.2        8,674      220.3     197.4
_32_ (NOR2)           AOI21xp5   spare_g01_aoi21   apb         4.7        8.1        9,064      42.5      59.9
_42_ (AOI21)          AOI21xp5   spare_g16_aoi21   load        6.1        25.0       4,113      160.4     223.7
_44_ (OAI21)          OAI21xp5   spare_g06_oai21   load        27.3       53.0       3,987      217.2     255.5
_45_ (INV)            INVx1      spare_g06_inv     load        1.4        1.4        3,987      272.4     207.3
_47_ (NOR2)           NOR2xp33   spare_g24_nor2    apb         8.0        22.0       4,113      160.4     82.7
_48_ (AOI21)          AOI21xp5   spare_g19_aoi21   sequencer   25.0       42.0       3,838      162.8     241.3
_46_ (NOR2)           NOR2xp33   spare_g16_nor2    load        2.7        32.7       3,987      236.9     285.4
_49_ (INV)            OAI21xp5   spare_g16_oai21   load        9.3        25.5       3,838      162.8     216.0
====================  =========  ================  ==========  =========  =========  =========  ========  ===========

The distance is from the mean place of the gate's connections, the
farthest is its farthest connection, and the slacks are the worst through
the spare's output (a flip-flop's ``D``) on the ECO top's extraction
(``reports/7_final.spare_slack.tsv``). The worst transition on a used
spare's pin is 285.5 ps at SS, against the 320 ps limit. The gates spread
over six groups in and beside the APB region, because that region's 33
spares were nearly all needed and the bound on each net's load keeps the
rest close to their leaves.

Spares used and left, by kind and region:

=======  ==========  ==========  ==========  ==========  ============  ============
Kind     APB used    APB left    load used   load left   sequencer     sequencer
                                                         used          left
=======  ==========  ==========  ==========  ==========  ============  ============
flop     4           4           0           3           0             9
inv      1           1           3           6           1             10
nand2    1           1           2           7           1             10
nor2     3           0           2           6           1             10
aoi21    3           0           2           6           1             10
oai21    1           0           3           6           0             9
ao22     0           3           0           8           0             10
xor2     0           3           0           6           0             12
buf      0           3           0           8           0             11
tiehi    0           2           0           10          0             10
=======  ==========  ==========  ==========  ==========  ============  ============

The other regions used no spare and keep all 199 of theirs. The APB region
has no NOR2, AOI21 or OAI21 left, and three of the load region's OAI21
spares are refused (below).

What failed first, and the fixes
--------------------------------

The route of the design review's reading stopped on 21 pins without
access (DRT-0073). The session now leaves out of each changed net the pins
that its held wire still reaches, and gives the net anchors, pin shapes on
its own held M2 or M3 wire, so that the router draws only the branches to
the new pins. A tie net gives up its M2 over each pin that it lost. No pin
lacked access after that.

The cut-back now takes M1 to M3 alone. On the mapping of ECO 900 run 02 it
dropped 178 statements (M2 69, M3 19, VIA12 59, VIA23 31) and no V3 or M4,
and on this run's mapping 173 (M2 71, M3 17, VIA12 57, VIA23 28). A run
allowed to take M4 fails, naming ``_12619_`` and its M4 segment, as it must
(``make attn_top_900_eco-route-fault``).

The joined layout is checked by the router's own check. The first joins
showed dead ends, overlaps and opens where new wire met held wire off its
centre line or ran along it. Anchors now lie on the centre line, a held
stub gets an anchor of its own, a via left with only its patch is cut
back, and new wire along the net's own held wire is left out of the join.

On the release 1.3 cut of two idle edges, M2 and M3 closed to four
violations at best (five seeds). Three spares could not be reached without
one: two nets landed on one free M2 track over neighbouring pins, 26 nm
apart end to end against the 31 nm that the end-of-line rule needs, with
no other track free of held wire. Those three OAI21 spares are refused in
``eco/release_1.3/spares_refused.tsv``. The search by level then found no
mapping in 200,000 tries, and it now takes the gate with the fewest spares
left first, which found one in 110 steps.

The cut of three idle edges, with its fourth register, left the router
more nets than tracks on M2 and M3 around the APB registers: 724
violations after one round. On M2 to M4 the scratch route reached 0 in its
eighth iteration, and the joined layout has none::

    routing: 25 changed nets of the spare top routed as branches from 38 anchors
    routing: 50 changed nets routed on M2-M4
    route: 50 changed nets take 2240 routed statements (19 that lay on their own wire left out), 0 vias added
    routing: 0 violations in the joined layout

The scratch session's own count ends at 262, on the held wire of the pins
that it left out of their nets. None of them is in the joined layout, which
is the one checked. The three refused spares were found on M2 and M3 alone, and
whether M4 would have reached them was not tried.

After that route, the flow's limits report showed ``spare_g06_aoi21/Y``, a
NOR2 built from an AOI21, at 371 ps at SS, over the 320 ps limit, though
its net was bounded at 240 ps. The bound assumed a 40 ps input
transition, and the spares that feed it are far slower. At 150 ps of
input transition the mapping found spares in 17,084 steps, and no used
spare's pin exceeds 285.5 ps.

Layers that change
------------------

The ECO's GDS differs from the spare top's on seven layers, all inside
x 36.4 to 94.1 um and y 134.0 to 144.6 um
(``reports/7_final_layers.txt``):

=======  ===========  ========  ==========================================
Layer    GDS layer    Objects   Why
=======  ===========  ========  ==========================================
M1       19           107       Landings of the new vias on spare pins
V1       21           107       New vias, and those cut off lost pins
M2       20           1,087     Cut-back, tie nets' M2 over lost pins,
                                new wires
V2       25           550       Cut-back and new wires
M3       30           1,585     Cut-back and new wires
V3       35           469       New wires onto M4
M4       40           718       New wires, which M2 and M3 could not hold
=======  ===========  ========  ==========================================

Every layer from V4 up, and the base layers, are the spare top's.

Sign-off
--------

``signoff run signoff/attn_top_900_eco.toml -j 8`` ran on this layout,
after the spare top's own sign-off. The frozen group passed all 16 items
with V4 to M9 held, and the goals hold no cell added, moved, removed or
resized and 50 nets routed again. Slack passed in every mode and corner,
and so did routing, LVS (metal and vias traced to the pins), IR drop,
clocks, crossings and the bench. Three groups failed::

    FAIL  electrical   10 of 13 items passed, 204 s
            fail slew/func/SS: 1 pins over; worst _15208_/B 0.321 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_pwdata[2]
    FAIL  gatesim      20 of 24 items passed, 1009 s
            fail final/test=core_reset,seed=4: ... IRQ with RESET_ERR: read 00000000 at 00a, expected 00000004
    FAIL  equiv        5 of 6 items passed, 1136 s
            fail registers: 1 of 6415 registers' next states differ from the synthesised netlist: u_apb_regs.apb_prdata[2]

The slew at ``_15208_/B`` is the spare top's own (below). The other two
are the stage's, and both are mended in it, though the mended change has
no layout yet. The netlist change was found on 65,536 random vectors, and
on them the read of ``RESET_ERR`` into ``apb_prdata[2]``, which needs one
APB address and phase, never showed, so ``apb_prdata[2]`` kept its old next
state and ``IRQ`` read bit 2 as 0 in four gate-level runs. On 524,288
vectors the derivation names it (6 targets, 15 cells, 28 leaves)::

    eco: 9912 points compared, 4 new registers, 2 changed, 28 only in the start netlist
    eco: changed reg:u_apb_regs.apb_prdata[2]$_DFFE_PP_/D
    eco: changed reg:u_apb_regs.irq_done$_DFF_P_/D

One leaf read the port net ``apb_pwdata[2]`` itself, which was nearer the
change than its buffer's output ``net5980``. A leaf now never reads an
input port's own net.

The run stopped during DRC, before it wrote its report, when its checkout
was removed, so DRC on the ECO's wiring has no verdict from this run, and
the groups above are read from the run's log.

Before and after
----------------

=====================================  ==================  ==================
Figure                                 Spare top           ECO top
=====================================  ==================  ==================
Cells (with taps, fill and decap)      83,989              83,989
Flow setup at SS, WNS and TNS          -6.7 ps, -55.4 ps   -6.7 ps, -55.4 ps
Flow hold at FF, WNS                   -8.6 ps             -8.6 ps
Flow slew over 320 ps at SS            2 pins (_15945_)    2 pins (_15945_)
Free spares                            392 of 432          363 of 432
Changed nets                           --                  50 (25 new)
New wire, scratch route                --                  1,002 um, 1,081
                                                           vias
Router check of the layout             0                   0
Vt mix of the top, RVT and SLVT        89.1%, 2.3%         89.1%, 2.3%
=====================================  ==================  ==================

The flow's own timing reads the same on both. The spare top's sign-off
slack run read +7.5 ps of setup and +10.4 ps of hold on it.

The picture
-----------

.. image:: ../doc/figures/attn_top_900_eco.png

The ECO top around the APB registers and along the spine, from this run
(``make attn_top_900_eco-picture``): the changed nets in yellow, whole,
with their held wires, each used spare gate as a white square and each used
spare flip-flop as a cyan circle.

What failed or went unchecked
-----------------------------

- The layout of this record is not the stage's last word. With the two
  fixes above, the change grows to 33 gates (6 targets, 28 leaves), and
  the mapping of that cut finds no spares within the load bound: the
  search gave up after its 200,000 tries. The APB region had no NOR2,
  AOI21 or OAI21 left after the smaller change. The mapping rule (the
  150 ps input transition, the refused spares, or buffers from spare
  BUFx2 cells on long nets) or the spare base must give way before the
  ECO can be laid out again. The ECO top is not signed off. A later cut
  rule, a product of four existing nets for a widened next state, reads
  the spare top's own ``IRQ`` decode and takes the change to 29 gates, for
  which the search shows that no choice of spares keeps every net within
  its driver's load bound (specification, How the ECO is made).
- The spare top's own full sign-off, run on the same layout after this
  run's route, read FAIL on one item: slew at SS in both modes, 320.5 ps
  at ``_15208_/B`` (``u_reset_ctrl.core_bypass_n``) against 320 ps. That
  net is not one of the ECO's, so the ECO top carries the same miss until
  the spare base is mended, and the ECO must then be laid out again on the
  new base.
- ``make handoff-900-eco`` builds every view, but its comparison refuses
  the shift-mode views of the top: the setup requirement of ``presetn`` is
  optimistic by 9.4 ps at SS, 4.6 ps at TT and 1.9 ps at FF, against the
  1 ps allowed (detailed 1,222.7 ps, view 1,213.3 ps at SS). The functional
  views and every tile view are within the limit. ECO 900 run 05 found the
  cause in the way the views measure the reset arcs, and mended it.
- Own checks on the ECO top (``make check-900-eco``): scan shift through
  all 17 chains, the four-state reset and its fault, clocks and Vt all
  passed. Flat timing with every tile at its instance reads the sign-off
  parasitics and did not run, since the sign-off run was still going.
- The three refused spares were found with M2 and M3 alone, and not tried
  again with M4.
- The 150 ps input transition of the load bound is an assumption, not a
  figure of each net. The transition through each used spare after the
  route is the check on it.
