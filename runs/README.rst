Runs
====

Each row is a run that decided something. WNS and TNS are setup at SS, hold
is the worst hold slack at FF, overflow is global routing's, DRC counts the
router's violations (or the sign-off deck's markers where the run is a
sign-off run), and area is the level's standard-cell area without taps and
fill. "Flow" figures come from the flow's own timing, "sign-off" figures
from the sign-off command. A dash means that the run did not measure it.

=============================================  =======  ===============  =========  =====  =========  ========  =====  ==========
Record                                         Level    Stage reached    WNS (ps)   TNS    Hold (ps)  Overflow  DRC    Area (um2)
=============================================  =======  ===============  =========  =====  =========  ========  =====  ==========
`attn_tile_00_first_placement.rst`_            tile     placement        +75.7      0      --         0         --     3,817
`attn_tile_01_routed_hold.rst`_                tile     GDS (flow)       +35.5      0      +11.6      0         0      4,580
`attn_tile_02_layout_signoff.rst`_             tile     sign-off         +43.2      0      +11.5      0         0      4,580
`attn_tile_03_outline.rst`_                    tile     GDS (flow)       +37.1      0      +7.4       0         0      4,613
`attn_tile_04_frozen_signoff.rst`_             tile     sign-off PASS    +45.2      0      +7.1       0         0      4,613
`attn_tile_05_clean_checkout.rst`_             tile     sign-off PASS    +45.2      0      +7.1       0         0      4,613
`attn_tile_06_hold_margin.rst`_                tile     sign-off PASS    +44.9      0      +11.5      0         0      4,633
`attn_tile_07_leakage.rst`_                    tile     sign-off PASS    +20.3      0      +11.5      0         0      4,633
`attn_top_01_placement.rst`_                   top      placement        +117.2     0      --         0         --     3,448
`attn_top_02_clock_tree.rst`_                  top      clock tree       --         --     --         --        --     --
`attn_top_03_routing.rst`_                     top      GDS (flow)       +89.1      0      +11.3      0         0      3,934
`attn_top_04_signoff.rst`_                     top      sign-off         +83.5      0      +9.2       0         0      4,065
`attn_top_05_frozen_signoff.rst`_              top      sign-off         +70.7      0      +10.9      0         0      4,109
`attn_top_06_flat_margin.rst`_                 top      GDS (flow)       +134.7     0      +4.2       0         0      --
`attn_top_07_reset_trial.rst`_                 top      sign-off         +106.8     0      +11.0      0         0      4,218
`attn_top_08_release.rst`_                     top      sign-off PASS    +91.2      0      +10.7      0         0      4,127
`attn_top_09_flat_parasitics.rst`_             top      GDS (flow)       +128.4     0      +10.8      0         0      --
`attn_top_10_ir_trace.rst`_                    top      power and drop   --         --     --         --        --     --
`attn_top_11_clock_trunk.rst`_                 top      sign-off slack   +32.7      0      +12.3      0         --     --
`attn_top_12_release.rst`_                     top      sign-off PASS    +32.7      0      +12.3      0         0      3,877
`attn_top_eco_01_release.rst`_                 ECO top  sign-off PASS    +31.8      0      +12.3      0         0      3,879
`attn_top_900_01_first_reading.rst`_           900      GDS (flow)       -56.4      -401   +10.4      0         0      --
`attn_top_900_02_closure.rst`_                 top 900  GDS (flow)       +12.1      0      +10.6      0         0      --
`attn_top_900_03_drop.rst`_                    900      power and drop   --         --     --         --        --     --
`attn_top_900_04_recovery.rst`_                900      leakage (flow)   +33.6      0      --         --        --     --
`attn_top_900_05_views.rst`_                   top 900  hand-off views   --         --     --         --        --     --
`attn_top_900_06_instance_timing.rst`_         900      flat timing      +20.3      0      +11.5      --        --     --
`attn_top_900_07_release.rst`_                 top 900  sign-off PASS    +13.3      0      +12.3      0         0      3,950
`attn_top_900_spares_01_base.rst`_             spares   sign-off PASS    +8.5       0      +6.0       0         0      3,858
`attn_top_900_eco_01_function.rst`_            ECO 900  function         --         --     --         --        --     --
`attn_top_900_eco_02_mapping.rst`_             ECO 900  spare mapping    --         --     --         --        --     --
`attn_top_900_eco_03_function_v3.rst`_         ECO 900  function         --         --     --         --        --     --
`attn_top_900_eco_04_layout.rst`_              ECO 900  sign-off FAIL    --         --     --         --        --     --
`attn_top_900_eco_05_presetn_view.rst`_        ECO 900  hand-off views   --         --     --         --        --     --
`attn_top_900_spares_02_drivers.rst`_          spares   hand-off views   --         --     --         --        --     --
`attn_top_13_unread_inputs.rst`_               top      sign-off PASS    +32.7      0      +12.3      0         0      3,877
`attn_top_900_spares_03_figures.rst`_          spares   sign-off PASS    +37.2      0      +9.9       0         0      3,877
`attn_top_900_spares_04_make_signoff.rst`_     spares   sign-off PASS    +37.2      0      +9.9       0         0      3,877
=============================================  =======  ===============  =========  =====  =========  ========  =====  ==========

