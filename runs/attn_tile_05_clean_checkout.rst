Tile run 05: the frozen tile from a clean checkout
==================================================

``make signoff`` on a clean clone of commit ``a4d0f7e`` rebuilt the tile
from its RTL in about two minutes and ran its whole sign-off beside the
top's layout (top run 07). The tile's RTL and flow were those of run 04; the
testbench had gained four rows without a finite score.

The run gave SIGNOFF PASS with every figure equal to run 04's: setup
+45.2 ps at SS, hold +7.1 ps at FF, 27,871 placed cells, 58.5% utilization
and 0.12% IR drop. The record check found all 14 figures of
``runs/signoff.csv`` within 2%. The lock check was not applicable, because
the clone stood where the locked limits are out of reach.
