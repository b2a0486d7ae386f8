ECO 900 run 05: the shift-mode arcs of presetn
==============================================

The hand-off set of ECO 900 run 04 failed its comparison on one figure: in
mode ``shift`` the view's setup requirement of ``presetn`` was 1,213.3 ps
at SS against 1,222.7 ps in detailed timing, 9.4 ps optimistic, where 1 ps
is allowed. This run found the cause in the way the views measure the
reset arcs, mended it, and checked the mended view of that set and the
views of release 1.2 and the spare base. No layout was run. The sessions
read the set's own netlist and SPEF, because the ECO's build folder has
since been overwritten by a later layout of run 04.

Cause
-----

Each reset input is bounded to one period of its clock without clock
latency, so the views write its setup arc again from detailed timing at
every slew of the table. In mode ``shift`` the synchronizers' bypass passes
``presetn`` straight to the logic, and the ECO's new logic in
``u_apb_regs`` reads it. Its worst path in the set ends at ``irq_done``
through six spares::

    Startpoint: presetn (input port clocked by pclk)
    Endpoint: u_apb_regs.irq_done$_DFF_P_
         Cap    Slew   Delay    Time   Description
        6.12   51.04    0.00   21.83 ^ presetn (in)
        8.94   74.80   67.60  388.17 ^ _15236_/Y (AND2x2_ASAP7_75t_R)
       10.42  242.21  128.76  516.93 v spare_g16_nand2/Y (NAND2xp5_ASAP7_75t_R)
       11.49  371.06  247.69  764.62 ^ spare_g06_aoi21/Y (AOI21xp5_ASAP7_75t_R)
       ...
             221.01    8.55 1171.21 v u_apb_regs.irq_done$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                     -51.49 9948.51   library setup time

The other input of ``spare_g16_nand2`` is the port net ``apb_pwdata[2]``
itself, the leaf that run 04 found reading a port (sign-off's port buffer
check). Its wire is long, so the constraints' driver
(``BUFx2_ASAP7_75t_R``) meets 26.6 fF and gives 219.8 ps at the port. The
timer keeps the worst slew at each pin, so the falling output of the NAND2
takes the 242.2 ps of the ``apb_pwdata[2]`` arc on the path of ``presetn``
too, and every spare after it is slower.

The views are written without port drivers, so in that session
``apb_pwdata[2]`` had an ideal edge and the same NAND2 output was 215.8 ps.
With the slew of ``presetn`` at the port set to the detailed 51.04 ps, the
sum of path and setup time from the port was:

================================================  ============
Other inputs                                      presetn (ps)
================================================  ============
Ideal edges, as the views were written            1,191.5
``BUFx2_ASAP7_75t_R`` on ``apb_pwdata[2]`` alone  1,202.0
Detailed timing, every input driven               1,200.9
================================================  ============

The written table gives 1,190.7 ps at the view's port slew (48.8 ps), and
the port driver takes 22.5 ps into the view's pin against 21.8 ps in
detailed timing, which makes the 9.4 ps. In mode ``func`` the bypass is off, ``presetn`` reaches only its
synchronizer, and the figure was 1.1 ps pessimistic. At TT and FF the slews
and so the difference are smaller.

Fix
---

The timing view session now reads the constraints' own driver line and
applies it to every input except the clock ports and the bounded inputs,
after the model is written and before the reset arcs are measured
(``flow/attn_top_eco/timing_view.tcl``). The model's other arcs are
written as before. The session refuses a drivers file that does not hold
exactly one ``set_driving_cell`` on all inputs, and was seen to do so on a
file that drove ``presetn`` alone.

Only the release 1.3 ECO set measures its reset arcs so
(``ECO_VIEWS_RESET_DRIVERS``, which ``make handoff-900-eco`` sets), so the
sets of releases 1.1 and 1.2 are written as released. That set's views now
stand in a folder of their own, ``build/attn_top_900_eco/handoff``,
because ``make attn_top_900_eco-all`` writes the final stage's plain views,
without fitted early loads, into the ECO's build folder, and the set had
taken those.

The arcs then hold for the constraints' driver on the other inputs, as the
fitted early loads do. A weaker driver on an input that meets a reset's
path can still make a reset arc optimistic.

Before and after
----------------

Setup requirement of ``presetn`` in mode ``shift``, on the set's netlist
and SPEF:

======  ==========  ===========  ==========
Corner  Detailed    View before  View after
======  ==========  ===========  ==========
SS      1,222.7 ps  1,213.3 ps   1,223.8 ps
TT      790.7 ps    786.1 ps     791.9 ps
FF      549.8 ps    548.0 ps     551.1 ps
======  ==========  ===========  ==========

The views after the fix were written with fitted early loads, and the
comparison of mode ``shift`` passed at each corner with every figure within
1 ps of optimism. Its largest pessimism is still that of ``apb_pwdata[2]``
(25.4 ps at SS, 21.1 ps at TT and 18.1 ps at FF).

The shift SS views of release 1.2 (``attn_top_900``) and of the spare base
(``attn_top_900_spares``), written again from their final databases, are
identical byte for byte before and after the fix, so no reset arc there
depends on another input's driver.

What failed or went unchecked
-----------------------------

- ``make handoff-900-eco`` was not run again. The views were written and
  compared in sessions that read the set's netlist in place of the final
  database, which the build folder no longer holds.
- The later layout now in the ECO's build folder no longer routes the
  worst path of ``presetn`` through ``spare_g16_nand2``. Its own shift view
  at SS reads 1,183.2 ps against 1,182.0 ps for ``presetn``, and that view
  carries no fitted early loads, so its hold figures were not judged.
- Once the ECO is laid out again, no leaf reads a port's own net, so the
  cause above will not recur there. The fix still covers any other input
  whose worst slew meets a reset's path.