.. _attn_tile_00_first_placement.rst: attn_tile_00_first_placement.rst
.. _attn_tile_01_routed_hold.rst: attn_tile_01_routed_hold.rst
.. _attn_tile_02_layout_signoff.rst: attn_tile_02_layout_signoff.rst
.. _attn_tile_03_outline.rst: attn_tile_03_outline.rst
.. _attn_tile_04_frozen_signoff.rst: attn_tile_04_frozen_signoff.rst
.. _attn_tile_05_clean_checkout.rst: attn_tile_05_clean_checkout.rst
.. _attn_tile_06_hold_margin.rst: attn_tile_06_hold_margin.rst
.. _attn_tile_07_leakage.rst: attn_tile_07_leakage.rst
.. _attn_top_01_placement.rst: attn_top_01_placement.rst
.. _attn_top_02_clock_tree.rst: attn_top_02_clock_tree.rst
.. _attn_top_03_routing.rst: attn_top_03_routing.rst
.. _attn_top_04_signoff.rst: attn_top_04_signoff.rst
.. _attn_top_05_frozen_signoff.rst: attn_top_05_frozen_signoff.rst
.. _attn_top_06_flat_margin.rst: attn_top_06_flat_margin.rst
.. _attn_top_07_reset_trial.rst: attn_top_07_reset_trial.rst
.. _attn_top_08_release.rst: attn_top_08_release.rst
.. _attn_top_09_flat_parasitics.rst: attn_top_09_flat_parasitics.rst
.. _attn_top_10_ir_trace.rst: attn_top_10_ir_trace.rst
.. _attn_top_11_clock_trunk.rst: attn_top_11_clock_trunk.rst
.. _attn_top_12_release.rst: attn_top_12_release.rst
.. _attn_top_eco_01_release.rst: attn_top_eco_01_release.rst
.. _attn_top_900_01_first_reading.rst: attn_top_900_01_first_reading.rst
.. _attn_top_900_02_closure.rst: attn_top_900_02_closure.rst
.. _attn_top_900_03_drop.rst: attn_top_900_03_drop.rst
.. _attn_top_900_04_recovery.rst: attn_top_900_04_recovery.rst
.. _attn_top_900_05_views.rst: attn_top_900_05_views.rst
.. _attn_top_900_06_instance_timing.rst: attn_top_900_06_instance_timing.rst
.. _attn_top_900_07_release.rst: attn_top_900_07_release.rst
.. _attn_top_900_spares_01_base.rst: attn_top_900_spares_01_base.rst
.. _attn_top_900_eco_01_function.rst: attn_top_900_eco_01_function.rst
.. _attn_top_900_eco_02_mapping.rst: attn_top_900_eco_02_mapping.rst
.. _attn_top_900_eco_03_function_v3.rst: attn_top_900_eco_03_function_v3.rst
.. _attn_top_900_eco_04_layout.rst: attn_top_900_eco_04_layout.rst
.. _attn_top_900_eco_05_presetn_view.rst: attn_top_900_eco_05_presetn_view.rst
.. _attn_top_900_spares_02_drivers.rst: attn_top_900_spares_02_drivers.rst
.. _attn_top_13_unread_inputs.rst: attn_top_13_unread_inputs.rst
.. _attn_top_900_spares_03_figures.rst: attn_top_900_spares_03_figures.rst
.. _attn_top_900_spares_04_make_signoff.rst: attn_top_900_spares_04_make_signoff.rst

