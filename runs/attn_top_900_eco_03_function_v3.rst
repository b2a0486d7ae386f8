ECO 900 run 03: a loss counted at the third idle edge
======================================================

This run checks the release 1.3 change again after design review V3, with
the same function groups as run 01::

    signoff run signoff/attn_top_900_eco.toml -j 6 --only lock,design,bench,coverage,mutants \
        --out build/signoff/attn_top_900_eco.function

On commit ``21906cf`` every group that it ran passed
(``excerpts/attn_top_900_eco_03_function_v3.txt``)::

    PASS  bench        16 of 16 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 122 s
    PASS  mutants      12 of 12 items passed, 195 s
            note: survivor 0 (all): .../attn_top.v:256: sram_we[5] stuck at 1 at pin we_in of u_sram_v1
    figures: bench_block_cycles=7190

Cause
-----

The documents said that ``presetn`` falling up to 13.3 ns after ``rst_n``
sets no ``RESET_ERR``. That window assumed that the core looks idle no
earlier than when a core reset clears ``busy`` at its ``clk`` edge 4. In
the last cycles of a block ``busy`` has already fallen at L + 1. When the
first ``pclk`` edge after L + 1 comes before the done rises at L + 2, and
the reset clears the done before the next ``pclk`` edge, the APB side sees
``BUSY`` fall one ``pclk`` edge early and no done. With the loss counted at
the second idle edge, ``RESET_ERR`` was then set at the third ``pclk`` edge
after the core's edge 4, and a ``presetn`` that fell after the first such
edge reached the port reset one edge too late. ``irq_done`` stayed high for
two ``pclk`` cycles until the registers reset.

The bench's ``apb_reset`` cases dropped both resets in the load only. A new
case in that run places the last P/dS beat so that the APB side sees
``BUSY`` fall before the reset, puts the core's edge 4 at L + 2 to L + 10,
and drops ``presetn`` 0 to 13.3 ns after ``rst_n`` in 28 steps of 0.5 ns.
The gap from ``BUSY`` to the next ``pclk`` edge and the lead of ``rst_n``
over its ``clk`` edge are stepped too. On the two-edge RTL it failed 10
steps (build/signoff/attn_top_900_eco.v3_case, commit ``c37c0c0``)::

    BENCH FAIL [120613.710 ns, clk cycle 108466] core reset at edge L+10 with rst_n 0.111 ns
        before its edge 1, pclk edge 0.722 ns after BUSY falls, presetn 4.5 ns after rst_n:
        irq_done rose 24.161 ns after rst_n fell

The other nine failing steps have ``presetn`` 9.0 to 13.3 ns after
``rst_n``.

Fix
---

``idle_seen_twice``, one more ``pclk`` register in ``u_apb_regs``, is set
when the core looks idle and ``idle_seen`` is 1, and a loss counts when it
is 1 and the core still looks idle. ``RESET_ERR`` comes one ``pclk`` edge
later in every case, so the earliest loss is at the fourth ``pclk`` edge
after the core's edge 4. A ``presetn`` that falls before the second edge
after the core's edge 4, which is never sooner than 13.33 ns after ``rst_n``
falls, reaches the port reset first. The bench's reference moved with it:
a due error must be set by the sixth edge, ``reset_lost`` expects the rise
of ``irq_done`` at the fifth edge after ``BUSY`` falls, and a ``presetn``
before the third edge after the core's reset clears a due error.

A scratch simulation of the APB registers and the reset control, with a
model of the core's ``busy`` and done, swept 40 ``pclk`` phases, the core's
edge 4 at L to L + 12, five leads of ``rst_n`` and ``presetn`` 0 to 16 ns
after ``rst_n`` in steps of 0.25 ns (169,000 points). Its files were not
kept.

