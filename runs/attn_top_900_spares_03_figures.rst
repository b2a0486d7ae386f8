Spare base run 03: the block's figures through a core reset
===========================================================

The sequencer's cycle count and load error, the block's figures, cross to
the APB side without a synchronizer and are taken at the ``pclk`` edge at
which the synchronized done first reads 1. The constraints bound each of the
33 paths to one core period and leave the skew between them free. Up to
release 1.2 a core reset clears the figures at its ``clk`` edge 4, so a
reset whose edge 4 comes in the last core period before that ``pclk`` edge
changes them while they are taken, and ``CYCLES`` can read a value that is
neither the block's nor 0 (design review D1). This run mends the spare base
of release 1.3, lays its top out again and signs it off. Releases 1.0, 1.1
and 1.2 keep the defect.

The mend
--------

The patch ``eco/release_1.3/base/attn_sequencer.patch`` changes the spare
top's copy of the sequencer in two ways (specification, section The block's
figures through a core reset):

* ``cycle_count`` and ``load_error`` lose their reset. A start clears them,
  and they change only while a block runs.
* ``busy`` falls two ``clk`` edges after done rises, where it fell one edge
  before.

The first alone would leave one case open. A core reset between the first
and second ``pclk`` edges after done clears the done and lets the core take
a new start at once. A start sampled at the second edge was accepted,
since the APB side had already seen ``busy`` low one period earlier, and
the core took it three ``clk`` edges later and began clearing and counting
the figures before the third edge took them. With ``busy`` two edges after
done, each flag's path bounded to one core period, the ``pclk`` edge that
first samples ``busy`` low has sampled the done as well, and the APB side
accepts a start two edges after that at the earliest: at or after the edge
that takes the figures.

How it was checked
------------------

The crossing was checked in three ways besides the argument above. None
simulates the skew between the 33 paths on the netlist.

* The spare top's bench (patch ``eco/release_1.3/base/attn_top_tb.patch``)
  adds to its core_reset run five blocks whose done a shortest core reset
  meets, at 0.106, 0.290, 0.770 and 1.434 ns before the ``pclk`` edge that
  takes the figures and 0.454 ns after it, and one start sampled at the
  second ``pclk`` edge after done with a core reset after the first. Each
  must end with ``DONE_PENDING`` and the block's own ``CYCLES``, and the
  start must be refused. The run passes in both simulators. In the
  sign-off, the fault ``figures_cleared_by_core_reset`` puts release 1.2's
  sequencer in the copy, and the same run fails::

      caught by bench:run/test=core_reset,seed=4: BENCH FAIL [ 29733.710 ns, clk cycle 26739] core reset 0.106 ns before the pclk edge that takes the figures: CYCLES 0, expected 8099 to 8099

  ``make attn_top_900_spares-bench-fault`` runs it in the other simulator
  on release 1.2's sequencer and passes only if ``CYCLES`` reads 0 where
  the block's count is due and the start in the window is answered without
  an error. Zero-delay simulation reads the cleared value as 0, never a mix
  of bits, so these cases show the reset's effect, not the crossing's.

* The crossing itself: ``make check-crossing`` runs a timing model of it,
  ``tests/crossing/attn_figures_crossing_tb.sv``, with the sequencer and the
  APB registers alone, a model of the load path, APB starts written blindly
  around each done, and 1 to 4 cycle core resets, most of them in the 40
  cycles around a done, with ``pclk`` at 10.007 ns so that its phase moves
  8 ps a cycle. At each capture edge it fails if any of the 33 bits changed
  in the core period before the edge or 50 ps after it, or if the value
  taken is neither the done's figures nor 0, and it fails unless it saw
  enough captures after a core reset and starts near a capture. With seed 1:

  =====================================================  ==============  ==============
  Figure                                                 Spare base      Release 1.2
  =====================================================  ==============  ==============
  Blocks (short, whole) and dones                        25,662 (25,046  25,652 (25,043
                                                         / 616), 20,000  / 609), 20,000
  Core resets, APB resets                                16,762, 180     16,727, 180
  Captures, with a core reset between done and capture   18,990, 7,839   18,918, 7,778
  Captures of value 0                                    0               7,751
  Starts accepted, within 3 ``pclk`` cycles up to a      25,860, 2,218   25,993, 3,013
  capture
  Least time from a figures change to a capture edge     20.015 ns       0.002 ns
  Least time from a capture edge to a figures change     2.223 ns        0.001 ns
  Violations: in the window, of value                    0, 0            481, 27
  Verdict                                                CROSSING PASS   CROSSING FAIL
  =====================================================  ==============  ==============

  ``make check-crossing-fault`` passes only on the failure of the release
  1.2 column. Seeds 2 to 6 gave no violation on the spare base and 504 to
  548 on release 1.2. The 2.223 ns after a capture is a start accepted at
  the capture edge itself after a reset cleared the done; the core takes it
  two core periods and a little later.

* The sign-off's crossings check finds the 33 qualified crossings of the
  figures listed, with no crossing unlisted, and the crossing's reason in
  ``signoff/attn_top_900_spares.toml`` now states the argument above. Its
  slack check times the 33 paths against their bound of one core period.

Not covered: the model's synchronizers resolve at once, so a late
resolution is not simulated, and the two-edge spacing of ``busy`` after
done rests on the argument and the paths' bound; a change of ``busy`` to
one edge after done would pass every simulation here. The model's load path
is compressed, one clock ratio is run, and scan mode and core and APB
resets together are not steered. The sign-off's mutant draw took no line of
the patch.

