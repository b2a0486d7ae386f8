Spare base run 02: the top's views under other port drivers
============================================================

The early capacitance at the top's inputs is fitted for the constraints'
port driver, ``BUFx2_ASAP7_75t_R``. 900 MHz run 05 measured how far the
fitted views are off with other drivers, but by hand, in mode ``func`` at
SS and FF only, and on a layout that the grade later dropped (design review
R47). This run makes that measurement a make target and takes it on the
spare base of release 1.3, in both modes at SS, TT and FF, and on the
release 1.2 top for comparison (``excerpts/attn_top_900_spares_02_drivers.txt``).

The spare tile and top were built from an empty build folder with
``make attn_tile_900_spares-final attn_tile_900_spares-views
attn_top_900_spares-final`` at 6 threads, in 13 min 53 s. The spare top's
final stage reads -6.7 ps of setup at SS and -8.6 ps of hold at FF in the
flow's own timing. ``make handoff-900-spares`` then built the base's sets,
with the early loads fitted as for the grade, and
``make handoff-900-spares-drivers`` compared them. The release 1.2 tile and
top were built in the same folder with ``make attn_tile_900-final
attn_tile_900-views attn_top_900-final``, and their final DEF and netlists
match the release 1.2 digests.

Method
------

With ``COMPARE_DRIVER`` set, the comparison puts the named cell into every
``set_driving_cell`` of the constraints that it reads, on both sides: the
detailed timing of the top's netlist with its SPEF, and the wrapper around
its Liberty view. Input figures still count from the input of the driver,
where the budget stands. The views themselves stay as written for the
constraints' driver. The driver of ``clk`` changes with the others, because
the constraints give one driver to every input.

``make handoff-compare-drivers`` runs the comparison once for each cell of
``HANDOFF_DRIVERS`` into ``drivers/`` of the set, 12 sessions a driver, and
holds each report to 7 ps of optimism on input hold and 2 ps on every
other figure. The list holds ``BUFx2_ASAP7_75t_R``, every stronger buffer of
the kit (``BUFx3`` to ``BUFx24``, 11 cells) and the weakest, ``HB1xp67``.
The 13 drivers took 88 s with 6 sessions at a time, and every report
passed.

Spare base
----------

Largest optimism of the spare base's views at the top's inputs, in ps.
Modes ``func`` and ``shift`` gave the same figure in every entry. A
negative figure is pessimism.

=======================  =======  =======  =======  ==========================  ==============
Driver                   Hold SS  Hold TT  Hold FF  Hold, port at SS            Setup, largest
=======================  =======  =======  =======  ==========================  ==============
``BUFx2`` (constraints)  -0.0     -0.0     -0.0     ``apb_paddr[11]``           0.5 (TT)
``BUFx3``                4.4      2.4      1.2      ``s_axis_load_tdata[82]``   0.6 (FF)
``BUFx4``                5.0      2.9      1.5      ``s_axis_load_tdata[82]``   0.6 (SS)
``BUFx4f``               5.1      2.6      1.4      ``s_axis_load_tdata[82]``   0.6 (TT)
``BUFx5``                5.4      2.6      1.8      ``s_axis_load_tdata[82]``   0.6 (TT)
``BUFx6f``               5.0      2.6      1.6      ``s_axis_load_tdata[82]``   0.6 (TT)
``BUFx8``                5.0      3.2      2.0      ``s_axis_load_tdata[82]``   0.6 (SS)
``BUFx10``               4.7      3.4      1.7      ``s_axis_load_tdata[82]``   0.7 (SS)
``BUFx12``               4.7      3.5      1.8      ``s_axis_load_tdata[82]``   0.7 (SS)
``BUFx12f``              4.4      2.8      1.2      ``s_axis_load_tdata[82]``   0.7 (SS)
``BUFx16f``              4.6      2.8      1.3      ``s_axis_load_tdata[82]``   0.6 (TT)
``BUFx24``               3.9      2.7      1.4      ``s_axis_load_tdata[82]``   0.6 (SS)
``HB1xp67``              0.2      0.6      0.2      ``s_axis_load_tdata[177]``  1.0 (SS)
=======================  =======  =======  =======  ==========================  ==============

