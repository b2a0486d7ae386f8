ECO run 01: release 1.1
=======================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
``249f41c`` in 156 minutes on 15 cores. It rebuilt the tile and the
top of release 1.0, made the release 1.1 ECO on the routed top
(``make attn_top_eco-all``), ran the sign-off command on the tile, the top
and the ECO top, the project's own checks on the 1.0 top and on the ECO top,
and ``make handoff`` with the ECO top's set
(``excerpts/attn_top_eco_01_signoff.txt``)::

    SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS attn_top: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS attn_top_eco: 32 passed; not applicable: antenna, record
    === own-checks passed in 945 s
    === eco-checks passed in 568 s
    === handoff passed in 38 s

The rebuilt tile and top have the digests of release 1.0, which the ECO's
first stage checks (``eco/release_1.0.sha256``), and their sign-off figures
equal those of tile run 07 and top run 12 but for the simulator's run time.
A copy of the top's DEF with one byte changed fails the digest check.

The change
----------

The resynthesized patched top has 13,265 cells where 1.0's synthesis had
13,249. Simulating the 1.0 final netlist and the new one side by side on
65,536 vectors, with ``scan_mode`` free, found one new register and two
whose next state differs (``excerpts/attn_top_eco_01_derive.txt``)::

    eco: new register reg:u_apb_regs.err_irq_enable$_DFF_P_/D
    eco: changed reg:u_apb_regs.apb_prdata[2]$_DFFE_PP_/D
    eco: changed reg:u_apb_regs.irq_done$_DFF_P_/D
    eco: u_apb_regs.err_irq_enable$_DFF_P_ D: 4 cells added (copy at the root)
    eco: u_apb_regs.apb_prdata[2]$_DFFE_PP_ D: 2 cells added (cover at the root)
    eco: u_apb_regs.irq_done$_DFF_P_ D: 1 cells added (cover at the root)
    eco: 1 registers, 6 logic cells, 1 port buffers, 2 register inputs moved

The copy of the synthesized cone of ``irq_done`` would have taken one cell
too, but the widened form keeps the old next state in use, so no 1.0 cell
is left without a load. A first derivation with ``scan_mode`` held at 0
reused ``apb_held_n`` as the new register's reset qualifier, which equals
the right net only in functional mode (design review R33); with
``scan_mode`` free it takes the same net as ``IRQ_EN``.

The eight cells stand at x 32.2 to 46.3 um and y 136.1 to 138.0 um, four of
them in the rectangle of the load-control placement region, which holds no
group in the final database. No site under another net's wire on M1, V1 or
M2 was taken. An earlier trial that allowed those sites and let the
detailed router move other nets rerouted 27 nets, five of them unchanged
neighbours such as ``s_axis_load_tdata[70]`` (design review R31). Held fixed
within 10 um of the change, 2,032 nets kept their wires, and the router
left no violation on the 22 changed nets. A comparison of the two DEFs
finds wiring changes on exactly the 22 nets whose pins changed.

.. figure:: ../doc/figures/attn_top_eco.png

   The new cells (green) and the changed nets (yellow) in the spine beside
   the APB registers, x 30 to 62 um. The route of ``apb_pwdata[2]`` leaves
   the picture to the north.

Before and after
----------------

