Top run 02: clock tree, SRAM branch and tile balance
=====================================================

The top's tree drives its registers, the sixteen tile clock pins and, on a
branch of its own, the eight SRAM clock pins. The tree builder balances the
tile pins with the tile's insertion delay, which the tile's timing view gives
as its clock tree path (171 to 204 ps at SS, 100 to 120 ps at FF).

Placed tile view
----------------

The first tree was built on the placed tile's view, whose clock pin carried
the tile's unbuffered clock net, 1.26 pF. The tree reached 773 to 945 ps
with a slew of 1,636 ps at the tile pins, so nothing was judged on it. The
routed tile's view has 2.4 fF there, and every figure below rests on it.

SRAM branch
-----------

The design review's finding R1 puts the SRAM clock pins about 60 ps ahead of
the hub registers that drive their inputs. The flow takes the SRAM clock pins
off the clock before the tree is built and hangs them on it afterwards. The
clock pins lie at the outer ends of the macros, in the pin channels, so each
channel gets a buffer at its mouth and a root buffer in the hub drives the
four. The root's input goes to the tree net that brings the pins nearest to
the target lead at FF, where SRAM input hold binds.

The first version chose among all clock nets within 120 um, and picked a leaf
behind the SRAM port's clock gates. The SRAM pins came 312 ps after the hub
registers, input hold missed by 296 ps, and hold repair put 4,616 buffers in
the hub. Candidates are now ungated tree nets only, which reach the clk port
through buffers alone. A later run hung the branch on a trunk net 190 um from
the hub, whose slew on the global routes reached 225 ps and slowed the
registers behind it. The reach is now 60 um, and the tree buffers stand at
most 80 um apart.

The final layout, on extracted wires:

=============================  ==========  ==========
Figure                         SS          FF
=============================  ==========  ==========
Hub registers, mean arrival    526.3 ps    312.0 ps
SRAM clock pins, mean          379.6 ps    245.7 ps
Lead of the SRAM clock         146.7 ps    66.3 ps
Hold slack at SRAM inputs      187.1 ps    51.8 ps
=============================  ==========  ==========

The branch is mostly wire, which the fast corner speeds up less than the
tree's cells, so the lead comes out larger at SS. No delay cell stands on
any SRAM input. Of the 5,800 cells that hold repair added, 2,378 lie in the
hub, on the collector's scan hops and the hub registers' inputs.

Tiles
-----

=============================  ================  ================
Figure                         SS                FF
=============================  ================  ================
Tile clock pins                319.2 to 329.1    196.4 to 206.4
Branch registers               515.6 to 533.3    312.4 to 322.7
Collector capture registers    516.1 to 530.3    310.0 to 320.5
Branch to tile, setup / hold   672.4 / 164.1     957.4 / 63.9
Tile to collector, setup/hold  535.4 / 49.4      875.9 / 12.1
=============================  ================  ================

With the tile's insertion added, its registers meet the branch and collector
registers within 30 ps at both corners. These slacks come from the tile's
views. Flat timing across both levels is not part of this run.