=============================================  ==================  ==================
Figure                                         Run 01 (two edges)  Run 03 (three)
=============================================  ==================  ==================
Drain steps of ``apb_reset`` with a pulse      10 of 28            0 of 28
Sweep points with a pulse                      28,320              880
Smallest ``presetn`` lag with a pulse (sweep)  4.25 ns             14.5 ns
Window at the worst phase (derived)            3.4 ns              13.33 ns
``RESET_ERR``, reset in a running block        4th ``pclk`` edge   5th ``pclk`` edge
``RESET_ERR``, start dropped                   by the 5th edge     by the 6th edge
``pclk`` flip-flops of the change              3                   4
Bench, twelve runs                             29.8 s              35.0 s
Block cycles, run ``workload``                 7,190               7,190
Lines, branches covered                        96.3%, 93.8%        96.3%, 93.8%
Mutants, in control logic                      29 of 30, 20 of 20  29 of 30, 20 of 20
Mutants on lines of the change                 12, all caught      14, all caught
=============================================  ==================  ==================

With a core reset alone the sweep set ``RESET_ERR`` in the same 1,400 of
its 2,600 cases on both RTLs, and ``DONE_PENDING`` in the others, so only
the edge moved. The survivor is run 01's, the write enable of ``u_sram_v1``
held at 1.

Mutants made by hand
--------------------

Each was built into the bench and run over all twelve runs:

* ``idle_seen_twice`` taken from ``core_idle`` alone, which counts at the
  second idle edge again, fails ``apb_reset`` (10 steps) and ``reset_lost``
  (the rise of ``irq_done`` one edge early).
* ``idle_seen_twice`` taken from ``idle_seen`` alone survives. It counts
  idle edges that need not be consecutive, so it differs only where the
  core looks idle, then not, then idle again while ``block_open`` stays 1.
  The one such case found is a start accepted at an idle edge that
  ``CORE_READY`` then drops. Its ``RESET_ERR`` comes at the fourth edge
  after the core's edge 4 in place of the sixth, which is within "by the
  sixth edge" and no earlier than a reset in the last cycles of a block, so
  no outcome that the documents give changes.
* ``idle_seen_twice`` without its reset survives. It is read only while
  ``block_open`` is 1, which an APB reset clears, and it is rewritten at the
  first edge after the reset.

The known gap
-------------

A start sampled at an idle edge before the loss counts takes the cut
block's place. This now covers the first two idle edges, where it covered
the first. A scratch simulation of a start sampled at each of the third to
seventh ``pclk`` edges after a shortest core reset showed the loss hidden
at the third and fourth and set at the fifth and later, with the new start
followed in every case. Software that reads ``BUSY`` at 0 first still never
meets the gap, because its start is sampled at the fourth idle edge at the
earliest. A term that sets ``RESET_ERR``, without closing ``block_open``, at
the edge after a start accepted while the core looked idle, when the core
still shows neither ``BUSY`` nor a done, would close the gap with a few
gates and no flip-flop. It was left out, because in the last cycles of a
block it sets ``RESET_ERR`` at the third ``pclk`` edge after the core's
edge 4, which would bring the short window of V3 back for such a start.

Seen to fail
------------

Besides the V3 case above, the patched bench was built in a scratch folder
on the release 1.2 ``attn_apb_regs.v``. It failed ``core_reset``,
``start_reset``, ``reset_lost`` and ``apb_reset`` and passed the other
eight, as in run 01. The locked benches of ``attn_top_900`` pass unchanged
(build/signoff/attn_top_900.ci, 16 of 16 items, 7,190 block cycles), and
the four-state reset simulation passes on the patched sources with the new
register (build/checks_v3/fourstate/run.log, ``make check-fourstate`` with
the patched RTL and bench).

Not checked
-----------

Gate simulation, equivalence, crossings and every layout group wait for
the ECO's netlist. The spare mapping of run 02 is for the two-edge RTL
(three flip-flops, 27 spares, 55 changed nets). The change now needs a
fourth ``pclk`` spare flip-flop and the gate in front of it, so the mapping
and the configuration's goal of 55 rerouted nets must be made again from
this RTL. After run 02 the APB region had six ``pclk`` spare flip-flops
left but no INV, NAND2, NOR2, AOI21 or OAI21, so the new gate may come from
a neighbouring region.
