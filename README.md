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

Figures name the run that made them; the records are in [runs/](runs/README.rst). The bench and check figures come from commit `7cb92b2`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 5% OCV, 40 ps uncertainty | 800 MHz | tile +43.2 ps (sign-off), top +89.1 ps (flow, extracted) | tile 02, top 03 |
| Hold at FF, 10 ps uncertainty | met | tile +11.5 ps (sign-off), top +11.3 ps (flow); flat timing across both levels -20.9 ps on the tile-to-collector paths, repaired in the flow since | tile 02, top 03, check-flat |
| Placed WNS at SS | within 62 ps of the period | tile +75.7 ps, top +117.2 ps | tile 00, top 01 |
| Block time, first load beat to `irq_done` | at most 7,600 cycles | 7,180 cycles | top testbench, run workload |
| Cells per tile (planned 26,000) | limit 52,000, synthesis at most 1.5 times that | 24,363 at the first synthesis, `LANES` = 4 | tile 00 |
| Top's own cells (planned 14,000) | limit 28,000 | 13,242 synthesized | top 01 |
| Vt mix, each level | SLVT at most 25%, RVT at least 30% | tile 81.4% RVT, 13.7% LVT, 4.9% SLVT; top 96.8%, 3.1%, 0.1% | check-vt on tile 02 and top 03 |
| TT leakage | reported | tile 17.3 uW; top's own cells 5.1 uW | check-vt |
| Tile utilization | 58% | 61.6% routed on the first outline; 58.5% on the frozen outline | tile 02, tile 03 |
| Top's own region utilization | 52% | 52.2% | top 03 |
| Aspect ratio and channels | about 2:1, channels at most 12 um | 553.4 x 278.6 um (1.99), tiles abutted, spine 10.8 um | top 03 |
| SRAM read to tile word register | exactly 4 cycles | 4 on all 16,384 paths | check-depth on top 03 |
| SRAM input hold at FF (design review R1) | met without delay cells | +51.8 ps, no delay cell at any SRAM pin | top 02 |
| Static IR drop | tile 1%, top 2% | tile 0.15% | tile 02 |
| Coverage, lines and branches | at least 90% | tile 99.5% and 99.3%, top 95.0% and 92.0% | sign-off function checks |
| Mutants caught | 26 of 30, 14 of 20 in control | tile 29 and 18, top 27 and 19 | sign-off function checks |

## Status

The design is not signed off. What stands:

- Closed: the specification, interface and review table; the bit-exact model with its tests; the full RTL at `LANES` = 4; both testbenches, in Verilator and the four-state simulator, with coverage and mutants above their bars; constraints by mode; both levels placed within the timing target; CI.
- Done but not closed: scan chains, clock trees, routing, GDS and views at both levels; a whole sign-off run at each level; the project's own checks (all six, each seen to fail on a bad input).
- Open: the sign-off runs of the frozen outline at both levels, the `levels` and `record` checks that need them, the flat-timing hold miss until the rerouted top is checked, and `make signoff` from a clean checkout, which has not yet been run end to end. The open items stand in [signoff/pending](signoff/pending).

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
