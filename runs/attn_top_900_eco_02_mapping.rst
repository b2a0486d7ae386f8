ECO 900 run 02: the release 1.3 change mapped onto spares
===========================================================

``make attn_top_900_eco-map`` ran on commit ``394e861``, on a spare base
built in the same checkout by ``make attn_top_900_spares-spares`` from the
spare flow of merge ``d3447c1``. It resynthesized the patched top, derived
the netlist change and its cut, mapped the cut onto the spare kinds, proved
it, and mapped each new register and gate onto a spare. The layout stages
(edit, route, final, GDS, layers, checks, views and sign-off) did not run:
the stage, the mapping rule and the spare rule go to a design review first.

The start is the spare top's final layout, whose flow timing reads
-6.8 ps of setup at SS and +13.1 ps of hold at FF. Its spare list
(``spare_cells_final.tsv``) holds 432 spares, 33 of them in the APB region.

The change
----------

The patched top synthesizes to 13,281 cells. Simulated side by side with
the spare top's netlist on 65,536 vectors, it has three new registers and
two whose next state differs::

    eco: 9911 points compared, 3 new registers, 2 changed, 28 only in the start netlist
    eco: new register reg:u_apb_regs.block_open$_DFF_P_/D
    eco: new register reg:u_apb_regs.idle_seen$_DFF_P_/D
    eco: new register reg:u_apb_regs.reset_error$_DFF_P_/D
    eco: changed reg:u_apb_regs.apb_prdata[2]$_DFFE_PP_/D
    eco: changed reg:u_apb_regs.irq_done$_DFF_P_/D
    eco: 28 layout copies equal a synthesized twin

The 28 points only in the start netlist are the clock trunk's copies of the
gates, each equal to its synthesized twin. The cut holds 14 synthesized
cells and stops at 23 functions of the spare top and the three new
registers. ``apb_prdata[2]`` and ``irq_done`` keep their old next states,
ORed with a product of three and two nets of the cut. On the spare kinds,
each counted as one cell, the cut takes 27 gates (6 INV, 5 NAND2, 6 NOR2,
3 AOI21, 5 OAI21, 2 AO22), and three of the inverters read leaves whose
complement already runs, so 24 gates in six levels remain. Both the mapped
cut and the cut as built from the spares were proved over every value of
each target's leaves, and the spare top with the cut wired in equals the
new netlist at all 9,911 points on the random vectors::

    eco: target_0 equals the cut on all 2048 values of its 11 leaves
    eco: target_1 equals the cut on all 32 values of its 5 leaves
    eco: target_2 equals the cut on all 4096 values of its 12 leaves
    eco: target_3 equals the cut on all 512 values of its 9 leaves
    eco: target_4 equals the cut on all 16384 values of its 14 leaves
    eco: the start netlist with the mapped cut equals the synthesized one on 65536 vectors at all 9911 points

The mapping
-----------

The new registers took the three ``pclk`` spare flip-flops nearest the
centre of the changed registers (39.4, 138.9 um). The search for the gates
took 7,297 tries, and nine moves then shortened the change's wire to
877.7 um. The groups that the gates use stand at x 36.3 (g24), 37.7 (g01),
44.8 (g37), 58.8 (g16), 75.0 (g19) and 92.2 um (g06), along the spine.
Distance is from the mean place of each gate's connections, and the
farthest connection is the longest of its nets from the spare.

=====================  ==========  =================  =========  ========  =========
Register or gate       Cell        Spare              Region     Distance  Farthest
=====================  ==========  =================  =========  ========  =========
``block_open``         DFFHQNx1    spare_ff_pclk_2    apb        3.4 um    --
``idle_seen``          DFFHQNx1    spare_ff_pclk_0    apb        4.0 um    --
``reset_error``        DFFHQNx1    spare_ff_pclk_3    apb        5.5 um    --
_23_                   NAND2xp5    spare_g24_nand2    load       4.4 um    5.9 um
_27_                   NAND2xp5    spare_g01_nand2    apb        10.3 um   10.3 um
_30_                   NOR2xp33    spare_g16_nor2     load       20.6 um   22.1 um
_32_                   NOR2xp33    spare_g24_nor2     apb        4.1 um    7.1 um
_34_                   NAND2xp5    spare_g37_nand2    apb        3.2 um    3.8 um
_36_                   NOR2xp33    spare_g24_aoi21    apb        5.4 um    8.9 um
_43_                   INVx1       spare_g01_inv      apb        5.2 um    5.2 um
_44_                   AO22x1      spare_g24_ao22     apb        3.2 um    4.1 um
_24_                   NOR2xp33    spare_g01_nor2     apb        6.3 um    8.9 um
_28_                   OAI21xp5    spare_g19_oai21    sequencer  40.9 um   42.0 um
_31_                   OAI21xp5    spare_g37_oai21    apb        1.9 um    15.0 um
_33_                   NAND2xp5    spare_g37_aoi21    apb        6.8 um    8.5 um
_39_                   AOI21xp5    spare_g19_aoi21    sequencer  40.2 um   43.6 um
_45_                   OAI21xp5    spare_g24_oai21    load       3.1 um    6.3 um
_25_                   NOR2xp33    spare_g01_aoi21    apb        1.3 um    3.3 um
_35_                   INVx1       spare_g37_inv      apb        1.1 um    1.1 um
_38_                   NAND2xp5    spare_g16_nand2    load       6.6 um    27.0 um
_40_                   OAI21xp5    spare_g16_oai21    load       8.7 um    25.5 um
_42_                   NOR2xp33    spare_g37_nor2     apb        3.4 um    5.8 um
_46_                   OAI21xp5    spare_g01_oai21    apb        4.7 um    8.5 um
_41_                   AOI21xp5    spare_g16_aoi21    load       10.9 um   22.0 um
_47_                   AO22x1      spare_g37_ao22     apb        8.8 um    15.7 um
_48_                   AOI21xp5    spare_g06_aoi21    load       53.1 um   57.8 um
_49_                   INVx1       spare_g06_inv      load       27.8 um   56.8 um
=====================  ==========  =================  =========  ========  =========