Layout and sign-off
-------------------

The spare top was laid out again from an empty build folder with ``make
attn_top_900_spares-final attn_top_900_spares-gds
attn_top_900_spares-picture`` on the sources of ``e839223``, with the
flow's scripts and settings of spare base run 01. The spare tile is
unchanged: its sources do not hold the sequencer, and its layout, rebuilt
the same way, signed off again with run 01's figures (SIGNOFF PASS, 29
checks, setup +29.1 ps at SS, hold +13.8 ps at FF, 59.40% of its rows).
Synthesis of the top gave 13,244 cells against 13,247, since the figures'
registers no longer take the core reset. The flow's final stage reads +39.4 ps of
setup at SS and -2.2 ps of hold at FF on the writeback inputs, against
-9.1 and -9.4 ps in run 01, and the spare check passes.

The sign-off command ran with ``--record`` on the layout at commit
``b39243d``, after a first run at ``dc91fa3`` on a layout of the same sources
that passed 31 checks with the same figures, before the fault was added and the
bench's race was mended (``excerpts/attn_top_900_spares_03_signoff.txt``).
A clean checkout of ``9966143`` lays the spare top out again with the same
final DEF and netlist digests::

    PASS  slack        36 of 36 items passed, 109 s
    PASS  faults       1 of 1 items passed, 87 s
    slack: setup/func/SS: 0.037198 ns (at least 0), wb_s_valid to u_writeback.u_gate_first.u_icg/ENA
    slack: hold/func/FF: 0.009925 ns (at least 0), s_axis_load_tdata[149] to u_load_path.beat_data[149]$_DFF_P_/D
    slack: setup/shift/SS: 0.66009 ns (at least 0), u_sequencer.load_error$_DFFE_PP_/QN to u_apb_regs.block_error$_DFFE_PP_/D
    crossings: qualified/u_sequencer.load_error: 33 crossings
    SIGNOFF PASS attn_tile_900_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS attn_top_900_spares: 32 passed; not applicable: antenna, record

The worst setup path in mode ``shift`` is the crossing itself, from
``load_error`` to ``block_error`` at +660 ps against its bound of one
functional core period.

The project's own checks, ``make check-900-spares``, pass 20 of 20 with
their faults, and ``make handoff-900-spares`` builds the base's sets with
every view within 1 ps of detailed timing or pessimistic in both modes at
SS, TT and FF (the largest, 1.0 ps on an early clock to output of
``wb_n_data[112]`` at TT) (``excerpts/attn_top_900_spares_03_checks.txt``).
``make handoff-900-spares-drivers``, run on a clean checkout of
``9966143`` whose rebuilt spare top has the final DEF and netlist digests of
the layout signed off here, finds the views at most 5.1 ps optimistic on
input hold under a stronger port driver (``BUFx5`` at SS, on
``s_axis_load_tdata[246]``), against the 7 ps that the integration notes
give (design review R47); spare base run 02 found 5.4 ps on an earlier
layout.

=============================================  ========================  ========================
Figure                                         Spare base run 01         Spare base run 03
=============================================  ========================  ========================
Setup, func, SS / TT / FF, top                 +8.5 / +112 / +164        +37.2 / +130 / +179
Hold, func, SS / TT / FF, top                  +20.6 / +13.3 / +6.0      +32.1 / +19.8 / +9.9
Setup, shift, SS / TT / FF, top                +648 / +788 / +865        +660 / +796 / +868
Flat timing, func, setup SS / hold FF          +1.0 / +6.0               +29.1 / +9.9
Flat, inside the tiles, setup SS / hold FF     +29.1 / +13.8             +29.1 / +13.8
Flat, inside the tiles, router's delay, SS     +2.6                      +2.6
Hold repair cells in the top                   2,550 + 224 on the        2,696 + 376 on the
                                               routed wires              routed wires
Vt mix, top (RVT / LVT / SLVT)                 89.1 / 8.6 / 2.3%         90.1 / 4.8 / 5.1%
Cells, top's own, synthesized / placed         13,247 / 25,486           13,244 / 25,399
Cell area, top's own                           3,858 um2                 3,877 um2
Utilization, top's region                      52.0%                     52.1%
Clock skew over flip-flops, top, SS / FF       76.7 / 33.8 ps            78.4 / 42.3 ps
Insertion delay over flip-flops, top, SS       464 to 540 ps             472 to 551 ps
Static drop, top, VDD / VSS                    2.16 / 2.11% of 2.5%      2.17 / 2.11% of 2.5%
Leakage at TT, top's own                       10.83 uW                  17.85 uW
Workload power of the block                    215.7 mW                  215.9 mW
Block time, first load beat to ``irq_done``    7,190 cycles              7,190 cycles
=============================================  ========================  ========================

The new layout has more setup margin at the top: the flow's repair on the
global routes, which had left the writeback inputs short in run 01, now
closes them with slack to spare, and hold at FF is +9.9 ps against +6.0.
It took more SLVT cells (5.1% against 2.3%), and the top's own leakage rose
by 7.0 uW, 0.6% of the block's. Power, drop and energy rest on the SRAMs'
typical view and the assumed SRAM power, so they are estimates.

.. figure:: ../doc/figures/attn_top_900_spares_final.png
   :width: 100%

   The spare top of this run, as ``make attn_top_900_spares-picture`` draws
   it, with each spare group as a white square and each spare flip-flop as
   a cyan circle.
