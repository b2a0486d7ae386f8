===========================
Sorsogon-ATTN design review
===========================

The architecture plan was reviewed before any design work, apart from its
writing and with the statement of work and the plan as the only inputs. Each reading looked for one kind of failure: ordinary operation,
limits with errors and mode changes, and the budgets. The review worked
concrete cases through the plan, recomputed its area, pin and timing budgets,
and kept only faults that a failing case could show. The plan was then fixed,
and the specification carries every fix. A later change to the architecture
goes through the same review and adds rows here. The release 1.1 change and
its ECO plan were reviewed in the same way, with the statement of work,
before the ECO's layout script was written, and gave rows R30 to R43. The
plan of the 900 MHz speed grade was reviewed with the statement of work,
the grade's limits and the documents and run records of the 800 MHz design,
before any work on the grade, and gave rows G1 to G5. The grade's
constraints, its closure plan and closure, its power grid plan, the fix of
its views and the check of the tile's instance timing were then reviewed
again, by a reading apart from that work, before the release layout, and
gave rows R44 to R53. The plan of release 1.3, a spare-cell base and a
metal-only ECO, was reviewed with the statement of work before any work on
it and gave rows S1 to S5. The spare rule, the function change with its
bench cases, and the ECO stage with its mapping rule were then read by a
reviewer apart from that work, with the statement of work, before the first
ECO layout, and gave rows V1 to V6. Rows D1 and D2 are defects found in the released
design after release 1.2, and row D3 one found in its build, each with its
mend and the test or run that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At FF a hub register launches an SRAM address bit about 38 ps after
       its clock. With the SRAM clock 60 ps later, the pin needs hold until
       60 + 55 + 10 = 125 ps, so each of the 1,104 SRAM inputs misses by about
       85 ps and needs hold buffers in the SRAM channels.
     - High
     - The SRAM clock pins hang on a branch about 60 ps earlier than the hub
       registers that drive them. Input hold passes without delay cells, and
       the read path gains the 60 ps.
     - Top sign-off and flat timing: hold slack at the SRAM inputs at FF and
       the hub hold-buffer count, recorded in the run records
   * - R2
     - During the K load ``rst_n`` falls 0.3 ns after edge n. The registered
       ``s_axis_load_tready`` still drives 1 at edge n+1, the source retires a
       beat, and the input register resets instead of taking it.
       ``m_axis_pds_tvalid`` under ``rst_n`` and ``apb_pready`` under
       ``presetn`` fail the same way.
     - High
     - The three handshake ports are registers that the reset synchronizer
       clears one edge ahead of the logic behind them, with no gate after
       them (see R9). The specification gives the edges that each part takes
       to enter and leave reset.
     - Top bench, runs core_reset and apb_reset: each reset alone in
       mid-traffic at a random phase, no handshake after the reset is
       asserted, and an access in the first cycle after the reset ends
   * - R3
     - The vector unit sends a writeback beat every cycle and ``rst_n`` alone
       is low for 10 cycles. The two valid stages are cleared and held, and
       about 12 beats vanish, because the bus has no ready.
     - High
     - The writeback stages have no reset. Their valid stages empty two cycles
       after ``wb_s_valid`` is driven low.
     - Top bench, run writeback: continuous traffic through a core reset,
       every ``wb_s`` beat unchanged on ``wb_n`` two cycles later
   * - R4
     - With ``presetn`` high and ``rst_n`` low, a write of the start bit
       completes without error, the crossing into the reset core drops it,
       and software waits for ``irq_done`` forever. A start written as the
       core leaves reset is seen or missed depending on the clocks' phase.
     - Medium
     - A core-ready flag crosses into the APB domain. A start written while
       it reads 0 ends with ``apb_pslverr`` and is dropped, and an accepted
       start is a level held until the core takes it.
     - Top bench, run core_reset: start while the core is in reset (error, no
       block) and in the first APB cycle after ``rst_n`` is released (exactly
       one block). Top bench, run registers: start while busy.
   * - R5
     - With q[0] = -2\ :sup:`80` and k[0] = 2\ :sup:`80` the first score is
       -inf. With m = -inf the update forms exp(-inf - (-inf)) = exp(NaN), so
       l, the LSE and every P and dS of the row become NaN.
     - Medium
     - A key with a score of -inf leaves m and l unchanged, and a row with no
       finite score gets LSE = -inf with P and dS zero. Scaling by 1/8 leaves
       zero, infinity and NaN alone.
     - Model tests (``tests/model``, -inf scores on key 0, on key 127 and on
       every key of a row). Tile bench, run special. Top bench, run special.
   * - R6
     - After pass one's last K word the bus is idle, so tiles that advance
       only on bus words never finish the LSE. Tile 15's D collides with key
       0's score after 512 idle cycles, key 127's dS is never formed and
       ``irq_done`` never rises.
     - High
     - A valid bus word loads only the word or row registers. Everything
       behind them runs every cycle in fixed-length sequences that opcodes
       start.
     - Top bench, run workload (several blocks with their idle bus gaps) and
       run throttle (the gaps moved by a throttled load stream). Tile bench,
       run gaps.
   * - R7
     - With q = k and elements 0, 8 and 24 at 1, 2\ :sup:`-12` and
       2\ :sup:`-12`, four lanes add the products in turn and round to 1.0
       twice, while eight lanes give 1 + 2\ :sup:`-23`. The score differs in
       its last bit.
     - Medium
     - Sixteen partial sums indexed by element mod 16, each in ascending
       order, meet in one fixed tree whatever the lane count.
     - Model test (``tests/model``, the lane test): dot products identical
       for 2, 4 and 8 lanes on random and rounding-tie vectors. The
       testbenches' vectors at the chosen lane count.
   * - R8
     - A 570 x 285 um block less sixteen 55 x 135 um tiles leaves
       43,650 um\ :sup:`2`. The 11,236 um\ :sup:`2` of SRAMs and about
       3,000 um\ :sup:`2` of top cells fill it to about 33% against the 52%
       target.
     - Medium
     - The hub is only as wide as one group of four macros and its two pin
       channels, about 80 um. Tiles of about 57 x 129 um give a block of about
       540 x 270 um, and the outline is fixed at RTL freeze from measured
       areas.
     - The floorplan check script on the placed top, with the outline's
       derivation in the specification