Every stronger driver has its worst hold at SS on ``s_axis_load_tdata[82]``,
and at TT and FF on bits 8, 82, 103, 150, 187 or 241 of the same bus. The
largest figure is 5.4 ps, with ``BUFx5`` at SS. The optimism rises from
``BUFx3`` to ``BUFx5`` and falls again for the largest buffers, so the
three cells that run 05 tried do not bound it. The other buses stay within
3.9 ps (``wb_s_data``), 3.7 ps (``scan_in``) and 3.1 ps (``apb_pwdata``),
each at SS. Setup stays within 0.7 ps with the stronger drivers, and the
other figures within 1.1 ps: the early clock to output of
``m_axis_pds_tdata[73]`` at TT with ``BUFx4f`` on ``clk``.

``s_axis_load_tdata[82]`` reaches a single hold buffer (``HB2xp67``) over
23.9 fF of wire. The view gives the pin 24.4 fF, with early loads fitted to
22.5 fF (rise) and 21.9 fF (fall). With ``BUFx2`` the two sides agree at
383.6 ps of hold requirement at SS. With ``BUFx5`` the routed wire asks for
406.3 ps, and the view for 5.4 ps less.

The weak ``HB1xp67`` sees more of each wire than ``BUFx2`` does, so the
fitted loads make the views pessimistic on hold, by up to 37.0 ps on
``s_axis_load_tdata`` at SS, and hold stays within 0.6 ps of optimism.
Its setup reads 1.0 ps optimistic at SS, against 1.9 ps on the earlier
layout of run 05.

Release 1.2
-----------

``make handoff-900-drivers`` took the same measurement on the release 1.2
top, which run 05 had not measured. Over the 11 stronger buffers, in ps:

======  ============  =======  ===========================  =============
Corner  Largest hold  Driver   Port                         Largest setup
======  ============  =======  ===========================  =============
SS      5.9           BUFx5    ``s_axis_load_tdata[242]``   0.9
TT      3.6           BUFx12   ``s_axis_load_tdata[46]``    0.9
FF      2.2           BUFx8    ``s_axis_load_tdata[31]``    0.9
======  ============  =======  ===========================  =============

Hold gave the same figures in both modes, and ``wb_s_data`` reached
5.5 ps. ``HB1xp67`` left hold optimistic by up to 1.9 ps, on
``m_axis_pds_tready`` at TT, and setup by 1.2 ps at SS.

Margin
------

With any buffer stronger than the constraints' driver, the views are up to
5.4 ps optimistic on hold at the inputs on the spare base and 5.9 ps on the
release 1.2 top, against 6.1 ps on the earlier layout of run 05. The 7 ps
of hold margin that the integration notes ask for covers both, by 1.6 ps
and 1.1 ps, and it stays as it is. The release 1.3 ECO top has the same
input wires as the spare base but for the nets that the ECO changes, so
the figure holds for it at every input whose net the ECO leaves alone.

Unchanged outputs
-----------------

Without ``COMPARE_DRIVER`` the comparison writes what it wrote before. Both
the spare base's set and the release 1.2 set (``make handoff-900``) were
built and compared with the scripts of commit ``2548460``, before the driver
parameter, and compared again after it. Each report is byte-identical, and
so are its 24 tables, 24 constraint copies and 12 wrappers. The spare set's
28 files and the 1.2 set's 30 files did not change. The report of ``BUFx2``
under ``drivers/`` gives the same figures at every port of the top as the
set's own report. ``make handoff-900-spares-compare-fault`` still refuses
the wrong corner, the missing pin, the optimistic reset arcs and the spare
base's SS view as written before the fit (18.8 ps of hold optimism on
``s_axis_load_tdata[222]``).

The new checks were each seen to fail once:

* ``HANDOFF_DRIVER_LIMITS="* * 1"`` with ``BUFx4f`` refuses the report, on
  5.1 ps of hold and 1.1 ps of early clock to output.
* ``HANDOFF_DRIVERS=BUFx7_ASAP7_75t_R`` stops with ``driver
  BUFx7_ASAP7_75t_R is in none of the libraries read``.
* A copy of the top's constraints without ``set_driving_cell`` stops the
  measuring session with ``no set_driving_cell ... to replace``.
* The judge refuses a driver's tables without ``COMPARE_DRIVER``, and the
  set's own tables with it (``was measured with BUFx24_ASAP7_75t_R, not the
  constraints' driver``).

Not measured
------------

The spare base was not signed off in this run, and the flow's own timing
of its top misses setup at SS by 6.7 ps and hold at FF by 8.6 ps. The
figures rest on the base as the committed flow builds it, and will move
with another layout. The ECO top was not built here, so the inputs whose
nets the ECO changes were not compared, and neither were the tile's views,
whose inputs the top's own cells drive. The kit's inverters, the
``HB2xp67`` to ``HB4xp67`` delay cells and the LVT and SLVT buffers were
not tried as drivers.
