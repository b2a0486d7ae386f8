===========================
Sorsogon-ATTN design review
===========================

The architecture plan was reviewed before any design work, apart from its
writing and with the statement of work and the plan as the only inputs. Each reading looked for one kind of failure: ordinary operation,
limits with errors and mode changes, and the budgets. The review worked
concrete cases through the plan, recomputed its area, pin and timing budgets,
and kept only faults that a failing case could show. The plan was then fixed,
and the specification carries every fix. A later change to the architecture
goes through the same review and adds rows here.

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
     - The three handshake outputs are ANDed after their port registers with
       the reset synchronizer's output, which asserts at once. The
       specification gives the edges that each part takes to enter and leave
       reset.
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