Second reading
==============

A second reading of the plan, after the RTL freeze, worked five more cases
through it. Each held for the plan as written. The table gives the design's
answer and the test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9
     - ``rst_n`` falls in mid-traffic at an arbitrary point of the cycle. A
       gate after the port register passes that edge straight to
       ``s_axis_load_tready``, and a neighbour that samples it near its own
       edge may skip or repeat a beat or go metastable. ``m_axis_pds_tvalid``
       and ``apb_pready`` behave alike. Neither static timing nor an RTL run
       shows it.
     - High
     - Both reset synchronizers take assertion as well as release to their
       clock. The synchronizer output clears the three port registers one
       edge ahead of the logic behind them, and the ports come straight from
       those registers, so they change only at a clock edge.
     - Top bench: a monitor in every run that the three handshake outputs
       change only at their clock's rising edge, and runs core_reset and
       apb_reset with each reset at a random phase in mid-traffic and the
       edge counts of the specification
   * - R10
     - A core reset cuts a block after 600 of its 1,216 load beats while the
       source runs on. The next block takes the old block's beats 600 to
       1,215 as its first, and every later block stays shifted with no error.
     - High
     - The block checks ``tlast`` against its own beat count, so the cut
       block's ``tlast`` ends the next block early with
       ``STATUS.LOAD_ERR`` and no P/dS beat. The specification requires
       the source and the sink to be reset or flushed with the core.
     - Top bench: a core reset in the load with the source left running,
       then a block that must end with ``LOAD_ERR``, then a flushed source
       and a block with exact results
   * - R11
     - A start is pending, or the core has just taken it, when ``rst_n``
       falls. The APB side keeps ``START`` at 1, so the core starts a block
       after the reset that the reset should have stopped. A start written
       just after ``rst_n`` falls completes without error and runs as well.
     - High
     - A core flag ``core_ready`` is cleared in reset and set only once the
       core has seen ``START`` at 0. It crosses to ``STATUS.CORE_READY``, and
       while the APB side reads it as 0 it clears ``START`` and refuses
       starts with ``apb_pslverr``.
     - Top bench: starts at a sweep of delays around a core reset, none of
       which may run a block afterwards, and a start in the first APB cycle
       after the reset ends, which is refused
   * - R12
     - ``presetn`` alone is asserted during a block with a setting other than
       its reset value. If the core read the setting across the crossing, it
       would finish the block with the reset value.
     - Medium
     - The core reads no setting from the APB side. ``START`` is the only
       control that crosses, and ``IRQ_EN`` acts on the ``pclk`` side only.
     - Top bench: ``presetn`` alone in pass two with ``IRQ_EN`` set, and
       exact results, ``DONE_PENDING`` and a low ``irq_done`` afterwards
   * - R13
     - Every score of a row is +inf, or some are NaN. No score is finite, so
       the zero rule would give P and dS of zero, while IEEE 754 gives NaN
       from +inf - (+inf) or from the NaN itself.
     - Medium
     - The zero rule covers only a row whose every score is -inf, detected
       as LSE = -inf. Every other special value follows IEEE 754.
     - Model tests and tile bench, run special: rows of all +inf, all NaN,
       NaN then -inf, and -inf with one +inf

Closure reading
===============

