# Sorsogon-ATTN

Sorsogon-ATTN is the attention backward engine of a training accelerator. For
sixteen query rows against a block of 128 keys it rebuilds each row's
log-sum-exp, recomputes every probability P, and forms dS = P(dP - D), which
leave the block rounded to BF16 for the neighbouring matrix engine. It is
hardened on ASAP7 at 800 MHz in two levels: sixteen copies of one tile
(`attn_tile`, one query row each, four BF16 lanes) and a top (`attn_top`) with
the sequencer, the APB registers, the load path, eight 256x128 SRAMs holding K
and V, the operand broadcast spine and the vector unit's writeback
pass-through.

![The placed top: sixteen tiles in two rows, the hub with the eight SRAMs in the middle, the spine between the rows](doc/figures/attn_top_placed.png)

## Targets and results

Figures name the run that made them; the records are in [runs/](runs/README.rst). The sign-off figures come from tile run 06 and top run 08, both made by `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit `3d772cf`; bench figures from the same commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 5% OCV, 40 ps uncertainty | 800 MHz | tile +44.9 ps, top +91.2 ps (sign-off) | tile 06, top 08 |
| Hold at FF, 10 ps uncertainty | met | tile +11.5 ps, top +10.7 ps (sign-off) | tile 06, top 08 |
| Flat timing across both levels, each tile at its own instance | setup and hold met in both modes at SS and FF | met: setup +96.2 ps at SS, hold +0.4 ps at FF (func); shift +39.7 ps at SS, +9.9 ps at FF | check-flat on top 08 |
| Block time, first load beat to `irq_done` | at most 7,600 cycles | 7,180 cycles | top testbench, run workload |
| Cells per tile (planned 26,000) | limit 52,000, synthesis at most 1.5 times that | 25,015 synthesized, 28,161 placed | tile 06 |
| Top's own cells (planned 14,000) | limit 28,000 | 13,249 synthesized, 29,455 placed; 413,374 cells in both levels | top 08 |
| Vt mix, each level | SLVT at most 25%, RVT at least 30% | tile 79.9% RVT, 14.9% LVT, 5.2% SLVT; top 97.7%, 2.2%, 0.0% | check-vt on tile 06 and top 08 |
| TT leakage | reported | tile 18.5 uW; top's own cells 5.0 uW | check-vt on tile 06 and top 08 |
| Tile utilization | 58% | 58.7% | tile 06, check-floorplan on top 08 |
| Top's own region utilization | 52% | 50.9% placed, 52.9% routed | check-floorplan on top 08 |
| Outline | about twice as wide as tall, channels at most 12 um | 580.2 x 278.6 um (2.08), tiles abutted, spine 10.8 um | top 08 |
| SRAM read to tile word register | exactly 4 cycles | 4 on all 16,384 paths | check-depth on top 08 |
| SRAM input hold at FF (design review R1) | met without delay cells | +33.5 ps worst of 1,104 inputs, SRAM clock 49 ps early, no delay cell on any SRAM input | check-clocks on top 08 |
| Static IR drop | tile 1%, top 2% | tile 0.12%, top 1.87% | tile 06, top 08 |
| Coverage, lines and branches | at least 90% | tile 99.5% and 99.3%, top 95.5% and 92.5% | tile 06, top 08 |
| Mutants caught | 26 of 30, 14 of 20 in control | tile 29 and 18, top 27 and 19 | tile 06, top 08 |

## Status

Both levels are signed off: SIGNOFF PASS for the tile (tile run 06) and for the top (top run 08), both built by `make signoff` from a clean checkout of commit `3d772cf`, and the project's own checks pass at both levels. The top's verdict comes from its second sign-off run on that build, after the first had failed only on pending rows that nothing failed under any more.

- Closed: the specification, interface and review table, with the second reading's five cases (R9 to R13); the bit-exact model with 82 tests; the full RTL at `LANES` = 4; both testbenches, in Verilator and the four-state simulator, with coverage and mutants above their bars; scan chains, clock trees, routing, GDS and hand-off views at both levels; constraints by mode; the project's own checks at both levels, each seen to fail on a bad input; flat timing across both levels in both modes; `make signoff` from a clean checkout (top run 08); CI.
- Signed off: the tile (SIGNOFF PASS, tile run 06) and the top (SIGNOFF PASS, top run 08).
- Weaknesses: the top's IR drop rose from 1.23% (run 05) to 1.87% of its 2% share, for a cause not yet traced. Flat timing holds +0.4 ps at FF on scan hops inside the tiles (`u_do_row` chain 0), which the tile's own timing does not read as its worst. It read the same +0.4 ps in run 07, before the tile's hold margins rose, so the tile's hold repair does not reach it; its cause has not been traced.
- Open: nothing; [signoff/pending](signoff/pending) is empty.

RTL freeze: the RTL is frozen at commit `84718e8`. Three later changes, all in the top, each name their reason in their commit and are listed in the specification's section on the outline at RTL freeze: `d3a36cc` and `5c9efa7` (reset and start behaviour, design review R9 and R11) and `6827f83` (sign-off reports of top run 07).

## Using the repository

The tools that the project needs are the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), OpenROAD, Verilator, KLayout
and Python 3.11. `make deps` installs the few Debian packages that are missing
on a new machine.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration run: model tests, both testbenches with coverage and mutants, the same benches in the four-state simulator, the tile's flow through global placement with its floorplan check and equivalence proof, and the early sign-off of both levels |
| `make attn_tile-place`, `make attn_top-place` | Synthesis through detailed placement of one level |
| `make signoff` | Both levels from a clean checkout to GDS and hand-off views, then the sign-off command and the project's own checks at both levels, in about 80 minutes on 15 cores. Add `SIGNOFF_FLAGS=--record` after a change that moves the main figures, and commit `runs/signoff.csv` |
| `make check-all` | The project's own checks on the built layouts, each with its fault: floorplan targets, scan shift, four-state reset, Vt mix and leakage, clocks and SRAM hold, broadcast depth, flat timing |
| `make unit-test` | The unit benches of the arithmetic units, the tile and the top |

Build results go to `build/`, which you can make a link to a larger disk.

## Documents

- [Specification](doc/specification.rst): numerics, tile bus, schedule, memory map, floorplan, clocking, scan and resets
- [Interface](doc/interface.rst): ports, stream formats, registers, and the outcome of colliding requests
- [Integration](doc/integration.rst): outline, pins, power and bumps, clocks, resets, port budgets, scan and the hand-off views
- [Design review](doc/design_review.rst): the review's findings and the test or run that covers each
- [Run records](runs/README.rst): every run that decided something, with the table of runs
