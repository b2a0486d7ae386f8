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

Figures name the run that made them; the records are in [runs/](runs/README.rst). Run figures come from the frozen RTL (commit `84718e8`) and the flow of commit `7cb92b2`; bench figures from the same RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 5% OCV, 40 ps uncertainty | 800 MHz | tile +45.2 ps (sign-off), top +70.7 ps (sign-off) | tile 04, top 05 |
| Hold at FF, 10 ps uncertainty | met | tile +7.1 ps (sign-off), top +10.9 ps (sign-off) | tile 04, top 05 |
| Flat timing across both levels, each tile at its own instance | setup and hold met in both modes | setup +60.2 ps at SS; hold -13.8 ps at FF on run 05, -10.6 ps with the larger margin of run 06 (open) | check-flat on top 05 and 06 |
| Placed WNS at SS | within 62 ps of the period | tile +75.7 ps, top +117.2 ps | tile 00, top 01 |
| Block time, first load beat to `irq_done` | at most 7,600 cycles | 7,180 cycles | top testbench, run workload |
| Cells per tile (planned 26,000) | limit 52,000, synthesis at most 1.5 times that | 24,363 at the first synthesis with `LANES` = 4, 25,015 now | tile 00, tile 04 |
| Top's own cells (planned 14,000) | limit 28,000 | 13,242 synthesized | top 01 |
| Vt mix, each level | SLVT at most 25%, RVT at least 30% | tile 79.4% RVT, 15.1% LVT, 5.5% SLVT; top 96.8%, 3.1%, 0.1% | tile 03 (flow), check-vt on top 03 |
| TT leakage | reported | tile 19.4 uW; top's own cells 5.1 uW | tile 04, check-vt on top 03 |
| Tile utilization | 58% | 58.5% | tile 04 |
| Top's own region utilization | 52% | 51.1% placed, 52.7% routed | top 05 |
| Outline | about twice as wide as tall, channels at most 12 um | 580.2 x 278.6 um (2.08), tiles abutted, spine 10.8 um | top 05 |
| SRAM read to tile word register | exactly 4 cycles | 4 on all 16,384 paths | check-depth on top 03 |
| SRAM input hold at FF (design review R1) | met without delay cells | +45.5 ps, no delay cell at any SRAM pin | top 05 (flow) |
| Static IR drop | tile 1%, top 2% | tile 0.12%, top 1.23% | tile 04, top 05 |
| Coverage, lines and branches | at least 90% | tile 99.5% and 99.3%, top 95.0% and 92.0% | sign-off function checks |
| Mutants caught | 26 of 30, 14 of 20 in control | tile 29 and 18, top 27 and 19 | sign-off function checks |

## Status

The design is not signed off: the tile passes sign-off, the top's whole run had not ended when this state was committed, and flat timing across both levels still misses hold at FF (-10.6 ps on the latest layout). What stands:

- Closed: the specification, interface and review table; the bit-exact model with its tests; the full RTL at `LANES` = 4; both testbenches, in Verilator and the four-state simulator, with coverage and mutants above their bars; constraints by mode; both levels placed within the timing target; CI.
- Signed off: the tile, on its frozen outline (SIGNOFF PASS, tile run 04).
- Done but not closed: scan chains, clock trees, routing, GDS and views at both levels; the top's whole run on the frozen outline, which passed every check that had reported (top run 05); the project's own checks, each seen to fail on a bad input.
- Open: flat-timing hold at FF (-10.6 ps in func mode on top run 06, whose layout has not had a whole sign-off run), the top's levels and record checks, and `make signoff` from a clean checkout, which has not been run end to end. The open items stand in [signoff/pending](signoff/pending).

RTL freeze: the RTL is frozen at commit `84718e8`. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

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
| `make signoff` | Both levels from a clean checkout to GDS and hand-off views, then the sign-off command and the project's own checks at both levels |
| `make unit-test` | The unit benches of the arithmetic units, the tile and the top |

Build results go to `build/`, which you can make a link to a larger disk.

## Documents

- [Specification](doc/specification.rst): numerics, tile bus, schedule, memory map, floorplan, clocking, scan and resets
- [Interface](doc/interface.rst): ports, stream formats, registers, and the outcome of colliding requests
- [Design review](doc/design_review.rst): the review's findings and the test or run that covers each
- [Run records](runs/README.rst): every run that decided something, with the table of runs