A reading of the closed layouts asked of every margin in the constraints and
settings which measured figure justifies it. Each row gives the case that
the margin hid or made up for, the fix at its cause, and the run that shows
it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - Flat timing reads the sixteen tile SPEFs at their instances in the
       installed OpenSTA, which attaches none of them and says nothing. The
       check then times every net inside the tiles as a bare pin: hold
       inside the tiles falls to +0.4 ps at FF, setup rises to +96.2 ps at
       SS, and the tiles' result registers launch about 33 ps early. Every
       figure that rests on it is wrong, and nothing shows it.
     - High
     - The check times one corner a session in the layout tool's timer,
       reports every level's annotation, and fails on a driver with loads
       and no parasitics. Flat timing of a tile path now equals the tile's
       own within 0.1 ps.
     - check-flat, with its fault of a tile SPEF missing a tenth of its
       nets (top run 09)
   * - R15
     - The layout flow took 60% off the tile views' early delays, because
       the flat check of R14 found the views 33 ps optimistic on hold at the
       collector. The views are hand-off views, and the derate hid a fault
       of the check while it added hold cells at every tile boundary.
     - Medium
     - The derate is gone. The views lie within 2.2 ps of flat timing at
       SS, 1.6 at TT and 1.0 at FF on every register path through a tile
       pin, and err pessimistic elsewhere.
     - check-tile-views at SS, TT and FF, with its fault of the SS view
       timed at FF (top run 09)
   * - R16
     - The layout flow repaired every core input's hold against an arrival
       30 ps before its budget, because the flat check of R14 counted the
       budgets from a mean clock arrival that the bare tile trees pulled
       early.
     - Low
     - The shift is gone. With the tiles annotated, flat timing gives the
       core inputs 16 ps more hold slack than timing with the views.
     - check-flat and the top's sign-off (top run 09)
   * - R17
     - The tree builder clocked the top's sinks from 318 to 503 ps at SS,
       with 185 ps of skew, and hold repair added 7,353 cells, a quarter of
       the top's cells, most on scan hops and tile boundaries.
     - Medium
     - A trunk from the ``clk`` pin along the spine with taps for the tile
       pairs, the hub and the spine registers, described in the
       specification's clocking section.
     - Top clock tree record (top run 11)
   * - R18
     - The top's static drop rose from 1.23% to 1.87% of its 2% share
       between two runs with the same grid. The sign-off command counts the
       tiles' power only after a whole tile run in the same build, and
       earlier top runs counted the tiles at zero.
     - Medium
     - None needed in the grid. The specification states that the tile's
       whole sign-off runs before the top's power and drop checks, which
       make signoff does. Tile and top together drop 1.99% on VDD and 1.95%
       on VSS, within the 3% a rail.
     - Power and drop checks of both layouts with and without the tiles
       counted (top run 10)

Clock tree reading
==================

The clock tree of R17 changed the clocking plan, so the specification's
clocking section was read again apart from its writing, with the statement
of work and the specification as the only inputs. The reading recomputed
the hold budgets at FF from the plan's mean arrivals and found seven cases.
Where a layout figure answers a case, the table gives it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - A branch register is clocked at about 290 ps at FF and the tile's
       word registers at about 307 ps. Over the shortest wire, about 10 um,
       hold into the word register has 1.7 ps less the register's hold
       time on mean arrivals, and the tile's own repair sees a 300 ps input
       delay and adds nothing.
     - Medium
     - None needed in the plan. Hold repair at the top times the tile views'
       hold arcs, which carry the tile's own input path. Flat timing reads
       hold into every tile at +47.7 ps or more at FF.
     - check-flat, func and shift at FF (top run 12)
   * - R20
     - The first writeback stage sits one delay buffer early (mean 273 ps
       at FF) and the second on a normal tap (about 290 ps), with no logic
       between them. Hold has 4.9 ps less the hold time on means, and the
       513 paths need hold cells that the plan does not count.
     - Medium
     - None in the plan. Hold repair on the routes fixes these paths and
       counts its cells with the others (3,267 in all).
     - Top sign-off, hold at FF (top run 12)
   * - R21
     - The SRAM input hold of R1 is worked on mean arrivals without the 5%
       derates. With them, a hub register 15 ps early has no slack, and
       the top's earliest register at FF would miss by 8.7 ps.
     - Medium
     - The specification now gives both: the mean-arrival derivation and
       the clock check, which times every SRAM input with the derates on
       its own driving register.
     - check-clocks: worst of 1,104 inputs +49.9 ps at FF, no delay cell
       (top run 12)
   * - R22
     - The SRAM lead is about 140 ps at SS, not 60 ps, so the inputs give up
       140 ps of setup at SS and the read path's hold changes by as much.
     - Low
     - The specification states the lead at each corner (58.4 ps at FF,
       139.4 ps at SS) and that it is set at FF.
     - check-clocks (top run 12); the read path's hold is in the top's
       sign-off, an estimate on the SRAMs' typical view
   * - R23
     - The clock gate copies are raw kit cells that the RTL does not hold,
       which contradicts the rule that every clock gate is an
       ``attn_clock_gate``, and the equivalence proof in CI runs before
       the tree stage that adds them.
     - Medium
     - The specification states that the copies exist only in the layout,
       on the same enable and test nets. The sign-off command's equivalence
       and RTL checks prove every register's clock in the final netlist
       equal to the RTL's.
     - Top sign-off, checks equiv and rtl (top run 12)
   * - R24
     - The floorplan places the output buffer in the hub, while the
       clocking section spreads each entry over 236 um of spine.
     - Low
     - The clocking section now says that placement spreads each entry's
       registers from the hub along the spine.
     - Specification, clocking
   * - R25
     - The table of arrivals reaches 311 ps at FF among the top's
       registers, later than the tiles' 307 ps, against the rule of 10 ps
       before the tiles. For a collector first register that late, hold
       from the tile results would fall from +10 to -4 ps.
     - Low
     - None in the plan. The balance rule sets the taps' mean, and single
       registers below a tap spread around it. Hold repair on the routes
       covers the paths that need it.
     - Top sign-off and check-flat, hold at FF (top run 12); check-clocks
       reports the worst hold skew, tile 6 to the collector, -42.8 ps at FF

Surviving mutants
=================