Three gates stand on another kind: an AOI21 with ``A1`` and ``A2`` joined
for each of two NOR2s, and one with ``B`` on its tie net for a NAND2. The
slack of each gate's paths is not known before the route. The last two
gates of ``irq_done``'s next state stand at g06, 53 um east of the
register, because every AOI21 nearer is taken. Their nets stay within the
reach of their drivers (66.5 um for the AO22 that feeds the AOI21, 67.2 um
for the inverter), and the paths have 10 ns.

The spares used and left, by kind and region, as used / left:

======  ======  ======  =========  =========
Kind    APB     Load    Sequencer  Elsewhere
======  ======  ======  =========  =========
INV     2 / 0   1 / 8   0 / 11     0 / 18
NAND2   2 / 0   2 / 7   0 / 11     0 / 18
NOR2    3 / 0   1 / 7   0 / 11     0 / 18
AOI21   3 / 0   2 / 6   1 / 10     0 / 18
OAI21   2 / 0   2 / 7   1 / 10     0 / 18
AO22    2 / 1   0 / 8   0 / 10     0 / 19
BUF     0 / 3   0 / 8   0 / 11     0 / 18
XOR2    0 / 3   0 / 6   0 / 12     0 / 19
TIEHI   0 / 2   0 / 10  0 / 10     0 / 18
SDFHx1  3 / 6   0 / 3   0 / 8      0 / 12
======  ======  ======  =========  =========

The APB region has no INV, NAND2, NOR2, AOI21 or OAI21 left, so a second
fix there would reach into the load and sequencer regions from the start.

.. figure:: ../doc/figures/attn_top_900_eco_mapping.png

   The spare top from x 30 to 100 um, with the used spares (green) and the
   31 start nets whose pins change (yellow), from
   ``make attn_top_900_eco-mapping-picture`` in this run.

Checks of the stage
-------------------

The proof of the mapped cut refuses a copy with one NAND2 turned into a
NOR2 (``make attn_top_900_eco-cut-fault``), and the mapping refuses every
spare when the routed length is taken as a thousand times the distance
(``make attn_top_900_eco-map-fault``). Two runs from the synthesis on gave
the same mapping table and edit, byte for byte.

What the layout must watch
--------------------------

The change touches 55 nets: 24 new ones and 31 of the spare top whose
pins change (the nets that the leaves read, among them the two old next
states and the three flip-flops' outputs, and the six groups' tie nets).
Of those 31, 20 have wires above M3, 13 up to M4, one to M5, two to M6 and
four to M7, such as ``_08725_``, the synchronized done, which crosses 80 um
of the spine on M5 to M7. A route that takes out a changed net's wires and
routes the whole net on M2 and M3 would therefore change M4 to M7 and their
vias. The route stage keeps those wires instead. A DEF step cuts each net
back from the pins that it lost, and a scratch session holds every wire as
special wiring and routes only the new nets and the branches to new pins.
The cut was tried on the spare top's DEF with the lost pins taken out of
the nets' pin lists by hand: 8 nets lost 86 of their statements, and each
kept its other pins on one piece of wire. Whether the router joins a
changed net's new pins to its held wires, rather than routing the whole
net again beside them on M2 and M3, is not known until the route runs. M1
changes by the landings of the new V1 vias in any case.

Not run
-------

The edit, the route, extraction and timing, the GDS and its layer
comparison, the own checks, the views, the equivalence and the sign-off
command. The hold slack of the short new paths, the transition at the
farthest gates and the reach's assumption of 1.25 times the Manhattan
distance are unchecked until the route.