The area of run 00 is the synthesized netlist's. Run 02 was made on the flow
of the commit that took the tile to GDS, before the constraint on
``tile_id`` lost its exception; run 03 is the frozen outline, and run 04 its
sign-off run, which passed. Run 04 passed slack at every corner in both
modes but failed on configuration, one simulation assertion and the runs
that the levels and record checks need, as its record says.
Run 05 is the top on the frozen outline. Its hold figure is the sign-off
command's; flat timing across both levels reads -13.8 ps at FF on the
tile-to-collector paths, and run 06, with a larger margin in the layout
flow, -10.6 ps in func mode and -2.2 ps in shift mode; that miss stays open.
Run 07 is the first ``make signoff`` from a clean checkout, on the new
resets; flat timing passed there for the first time, and its sign-off run
failed on crossings and slew, which run 08 mends. Run 08 and tile run 06
are the release runs, made with ``--record`` on a clean checkout.
Run 09 is the top on the first flat check that read the tiles' parasitics,
with the layout flow's tile-view derate and input hold shift taken out; it
was not signed off. Run 10 measured only the power and drop of two layouts.
Run 11 is the clock trunk; its figures are sign-off's slack check on the
last trial. Run 12 and tile run 07 are release 1.0, made with ``--record``
on a clean checkout of ``64bff2c``.
ECO run 01 is release 1.1, made with ``--record`` on a clean checkout of
``249f41c``: the tile and the top of release 1.0 rebuilt with their
digests and figures, and the ECO of the error interrupt on the routed top.
Spare base run 01 is the 900 MHz grade with its spare cells, both levels
laid out and signed off with ``--record``, the grade's own checks passed on
them, and releases 1.0 to 1.2 rebuilt with their digests; its figures are
the spare top's, with the tile's in its record.
ECO 900 run 01 is the function of release 1.3 on its patched RTL: bench,
coverage and mutants of the sign-off configuration ``attn_top_900_eco``,
before the ECO's layout. ECO 900 run 02 maps that change onto the spare
top's spares and stops before the first layout edit. ECO 900 run 03 is the
function again after the change came to count a loss at the third idle
edge (design review V3), so run 02's mapping is of the earlier RTL.
ECO 900 run 04 lays the change out on the closed spare top and signs it
off: the frozen check passed with V4 to M9 held and no cell added, moved,
removed or resized, and the run failed on the spare top's own slew, a spare
on an input port's net and the read of ``RESET_ERR``, which the derivation
had missed. It stopped during DRC, before writing its report, when its
checkout was removed, so the table gives no figures and its DRC has no
verdict. ECO 900 run 05 found why run 04's shift views were optimistic on
``presetn`` and mended the views, without a layout.
Spare base run 02 compares the spare top's views with detailed timing
under every stronger buffer of the kit as the port driver, in both modes
at SS, TT and FF, on a build of the spare base that was not signed off.
Top run 13 is the release 1.0 top signed off again, after its unread-input
allowance was narrowed to the bits that its RTL leaves unread.
Spare base run 03 is the spare top laid out again with the sequencer that
keeps the block's figures through a core reset, signed off with ``--record``
and a fault that plants release 1.2's sequencer, with the own checks, the
figures checks and the base's hand-off set; its figures are the spare top's.
