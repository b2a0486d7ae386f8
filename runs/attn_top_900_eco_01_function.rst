ECO 900 run 01: function of release 1.3
========================================

The release 1.3 change (specification, section Release 1.3 change) was
checked on the patched RTL with the function groups of its sign-off
configuration::

    signoff run signoff/attn_top_900_eco.toml -j 6 --only lock,design,bench,coverage,mutants \
        --out build/signoff/attn_top_900_eco.function

The last run, on commit ``d5c48f1``, passed every group that it ran
(``excerpts/attn_top_900_eco_01_function.txt``)::

    PASS  bench        16 of 16 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 108 s
    PASS  mutants      12 of 12 items passed, 180 s
            note: survivor 0 (all): .../attn_top.v:256: sram_we[5] stuck at 1 at pin we_in of u_sram_v1
    figures: bench_block_cycles=7190

Cause and fix
-------------

Design review R41 left a start that a core reset drops, or a block that it
cuts off, with no ``IRQ`` bit. The plan's fix watched ``CORE_READY`` fall,
which review S1 showed to miss the shortest reset at most ``pclk`` phases
and a reset in the last drain cycle, and review S5 showed to pulse
``irq_done`` when both resets fall together. The APB registers now follow
each block until its done and read ``BUSY``, ``START`` and the synchronized
done, and the loss is held off once the APB reset reaches the port reset.

Two forms of the RTL were tried against the bench before the sign-off runs,
each built in a copy of the patched sources:

* A loss counted on one idle edge set ``RESET_ERR`` at the end of ordinary
  blocks in the runs ``workload``, ``special`` and ``framing``, because
  ``BUSY`` falls one ``pclk`` edge before the done at some phases. The loss
  needs two idle edges.
* The start acknowledge as a fourth idle term changed no run. A start's
  ``BUSY`` crosses with its acknowledge, and a block too short to show
  ``BUSY`` sends its done no later than the acknowledge, so the term was
  left out.

Mutants of the change made by hand were each caught before the sign-off
runs: without the port reset term (run ``apb_reset``, ``presetn`` between
the first and second ``pclk`` edges after the core's reset), without the
newer-start term of the done (run ``reset_lost``), without the take-up from
``BUSY`` (run ``apb_reset``), without the done or ``START`` in the idle
terms, with the clear on ``IRQ`` bit 1, and without ``RESET_ERR`` in
``irq_done``.

Survivors
---------

The first sign-off run failed on eighteen ``[[mutants.keep]]`` entries
that named modules inside the tile or none at all, which were taken out.
It drew its mutants over the APB registers and the top's own logic and left
six survivors, five of which got better tests:

==============================================  ==========================================================
Survivor                                        Test that catches it now
==============================================  ==========================================================
``start_request`` not held between its set      ``core_reset``: ``CTRL`` read at once after a start that
and clear                                       a core reset then drops must show ``START``
``start_ack_sync`` left out of the refusal      ``apb_reset_done``: a start sampled while only the first
                                                start's acknowledge is still crossing back is refused
``apb_prdata`` taken on writes too (two         Every run: ``apb_prdata`` must keep the last read's data
mutants)                                        until the next read is answered
``apb_pslverr`` not reset                       ``apb_reset``: a start set up during an APB reset, whose
                                                ``apb_pslverr`` may rise only with ``apb_pready``
==============================================  ==========================================================

=========================  ====================  ==================
Figure                     First sign-off run    Last run
=========================  ====================  ==================
Mutants caught             26 of 30              29 of 30
In control logic           18 of 20              20 of 20
On lines of the change     12, all caught        12, all caught
Lines, branches covered    96.3%, 93.8%          96.3%, 93.8%
=========================  ====================  ==================

The bench's twelve runs took 29.8 s together in the last run.

The survivor left holds the write enable of the V macro ``u_sram_v1`` at 1.
In pass two it rewrites each word only after the word has been read, and
every block loads V again before it reads it, so no output can differ.

Seen to fail
------------

The patched bench was run on the patched sources with the release 1.2
``attn_apb_regs.v`` put back, through a configuration in ``build/`` that is
not kept (``excerpts/attn_top_900_eco_01_release_1.2_rtl.txt``). Four runs
fail where ``RESET_ERR`` is due, and the eight others pass::

    FAIL  bench        12 of 16 items passed, 59 s
            fail run/test=core_reset,seed=4: ... block lost in the load: IRQ with RESET_ERR: read 00000000 at 00a, expected 00000004
            fail run/test=apb_reset,seed=5: ... irq_done is 0, expected 1 from DONE_PENDING 0, IRQ_EN 1, START_ERR 0, RESET_ERR ERR_SET, ERR_IRQ_EN 1
            fail run/test=start_reset,seed=8: ... rst_n 0 cycles after a start: IRQ with RESET_ERR: read 00000000 at 008, expected 00000004
            fail run/test=reset_lost,seed=11: ... irq_done is 0, expected 1 from DONE_PENDING 0, IRQ_EN 1, START_ERR 0, RESET_ERR ERR_SET, ERR_IRQ_EN 1

The locked benches of ``attn_top_900`` and ``attn_top_eco`` still pass on
their unpatched sources, with 7,190 and 7,180 block cycles. The four-state
reset simulation and the top's unit bench pass on the patched sources
without a patch of their own.

Not checked
-----------

Gate simulation, equivalence and every layout group wait for the ECO's
netlist on the spare base, and the ECO's own run will give them. In the
drain case the run saw both outcomes only at the phases that its seed
drew. A start sampled at the first edge at which a cut block shows ``BUSY``
at 0, which the specification lists as not reported, has no case of its
own. The claim that a synchronizer resolving one edge late keeps ``BUSY``
within one edge of the done rests on the derivation alone, since the
simulator resolves every edge in time.