The sign-off mutants check draws the same mutants on every run, so each
survivor of the closure's runs was worked through by hand. Two are now
caught, and five are proved equal to the design under the bus rules.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R26
     - Top mutants 8 (the logarithm's cubic-term operand in tile 10) and 27
       (a bit of the logarithm table in tile 5) move a row's LSE by 8 to 40
       units of 2\ :sup:`-30`, which no random block carried into a BF16 P.
     - Medium
     - Two generated blocks place every tile's logarithm sum 1 to 7 units
       below or above a rounding midpoint.
     - Top bench, run special (blocks ``block_lse_below`` and
       ``block_lse_above``), which fails on either mutant
   * - R27
     - Tile mutant 10 (the NaN test of P's rounding held at 0) and top
       mutant 104 (chain 0 of tile 13's O row turning with chain 1's
       select) show only under inputs that the tile bus rules exclude.
     - Low
     - None in the design. Each is proved equal to the RTL in a harness
       that keeps the bus rules, and each proof has a task without one rule
       that must fail.
     - ``make mutant-proofs`` (``bf16_round_nan``, ``o_row_turn``)
   * - R28
     - Tile mutants 98 (the logarithm's sign step held true) and 110 (the
       NaN test of a score held at 0), and top mutant 20 (the clock of
       SRAM v3 inverted), survive. Mutant 98 drops the sign of a logarithm
       below 0, which needs l below 1, while the specification's numerics
       give l as +0, NaN or at least 1. Mutant 110 misses a NaN score, which
       makes l NaN on either branch. The memory map never accesses a macro
       in two cycles running, so an SRAM clocked on the other edge still
       hands the hub the same word.
     - Low
     - None in the design. No legal input sequence shows them, so each is
       proved equal to the RTL. For 20, the top never accesses V3 in the
       cycle after one of its reads, whatever its inputs, and a macro
       clocked on the falling edge then hands the hub the same word. For 110
       and 98, the scalar unit is proved under a schedule of its inputs,
       which a third proof derives on the tile from the tile bus rules. For
       98, a sweep of the logarithm over every argument in [1, 2), a proof
       of how the exponent enters its sum, and proofs of the sign and NaN
       properties of the adder, multiplier and exponential complete it.
     - ``make mutant-proofs`` (``sram_clock``, ``stats_nan``, ``ln_sign``,
       ``tile_schedule``), each with a fault task that must fail
   * - R29
     - The tile bus rules left open whether a block may begin without the
       tile's own row, whether another word may come inside a group, and
       what becomes of a word in the cycle in which the tile's ``rst_n``
       rises. Without a row between them, a BEGIN1 in the slot after a K1
       group reaches the scalar unit in the same cycle as that group's
       score, so the scalar unit's schedule does not hold.
     - Low
     - The specification's tile bus rules now state each point: every block
       begins with the tile's own row before its BEGIN1, a group holds no
       other word, and the tile drops a word in its reset's release cycle,
       which the top never sends. The top already sent blocks so.
     - ``tile_schedule`` in ``make mutant-proofs``, whose fault task drops
       the row rule and fails
   * - R30
     - The ECO's sign-off configuration keeps the clock tree frozen with no
       exception, so the new register, a new sink of the ``pclk`` tree,
       fails the frozen check, and no goal bounds the size of the change.
     - Medium
     - ``[frozen]`` lists the new register under ``except`` with its
       reason, and goals bound the cells added (8), moved, removed and
       resized (0) and the nets routed again (22), set from the derived
       patch before the sign-off run.
     - The ECO top's sign-off run: frozen and goals checks
   * - R31
     - The detailed router also moves neighbours of the changed nets. A
       trial ECO rerouted five unchanged nets, among them
       ``s_axis_load_tdata[70]``, whose hold margin at FF is small, so
       "only the changed nets are routed again" fails.
     - Medium
     - The changed nets are routed with every other net within 10 um of
       the change held fixed, and a new cell never takes a site under
       another net's wire on M1, V1 or M2, so no held wire has to move.
     - The frozen check's ``nets_rerouted`` of 22, equal to the nets whose
       pins change, and a wire comparison of the two DEFs in the ECO run
       record; slack of the whole top in the sign-off run
   * - R32
     - ``apb_pwdata[2]`` is unread in 1.0, so it has no input buffer, and
       its pin stands 137 um north of the APB registers, over a tile,
       where the top has no rows.
     - Medium
     - The patch gives the port a BUFx2 beside the APB logic, as the port
       buffering of 1.0 did for the other inputs, and the port's wire runs
       from the pin. The unread-input exception now names bits 3 to 31
       only.
     - Sign-off electrical (slew, buffer at each port) and structure
       checks of the ECO top
   * - R33
     - With ``scan_mode`` held at 0, the APB registers' reset qualifier
       equals ``apb_held_n``. A patch cut there resets ``ERR_IRQ_EN``
       wrongly in scan mode, and an equivalence check that holds
       ``scan_mode`` at 0 passes it.
     - Medium
     - The derivation leaves ``scan_mode`` free, and so does the ECO
       configuration's ``[[inserted]]`` hold, so that equivalence and the
       RTL check compare both modes.
     - Fault ``eco_reset_qualifier`` of the ECO configuration, which moves
       that pin to ``apb_held_n`` and must fail equivalence
   * - R34
     - The top never had a job of the equivalence checker, and the job
       template names one clock, while the change is in the ``pclk``
       domain.
     - Medium
     - A two-clock job of the top (``make attn_top_eco-equivalence``). It
       gave no answer on the whole top within 15 minutes in four runs, so
       the sign-off command's equivalence and RTL checks prove the ECO
       netlist (tools' notes).
     - Sign-off equiv and rtl checks of the ECO top; the job's verdicts
       stay in the tools' log excerpts
   * - R35
     - ``make signoff`` starts the ECO on a rebuild of 1.0. A rebuild that
       differs from the released layout still passes the frozen check, and
       the mask list is then wrong.
     - High
     - The ECO stage refuses to start unless the 1.0 top's DEF and netlist
       and the tile's DEF have the recorded digests, those of the release
       build. A comparison of the two GDS files by layer lists the masks
       that change.
     - ``eco/release_1.0.sha256`` in the ECO's first stage, seen to refuse
       a changed DEF; the layer list in the ECO run record
   * - R36
     - Without ``global_connect`` after the edit, the new cells' and the
       refill cells' supply pins are on no net.
     - Medium
     - The ECO connects supplies after placing the new cells and again
       after the refill.
     - Sign-off grid and LVS checks of the ECO top
   * - R37
     - Chain 16 grows from 78 to 79 flip-flops and its polarity flips. A
       new register on another ``pclk`` leaf than its scan neighbours adds
       skew to both hops.
     - Low
     - The new register goes behind ``irq_enable`` and takes its leaf and
       scan enable net. The chain order file is written again, and the
       integration notes give the new length.
     - The project's scan check on the ECO top (chain 16 agrees with the
       order file, 79 flip-flops); sign-off hold in mode shift
   * - R38
     - The project's clock check reports ``clk`` only, so it says nothing
       of the ``pclk`` leaf that gains a sink.
     - Low
     - The new sink is judged by the sign-off clocks check, and the run
       record gives the leaf's arrival.
     - Sign-off clocks check of the ECO top
   * - R39
     - The 1.0 testbench fails on the 1.1 RTL: its registers run expects
       ``CTRL`` to read 0x2 after a write of ones, and its interrupt
       monitor refuses any error interrupt.
     - Medium
     - The testbench patch, written from the interface document, checks
       ``irq_done`` at every ``pclk`` edge against the register rules and
       expects bit 2 in ``CTRL``.
     - The ECO configuration's bench, all twelve runs
   * - R40
     - Cases that a wrong patch fails: a refused start in each cause with
       ``ERR_IRQ_EN`` set, a refused write that also sets ``ERR_IRQ_EN``,
       ``ERR_IRQ_EN`` set while ``START_ERR`` is pending, both sources
       pending and cleared one at a time, each reset alone, and bit 2 of
       the read data, which ``CTRL`` and ``STATUS`` share.
     - Medium
     - The registers, core reset and APB reset runs of the patched bench
       cover each case.
     - The ECO configuration's bench; coverage and mutants at the top's
       bars in the ECO sign-off run
   * - R41
     - A start that a core reset drops, or a block that it cuts off, sets
       neither ``DONE_PENDING`` nor ``START_ERR``, so software waiting on
       ``irq_done`` still hangs with both enables set. An APB reset clears
       ``START_ERR``, so a refusal just before it is lost.
     - Medium
     - Release 1.3 sets ``IRQ.RESET_ERR`` for a start or block that a
       core reset loses, which raises ``irq_done`` with ``ERR_IRQ_EN``
       (rows S1 and S5). For releases 1.2 and earlier, the interface and
       integration notes still tell software to time out and read
       ``STATUS.CORE_READY``. A refusal lost to an APB reset stays
       documented only.
     - ``attn_top_900_eco`` bench, runs ``core_reset``, ``start_reset``,
       ``reset_lost`` and ``apb_reset`` (ECO 900 runs 01 and 03)
   * - R42
     - The hand-off views of 1.0 were optimistic on ``rst_n`` and
       ``presetn``, and the comparison skipped arcless ports and mode
       shift, so a 1.1 view that lacks an arc for ``apb_pwdata[2]`` or is
       wrong in shift mode would pass.
     - Medium
     - The ECO's views give latency-free reset arcs and shift-mode views,
       and the comparison runs in both modes and refuses a view beyond its
       limit.
     - ``make handoff`` on the ECO top, and the comparison's fault that
       takes 400 ps off the shift view's ``rst_n`` arcs
   * - R43
     - A GDS merged from another folder than the flow's can lose its
       signal vias with warnings only.
     - Low
     - The merge reads every LEF by absolute path.
     - Sign-off DRC and LVS of the ECO top's GDS
   * - G1
     - The top's drop at 900 MHz passes its 2% share. Top run 12 reads
       1.861% on ``VDD`` and 1.814% on ``VSS`` at 186.8 mW. At 1.111 ns the
       dynamic power grows by 1.125 and each SRAM counts 5.7 mW, about
       210.6 mW in all, so the drop comes to about 2.10% and 2.05%. The
       bump sites can't move, because the grade must drop into the same
       floorplan.
     - High
     - The grade's limits share the 3% a rail as 0.5% in the tile, which
       read 0.12% at 800 MHz, and 2.5% in the top. The bump sites stay.
     - The grade's sign-off drop at both levels, and their sum in the
       release record (900 MHz run 07)
   * - G2
     - An input buffer at each pin of the grade's top can't be placed. The
       ``wb_s`` pins lie on the south edges of tiles 2 to 5 and face the V
       SRAMs elsewhere, 84 to 132 um from the nearest row of the top, and
       the load pins lie beside tiles 0 and 8, outside the spine. The wire
       behind each pin stays, so the hold views stay optimistic by 13 to
       22 ps.
     - Medium
     - The views carry an early capacitance at each input, fitted to the
       hold slack of the routed wires, where the optimism arises. The
       7 ps margin that remains for drivers stronger than the constraints'
       stays in the integration notes with its reason. The pins don't move.
     - The views comparison of the grade in both modes at each corner
       (900 MHz run 05)
   * - G3
     - The top instantiates the tile with no parameter override. A tile
       retimed behind a parameter would elaborate at the top with its
       800 MHz default, and the top's bench and levels check would judge
       another tile than the one built.
     - Medium
     - Both grade levels elaborate one copy of the sources, to which any
       RTL change of the grade is applied as a patch. None was needed.
     - The grade top's levels check, which needs the tile's run on the
       same RTL and GDS (900 MHz run 07)
   * - G4
     - A pending row ``*`` for the grade's open items also matches keys of
       the 800 MHz levels, such as ``attn_top:ir``, so release 1.0 or 1.1
       could read SIGNOFF OPEN.
     - Medium
     - The 800 MHz configurations must keep passing with no pending row of
       theirs, and the grade's settings leave their builds unchanged.
     - The project's pending list holds no row of the 800 MHz levels, and
       the locked ``*`` row is not in it. The release run holds the rebuilt
       1.0 and 1.1 layouts to their digests, so their sign-off verdicts
       stay those of ECO run 01, and ``make signoff-800`` runs the three
       configurations again (900 MHz run 07)
   * - G5
     - The budgets derived from the period meet the statement of work's
       budgets in ns. The tile's port budget is 24% of the period and the
       top's scan budget in mode ``func`` 20% of it, while the crossing
       bound is a fixed 1,250 ps. At 1.111 ns these give 266.6 and
       222.2 ps, and the crossing bound stays one 800 MHz period.
     - Low
     - The statement of work's port budgets stay in ns. The project's own
       budgets (tile ports, scan ports in mode ``func``, the crossing
       bound) are derived again at 1.111 ns, and the constraints take the
       crossing bound from the period.
     - The grade's sign-off constraint checks, and the specification's
       section on the grade, which derives the budgets

   * - R44
     - The grid plan scaled the 800 MHz drop with power, but the grade's
       tile read 0.18% and 0.19% for 1.15 times the power (0.12% at
       800 MHz), and the grade top's drop had not been measured. On the
       tile's ratio the top would read up to 2.94% against 2.5%.
     - Medium
     - The grade's top was measured: 2.142% on ``VDD`` and 2.087% on
       ``VSS``, 2.325% and 2.276% with the tile, within the shares, so the
       grid stays. The north row's extra drop was traced to the phase of
       the M6 straps at the tiles' mid-height.
     - 900 MHz runs 03 and 07, the sign-off drop at both levels
   * - R45
     - ``make signoff`` no longer runs the sign-off command on the three
       800 MHz configurations, while design review G4 named their verdicts
       as its test.
     - Medium
     - The release run holds the rebuilt 800 MHz layouts to the digests of
       releases 1.0 and 1.1, which the work order allows, and the documents
       say so. ``make signoff-800`` signs them off again.
     - 900 MHz run 07, the digest step
   * - R46
     - The rule that the tile's sign-off reads within 3 ps of flat timing
       at its worst instance was checked by hand, and flat timing could
       read a sign-off SPEF of an older tile with the same net names.
     - Medium
     - ``check-tile-flat`` compares the tile's sign-off setup at SS and
       hold at FF with flat timing's sign-off reading inside the tiles, and
       fails when the sign-off run judged another DEF. Its fault takes a
       report 10 ps high.
     - ``make check-900`` (900 MHz run 07)
   * - R47
     - The 7 ps hold margin for drivers stronger than the constraints' and
       the figures of run 05 come from a layout that the grade dropped, with
       the placer's own west and east pins, in mode ``func`` at SS and FF
       only.
     - Medium
     - The release run compares every view of the grade's final top in
       both modes at SS, TT and FF for the constraints' driver. The
       comparison now takes the port driver as a parameter. On the spare
       base of release 1.3 and on the release 1.2 top, every buffer of the
       kit from ``BUFx3`` to ``BUFx24``, and ``HB1xp67``, replaced the
       constraints' driver on both sides, in both modes at SS, TT and FF.
       Hold at the inputs was at most 5.4 ps optimistic on the spare base
       and 5.9 ps on release 1.2, both on ``s_axis_load_tdata``, so the
       7 ps margin stays, and each driver's report is held to it. The ECO
       top's changed nets were not measured.
     - ``make handoff-900`` (900 MHz run 07); ``make
       handoff-900-spares-drivers`` and ``make handoff-900-drivers``
       (spare base run 02)
   * - R48
     - The closure record credited the SLVT writeback gate with the whole
       62.7 ps gain, where the cell's enable setup gives at most 27 ps.
     - Low
     - Run 02 gives the gain to the gate, the synthesis margin and the
       layout that followed together, since no try separated them.
     - 900 MHz run 02
   * - R49
     - The hold repair on the routed wires chose the nets to route again by
       their count of cell pins, which misses the driver's side of a new
       delay cell, and in the last layout it padded endpoints rather than
       mended misses.
     - Low
     - It compares each net's whole set of pins before and after, and the
       record says what the repair did in each layout.
     - The detailed route stage's log, 900 MHz runs 02 and 07
   * - R50
     - The flow's multicycle on ``scan_en`` kept eight core periods, which
       is 8,888 ps at 1.111 ns, not the 10 ns shift period it stands for.
     - Low
     - It takes as many core periods as fit in 10 ns, eight at 800 MHz and
       nine at 900 MHz.
     - The top's constraints in mode ``flow``
   * - R51
     - A new synthesis margin did not synthesize the top again.
     - Low
     - The margin stands in a file that changes only with its value, on
       which the synthesis depends.
     - ``flow/attn_top.mk``
   * - R52
     - A late-gate pattern that matched no gate left the gate RVT without a
       message.
     - Low
     - Every pattern must match a gate, and the clock stage prints the
       swaps.
     - The clock tree stage's log
   * - R53
     - The tile's frozen pin check had not run, the grade's pins were not
       tied to the release digests, and records were cited that did not
       yet exist.
     - Low
     - The grade's top layout waits for the digest step, the release run
       runs both frozen checks, and the records are written.
     - 900 MHz run 07
   * - S1
     - A block runs in pass two with ``START`` already cleared, and
       ``rst_n`` is low for its minimum of four ``clk`` cycles.
       ``core_ready`` is 0 for about 4.4 ns, so at most ``pclk`` phases
       ``CORE_READY`` never reads 0, ``BUSY`` falls, and neither a done nor
       an error follows. A reset in the last drain cycle can clear ``BUSY``
       one ``pclk`` cycle before ``CORE_READY`` falls.
     - High
     - The APB side follows each block from its accepted start, or from
       ``BUSY`` after an APB reset, until its done. A block counts as lost
       when ``BUSY``, ``START`` and the synchronized done read 0 at three
       ``pclk`` edges running (two before V3), which sets
       ``IRQ.RESET_ERR`` and raises ``irq_done`` with ``ERR_IRQ_EN``. A
       reset around the last beat sets exactly one of ``DONE_PENDING`` and
       ``RESET_ERR``.
     - Runs ``reset_lost`` (the shortest reset in pass two stepped over
       10 ns in 1 ns steps, ``irq_done`` checked to the edge; a reset
       stepped from the last beat's edge to 11 edges after it),
       ``start_reset`` and ``core_reset`` of the ``attn_top_900_eco``
       bench, on the patched RTL (ECO 900 run 03) and in the sign-off
       command's gate simulation of the ECO netlist
   * - S2
     - A spare scan flip-flop with ``SI`` and ``SE`` tied is on no traced
       chain, and the scan check fails it. A non-scan spare fails the
       floorplan check's scan rule, and after the ECO a working register
       would be on no chain.
     - High
     - Every spare flip-flop is an SDFHx1 clocked in the base from its
       region's clock and stitched into its region's chain, with only
       ``D`` tied. The ECO changes ``D`` and adds loads to the output, and
       no clock or scan net.
     - The spare check (spares on a traced chain, ``SE`` on ``scan_en``,
       clocked from their port) and the scan shift simulation through
       every chain in ``make check-900-spares`` and ``make check-900-eco``;
       the sign-off frozen check of the clock tree on the ECO top
   * - S3
     - Spares at 2% of the tile's 28,134 cells take 56 um2 and would put
       the tile at 59.6 to 59.7% of its rows against 58 +/- 1.5%.
     - Medium
     - Each level's count is set by the area left under its bound: 276
       spares in the tile (1.0%) and 432 at the top (1.7%), from cells that
       the kit has (AO22 in place of a multiplexer). The spare tile's hold
       repair on the global routes aims 1 ps lower, which kept its repair
       from taking the 0.27 points more that the first spare layout took.
     - The floorplan check on the spare base at both levels (the tile at
       59.40% on the spare base's layouts)
   * - S4
     - Release 1.2 had no digest, and a spare base reusing its level names
       would write the same ``6_final`` files in one ``make signoff``,
       with the grade's top reading whichever tile views came last.
     - Medium
     - Release 1.2's digests (``eco/release_1.2.sha256``) were recorded
       from a clean build of its release commit, and a second build of the
       current sources gave the same. The spare base has its own level
       names, designs, build folders and configurations.
     - The release run's digest steps for 1.0, 1.1 and 1.2, and the spare
       base's own sign-off
   * - S5
     - ``presetn`` and ``rst_n`` fall together during a block with
       ``ERR_IRQ_EN`` = 1. The synchronized ``CORE_READY`` can fall at
       ``pclk`` edge 2 while the registers reset only from edge 4, so the
       error and ``irq_done`` are set for one cycle and a handler reads
       ``IRQ`` as 0.
     - Low
     - The error's set term is held off once the APB reset reaches the
       port reset, and a loss waits for a third idle edge, so that this
       also holds in the last cycles of a block (V3). The case joins the
       interface's table of colliding requests.
     - Run ``apb_reset``: both resets together at eleven phases,
       ``presetn`` 1 to 13 ns behind ``rst_n`` in the load, ``presetn``
       alone, and the 28 drain steps of V3 (ECO 900 run 03)
   * - V1
     - The first route of the changed nets stopped before routing: the
       router found no access point for 21 pins. Seventeen were existing
       pins of changed nets, which it would have routed whole again beside
       their kept wires, and four were new pins of used spares under their
       own group's tie wire on M2.
     - High
     - The route keeps every existing wire, routes only the new nets and
       the new branches to new pins, and frees only the tie net's pieces
       over the pins that the tie loses. The stage fails on any pin
       without access or any net left open.
     - The ECO's route stage log (no pin without access, no violation in
       the joined layout) and the sign-off frozen check of
       ``attn_top_900_eco``, which passed all 16 items on the first layout
       (ECO 900 run 04)
   * - V2
     - Cutting the changed nets back from the pins that they lose removed
       an M4 segment and two V3 vias of the old next state of
       ``irq_done`` and a V3 via of a tie net, on layers that the frozen
       table holds.
     - High
     - The cut-back stays on M1 to M3, a branch that runs higher stays as
       a stub of its net, and the stage fails when a cut would reach a
       held layer. With the fourth flip-flop of V3 the new branches need
       M4 as well (M2 and M3 alone left more nets than tracks around the
       APB registers), so M1 to M4 and V1 to V3 change, and V4 to M9 are
       held.
     - The ECO's layer comparison against the spare top's GDS, and the
       sign-off frozen check of the held layers
   * - V3
     - The shortest core reset lands in a block's last cycles, after
       ``BUSY`` has fallen and before the done arrives. With a loss at the
       second idle edge, ``RESET_ERR`` and ``irq_done`` were set at the
       third ``pclk`` edge after the core's reset, and a ``presetn``
       4.5 ns behind ``rst_n`` (about 3.4 ns at the worst phase) reached
       the port reset one edge late, so ``irq_done`` stayed high for 20 ns
       against the documented 13.3 ns window.
     - Medium
     - A loss counts at the third idle ``pclk`` edge running
       (``idle_seen_twice``, a fourth ``pclk`` flip-flop). ``RESET_ERR``
       comes one edge later, and a ``presetn`` that falls within 13.33 ns
       of ``rst_n``, or before it and still low, sets nothing. A start
       written in the first two idle edges after a cut-off block now
       hides that block's loss, which the integration notes rule out for
       software that reads ``BUSY`` at 0 first.
     - Run ``apb_reset``, 28 drain steps with ``presetn`` 0 to 13.3 ns
       behind in 0.5 ns steps, 10 of which fail on the two-edge RTL (ECO
       900 run 03)
   * - V4
     - The first mapping was made on a spare top that missed setup by
       6.8 ps in the flow (6.6 ps in a sign-off slack run), which a metal
       change cannot repair.
     - Medium
     - The spare base is closed and signed off before the ECO's layout,
       whose start is the signed-off spare top.
     - The spare base's sign-off, and the release run's order: the ECO's
       sign-off follows the spare top's
   * - V5
     - The driver reach of the mapping bounded each new branch alone, with
       neither the net's existing load nor its other new branches: one new
       load at 60 um on one net gave about 312 ps of transition, two about
       514 ps, against the 240 ps aim.
     - Low
     - Each net is bounded by its whole load after the change, the
       extracted start load and pins plus every new pin and its wire,
       against the load at which its driver reaches 240 ps.
     - The mapping's fault run, which adds 16 fF to every start net, and
       the sign-off electrical check of the ECO top
   * - V6
     - The specification named NOR2xp5, which the kit does not have, and
       said that sign-off proves the ECO netlist with ``scan_mode`` free,
       while the configuration holds it at 0.
     - Low
     - The kinds table names NOR2xp33, and the specification says that
       the equivalence and RTL checks compare functional mode only.
       ``scan_mode`` = 1 is compared only by the ECO's own random
       comparisons.
     - The specification's sections on spare cells and the release 1.3
       change
   * - D1
     - A block runs with neither stream stalled, and ``rst_n`` falls so that
       the core's ``clk`` edge 4 comes in the last core period before the
       ``pclk`` edge at which the APB side takes ``CYCLES`` and
       ``LOAD_ERR``, 0.3 ns before it for example. The reset clears the
       figures while they are taken, and the 33 paths bound to one core
       period have no bound on their skew, so ``CYCLES`` can read a value
       that is neither 7,163 nor 0, and a capture register can go
       metastable. RTL simulation reads 0. A start sampled one ``pclk``
       edge before that edge, after such a reset, could also begin its block
       and change the figures while they were taken.
     - High
     - The release 1.3 base keeps ``cycle_count`` and ``load_error``
       through a core reset and drops ``busy`` two ``clk`` edges after
       done, so the APB side accepts no start before the edge that takes
       the figures. Releases 1.0 to 1.2 keep the defect, and their
       documents and configurations say so.
     - The core_reset run of the spare top's bench, with five resets around
       that edge and the start in the window, which fails on release 1.2's
       sequencer (``make attn_top_900_spares-bench-fault``); the crossing's
       timing model, ``make check-crossing``, with its fault on release
       1.2's sequencer; spare base run 03
   * - D2
     - The release 1.0 top's unread-input allowance named ``apb_pwdata``
       whole, so the structure check could not report a netlist or an ECO
       edit that lost ``apb_pwdata[0]`` or ``[1]``, which ``CTRL`` and
       ``IRQ`` read.
     - Low
     - The allowance lists ``apb_paddr[0]``, ``apb_paddr[1]`` and
       ``apb_pwdata[2]`` to ``[31]``, the bits that release 1.0 leaves
       unread.
     - The release 1.0 top's sign-off again, top run 13
   * - D3
     - ``make signoff`` on a clean checkout starts the 900 MHz tile's and
       the spare tile's layouts side by side, each in a run of make of its
       own, and both made and patched the same copy of the sources at
       once. One run applied a release 1.1 patch to a file the other had
       already patched and stopped, and the 900 MHz tile and top, the
       release 1.2 digests and the release 1.3 own checks and hand-off
       did not run.
     - High
     - Each patched copy is made under a lock on its folder, patched in a
       folder of its own and brought over by content, and a run that finds
       the copy already made leaves it alone. ``make signoff`` makes the
       copies first, in one run of make.
     - ``make check-sources``, in ``make test``: the copies made by four
       runs of make at once, three times, equal to the copies made alone;
       it fails on the copy recipes that had the defect. One ``make
       signoff`` on a clean checkout, spare base run 04
