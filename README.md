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

Release 1.0 is signed off by one `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit `64bff2c`, which built both levels and ran the sign-off command and the project's own checks in 80 minutes: tile run 07 and top run 12. Every figure below comes from that run unless its row names another. The records are in [runs/](runs/README.rst), and the [release note](doc/release.rst) lists what the release holds.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 5% OCV, 40 ps uncertainty | 800 MHz | tile +20.3 ps, top +32.7 ps (sign-off) | tile 07, top 12 |
| Hold at FF, 10 ps uncertainty | met | tile +11.5 ps, top +12.3 ps (sign-off) | tile 07, top 12 |
| Flat timing across both levels, each tile at its own instance with its parasitics | setup and hold met in both modes at SS and FF | func: setup +5.9 ps at SS, hold +11.7 ps at FF; shift: +755.2 ps at SS, +11.7 ps at FF | check-flat, top 12 |
| Tile timing views against flat timing at the tile pins | within a few ps, or pessimistic | at most 2.2 ps optimistic at SS, 1.4 at TT, 0.7 at FF on register paths | check-tile-views, top 12 |
| Block time, first load beat to `irq_done` | at most 7,600 cycles | 7,180 cycles | top testbench, run workload |
| Cells per tile (planned 26,000) | limit 52,000, synthesis at most 1.5 times that | 25,015 synthesized, 28,161 placed | tile 07 |
| Top's own cells (planned 14,000) | limit 28,000 | 13,249 synthesized, 25,361 placed | top 12 |
| Hold repair cells in the top | far fewer than top run 08 | 3,267 (7,353 in top run 08) | top 12 |
| Vt mix, each level | SLVT at most 25%, RVT at least 30% | tile 91.4% RVT, 8.1% LVT, 0.5% SLVT; top 97.6%, 2.3%, 0.0% | check-vt, top 12 |
| TT leakage, after recovery | reported | tile 7.03 uW (18.5 uW before); top's own cells 4.97 uW; block about 1,149 uW with the SRAMs' 1,031 uW, an estimate | check-vt, tile 07 |
| Tile utilization | 58% | 58.7% | tile 07 |
| Top's own region utilization | 52% | 50.9% placed | check-floorplan, top 12 |
| Outline | about twice as wide as tall, channels at most 12 um, die area within the frozen outline | tile 8,082.7 um2 (goal 8,083), top 580.2 x 278.6 um, 161,660 um2 (goal 161,661), aspect 2.08, spine 10.8 um | tile 07, top 12 |
| SRAM read to tile word register | exactly 4 cycles | 4 on all 16,384 paths | check-depth, top 12 |
| SRAM input hold at FF (design review R1) | met without delay cells | +49.9 ps worst of 1,104 inputs, SRAM clock 58.4 ps early at FF, no delay cell | check-clocks, top 12 |
| Top clock tree skew | about half of top run 08's | 224 ps at SS and 99 ps at FF counting the SRAM and tile pins' intended leads (185 and 106 ps in run 08); hold cells down by 56% | check-clocks, top 12 |
| Static IR drop | 3% a rail: tile 1%, top 2% | tile 0.12%; top 1.86% on VDD and 1.81% on VSS; tile and top together 1.98% on VDD and 1.94% on VSS | tile 07, top 12 |
| Coverage, lines and branches | at least 90% | tile 99.5% and 99.3%, top 96.3% and 93.8% | tile 07, top 12 |
| Mutants caught | 26 of 30, 14 of 20 in control | tile 29 and 18, top 29 and 19 | tile 07, top 12 |

## Status

Both levels are signed off: SIGNOFF PASS for the tile (tile run 07, 27 checks) and for the top (top run 12, 30 checks, the die-area goals and the tile's verdict among them), in the same run. The project's own checks, sixteen with their faults, pass on the same build, and `make handoff` built both levels' hand-off sets in it. Commits after `64bff2c` add documents, records, clarifications of the tile bus rules and the proofs of the mutants that are equal to the design (`make mutant-proofs`, run in CI). The layout reads none of them, and CI's sign-off runs of the source checks (lock, design, bench, coverage and mutants) pass on them.

- Closed: the specification, interface and review table, with the closure reading (R14 to R18), the clock tree reading (R19 to R25) and the surviving mutants (R26 to R29), each caught by a test or proved equal to the design; the bit-exact model; the full RTL at `LANES` = 4; both testbenches in Verilator and the four-state simulator, with coverage and mutants above their bars; scan chains, the top's clock trunk, routing, GDS and hand-off views at both levels; leakage recovery on both routed levels; Vt reports; constraints by mode; the project's own checks, each seen to fail on a bad input; flat timing with every level's parasitics; `make signoff` and `make handoff` from a clean checkout; the integration notes; CI.
- Traced and fixed at the cause: the flat check had read no tile parasitics (top run 09), which had led to a 0.40 derate on the tile views and a 30 ps shift of the core inputs' hold in the layout flow, both gone; the top's IR rise came from the tiles' power being counted from run 08 on (top run 10); most hold cells came from scan hops between the collector's entries, which the clock trunk's gate copies removed (top run 11).
- Margins that stay, each with its measured reason in the constraints or the specification: a 16 ps early arrival for core input hold in the layout flow (sign-off read 15.9 ps below the flow's own hold there, top run 11), the top's 15 ps hold repair margin (sign-off reads the trunk's wires up to 5 ps a stage later), and the 15 ps setup floor of leakage recovery.
- Weaknesses: the clock check's skew did not halve, because the SRAM lead of R1 (139 ps at SS) and the tiles' insertion delay sit inside it, and the spread among registers grew (top run 11). Flat timing reads the tile's worst setup path 9.1 ps below the tile's own flow on the release layout, 1.8 ps more than the leakage floor allows for, and flat setup keeps +5.9 ps. The top keeps 0.14 points of its 2% drop share, and the north row of tiles reads 2.5 to 3 mV above the south row, untraced. At the top, recovery spent 31 ps of setup for 0.1 uW at SS, because the stage weighs no saving against slack. The top's Liberty view is optimistic on `rst_n` by 394 ps and on `presetn` by 159 ps at SS, since it turns the constraints' bound into a setup arc, and its data inputs differ by up to 12 ps from detailed timing; the integration notes tell you to keep the constraints' bound. The views comparison covers the functional mode only.
- Mutants: every survivor of the sign-off check is now either caught by a test or proved equal to the design. Tile 10 and 98 and 110 and top 20 and 104 are proved equal under the bus rules by `make mutant-proofs` ([tests/mutants](tests/mutants/README.rst), design review R27 and R28), and the sign-off check still counts them as survivors, because it does not read the proofs. The proofs of tile 98 and 110 assume a schedule of the scalar unit's inputs, which a further proof derives on the tile from the tile bus rules; those rules now state three points that the proof needed and the top already kept (design review R29). The step of the proof of 98 that joins its simulation sweep and its unit proofs is an argument written in the proofs' notes, not a machine check, and each two-copy proof starts both copies from the same state.
- Open: nothing. [signoff/pending](signoff/pending) is empty.

RTL freeze: the RTL is frozen at commit `84718e8`. Three later changes, all in the top, each name their reason in their commit and are listed in the specification's section on the outline at RTL freeze: `d3a36cc` and `5c9efa7` (reset and start behaviour, design review R9 and R11) and `6827f83` (sign-off reports of top run 07).

## Using the repository

The tools that the project needs are the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), OpenROAD, Verilator, KLayout
and Python 3.11. `make deps` installs the few Debian packages that are missing
on a new machine.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration run: model tests, both testbenches with coverage and mutants, the proofs of the mutants that are equal to the design, the same benches in the four-state simulator, the tile's flow through global placement with its floorplan check and equivalence proof, and the early sign-off of both levels |
| `make attn_tile-place`, `make attn_top-place` | Synthesis through detailed placement of one level |
| `make signoff` | Both levels from a clean checkout to GDS and hand-off views, then the sign-off command, the project's own checks and the hand-off sets at both levels, in about 80 minutes on 15 cores. Add `SIGNOFF_FLAGS=--record` after a change that moves the main figures, and commit `runs/signoff.csv` |
| `make handoff` | Each level's hand-off set in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, the constraints of both modes and the Vt report, with each Liberty view compared with detailed timing at its ports |
| `make check-all` | The project's own checks on the built layouts, each with its fault: floorplan targets, scan shift, four-state reset, Vt mix and leakage, clocks and SRAM hold, broadcast depth, flat timing, tile views against flat timing |
| `make attn_tile-vt-report`, `make attn_top-vt-report` | The Vt report of one level: the mix by count and area, the TT leakage and the rule it meets; the top's adds the block total |
| `make unit-test` | The unit benches of the arithmetic units, the tile and the top |

Build results go to `build/`, which you can make a link to a larger disk.

## Documents

- [Specification](doc/specification.rst): numerics, tile bus, schedule, memory map, floorplan, clocking, scan and resets
- [Interface](doc/interface.rst): ports, stream formats, registers, and the outcome of colliding requests
- [Integration](doc/integration.rst): outline, pins, power and bumps, clocks, resets, port budgets, scan and the hand-off views
- [Design review](doc/design_review.rst): the review's findings and the test or run that covers each
- [Run records](runs/README.rst): every run that decided something, with the table of runs
- [Release note](doc/release.rst): release 1.0, its commit and the runs that sign it off