==========================================  ===================  ===================
Figure                                      Top run 12 (1.0)     ECO run 01 (1.1)
==========================================  ===================  ===================
Cells added / moved / removed / resized     --                   8 / 0 / 0 / 0
Nets routed again                           --                   22
Top's placed cells                          25,361               25,369
Top's cell area                             3,877.4 um2          3,878.6 um2
Setup, func, SS / FF                        +32.7 / +283.5 ps    +31.8 / +283.4 ps
Hold, func, SS / FF                         +37.4 / +12.3 ps     +37.4 / +12.3 ps
Setup, shift, SS / FF                       +766.4 / +995.6 ps   +766.4 / +995.6 ps
Hold, shift, SS / FF                        +37.4 / +12.3 ps     +37.4 / +12.3 ps
Flat timing, func, setup SS / hold FF       +5.9 / +11.7 ps      +5.9 / +11.7 ps
Flat timing, shift, setup SS / hold FF      +755.2 / +11.7 ps    +755.2 / +11.7 ps
Workload power, tiles counted               186.8 mW             186.8 mW
Static drop, VDD / VSS (2% share)           1.86 / 1.81%         1.86 / 1.81%
Leakage of the top at SS, SRAMs included    1,036.85 uW          1,036.85 uW
Top's own leakage at TT                     4.97 uW              4.97 uW
Top's Vt mix, RVT / LVT / SLVT              97.6 / 2.3 / 0.0%    97.6 / 2.3 / 0.0%
Scan chain 16                               78, not inverting    79, inverting
Coverage, lines / branches                  96.3 / 93.8%         96.3 / 93.8%
Mutants caught, of 30 / of 20 in control    29 / 19              29 / 19
==========================================  ===================  ===================

The ECO's goals passed (cells added 8 of at most 8, nets routed again 22
of at most 22, none moved, removed or resized), and so did its fault, which
moves the new register's reset to ``apb_held_n`` and fails equivalence. The
1.1 leakage at SS is 1.2 nW above 1.0's, and the drop and the workload
power did not move in the figures given.

Setup at SS fell by 0.9 ps on the worst path, ``u_sequencer.cycle_count[30]``
in the ``clk`` domain, which the change does not touch. The path lies in the
spine beside the new wires, and the extracted coupling to them moves its
arrival by 1.4 ps. Every path through a new cell has at least 135 ps of
setup slack at SS and 35 ps of hold slack at FF in the flow's own timing.
The new register's clock comes from ``clknet_leaf_1_pclk``, the leaf of its
scan neighbours ``irq_enable`` and ``done_pending``, and its scan enable from
their branch ``net5471``. The scan enable path to the APB registers' scan
pins lost 11.8 ps of its 135 ps of slack to the longer branch.

Masks
-----

The layers that differ between the 1.0 and the 1.1 GDS
(``excerpts/attn_top_eco_01_layers.txt``) are every front-end layer (well,
fin, gate, gate cut, active, the n and p selects, SDT, LIG, LISD and V0),
the LVT implant where LVT fill gave way, M1 to M7 and V1 to V6. All of them
change only within x 31.1 to 48.4 um and y 134.2 to 144.1 um, but for M5,
V5 and M6, which also carry the route of ``apb_pwdata[2]`` from its pin at
y 274.7 um, and V6 and M7 up to y 227.7 um. V7, M8, V8, M9 and the SLVT
implant are unchanged.

Own checks and views
--------------------

On the ECO top, the scan check shifted every chain, chain 16 with 79
flip-flops and inverting; the four-state check of the patched RTL and its
fault passed; flat timing met setup and hold in both modes at SS and FF;
the clock check read the same insertion delays and skew as on 1.0, since
it times ``clk`` alone; and the Vt check passed. The 1.0 top's own checks,
sixteen with their faults, passed on the same build
(``excerpts/attn_top_eco_01_own_checks.txt``).

``make handoff`` built the ECO top's set beside the tile's and compared
every view with detailed timing in both modes at SS, TT and FF
(``excerpts/attn_top_eco_01_views.txt``). The reset arcs are now
pessimistic by about 2 ps, and the shift-mode views exist. The top's data
inputs stay optimistic on hold by up to 21.7 ps at SS, within the 25 ps
that the integration notes tell you to keep. ``apb_pwdata[2]`` has arcs of
its own, pessimistic on setup by 8.9 ps at SS and optimistic on hold by
9.5 ps.

Not checked
-----------

The equivalence checker gave no answer on the ECO top (tools' notes), so
the sign-off command's equivalence and RTL checks alone prove the ECO
netlist. The sign-off DRC checks a fifth of the die's 10 um windows, drawn
at random, so it may not have looked at the changed area. There the
detailed router reported no violation, and the routing check covers every
net of the die. The mutants that the sign-off check drew land on no line of
the change; eight hand-made mutants of the new lines were each caught by
the registers or reset runs, outside the sign-off check.
