# Sorsogon-ATTN

Sorsogon-ATTN is the attention backward engine of a training accelerator. For
sixteen query rows against a block of 128 keys it rebuilds each row's
log-sum-exp, recomputes every probability P, and forms dS = P(dP - D), which
leave the block rounded to BF16 for the neighbouring matrix engine. It is
hardened on ASAP7 at 800 MHz in two levels: sixteen copies of one tile
(`attn_tile`, one query row each, four BF16 lanes) and a top (`attn_top`) with
the sequencer, the APB registers, the load path, eight 256x128 SRAMs holding K
and V, the operand broadcast spine and the vector unit's writeback
pass-through. Release 1.1 adds an error interrupt, made as an ECO on the
routed top of release 1.0.

![The placed top: sixteen tiles in two rows, the hub with the eight SRAMs in the middle, the spine between the rows](doc/figures/attn_top_placed.png)

## Targets and results

Release 1.1 is signed off by one `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit `249f41c`, which rebuilt both levels of release 1.0, made the ECO on the routed top, and ran the sign-off command on the tile, the top and the ECO top and the project's own checks in 156 minutes: ECO run 01. The rebuilt tile and top have release 1.0's digests and sign-off figures (tile run 07 and top run 12, release 1.0 at commit `64bff2c`), so the rows below that name those runs hold for 1.1 too. The records are in [runs/](runs/README.rst), and the [release note](doc/release.rst) lists what each release holds.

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
| ECO top: setup at SS and hold at FF, both modes | met | func +31.8 ps at SS and +12.3 ps at FF, shift +766.4 ps and +12.3 ps (sign-off) | ECO 01 |
| ECO size: cells added, moved, removed, resized; nets routed again | fewest cells; no start cell moved; only the changed nets | 8 cells added (goal at most 8), none moved, removed or resized; 22 nets, exactly those whose pins change | ECO 01 |
| ECO top: flat timing, func setup SS / hold FF | met | +5.9 / +11.7 ps, as on 1.0 | check-eco, ECO 01 |
| ECO top: static drop, VDD and VSS | 2% of the 3% | 1.86% on VDD and 1.81% on VSS, as on 1.0 | ECO 01 |
| ECO top: leakage | reported | 1,036.85 uW at SS with the SRAMs (1.2 nW more than on 1.0); own cells 4.97 uW at TT | ECO 01, check-eco |
| ECO top: coverage and mutants on the patched sources | top's bars | lines 96.3%, branches 93.8%; mutants 29 of 30, 19 of 20 in control | ECO 01 |
| ECO top: scan chain 16 | one longer | 79 flip-flops, all chains shift | check-eco, ECO 01 |

## Status

Release 1.1 is signed off: SIGNOFF PASS for the tile (27 checks), the top of release 1.0 (30 checks) and the ECO top (32 checks, with the frozen check, the ECO's goals and its fault), all in ECO run 01. The project's own checks pass on the 1.0 top (sixteen with their faults) and on the ECO top (scan, four-state reset on the patched RTL, flat timing, clocks, Vt and leakage), and `make handoff` built the ECO top's set beside the tile's. The RTL, constraints and flow scripts of release 1.0 are unchanged, and `make` still rebuilds its databases with the same digests; the 1.1 change stands as patches in [eco/](eco/) and as the ECO stages of `make attn_top_eco-all` (specification, section Release 1.1 change).

- Closed in 1.1: the error interrupt in the interface and the specification; the RTL and testbench patches, with the testbench checking `irq_done` at every `pclk` edge and the cases of design review R39 and R40; coverage and mutants on the patched sources at the top's bars; the netlist change derived from the patched RTL's synthesis and proved equal to it by the sign-off equivalence check with `scan_mode` free; the ECO of eight cells on free sites with the new register on chain 16, its clock from the existing leaf and only the 22 changed nets routed again; its sign-off configuration with the frozen check and goals; the own checks on the ECO top; hand-off views without the reset optimism, shift-mode views and the comparison in both modes; the review of the change (R30 to R43); the masks list; CI with the ECO's lock, design and bench.
- Closed in 1.0 and unchanged: the specification, interface and review table, with the closure reading (R14 to R18), the clock tree reading (R19 to R25) and the surviving mutants (R26 to R29); the bit-exact model; the RTL at `LANES` = 4; both testbenches in Verilator and the four-state simulator; scan chains, the top's clock trunk, routing, GDS and views at both levels; leakage recovery; Vt reports; constraints by mode; the own checks, each seen to fail on a bad input; flat timing with every level's parasitics; the integration notes.
- Margins that stay, each with its measured reason in the constraints or the specification: a 16 ps early arrival for core input hold in the layout flow (top run 11), the top's 15 ps hold repair margin, and the 15 ps setup floor of leakage recovery.
- Not met or not checked in 1.1: the equivalence checker gave no answer on the ECO top in four runs of up to 15 minutes, so the sign-off command's equivalence and RTL checks alone prove the ECO netlist ([tools/README.rst](tools/README.rst)). The sign-off DRC checks a fifth of the die's windows at random, so it may not have looked at the changed area, where the router reported no violation. The mutants of the sign-off check drew no line of the change; hand-made mutants of the new lines were caught once, outside any committed check. The ECO top's coverage and mutants run in `make signoff`, not in CI, to keep CI near its time. Four of the eight new cells stand in the rectangle of the load-control placement region, which holds no group in the final database.
- Weaknesses: setup at SS fell by 0.9 ps (+32.7 to +31.8 ps) on a `clk` path beside the new wires, through coupling. The top's data inputs stay optimistic in the Liberty views on hold by up to 21.7 ps at SS, which the integration notes tell you to keep as margin. The clock check's skew did not halve (top run 11). Flat setup inside the tiles reads +5.9 ps, 9.1 ps below the tile's own flow. The top keeps 0.14 points of its 2% drop share, and the north row of tiles reads 2.5 to 3 mV above the south row, untraced. At the top, recovery spent 31 ps of setup for 0.1 uW at SS. A start that a core reset drops still raises no interrupt (design review R41).
- Mutants: every survivor of the sign-off check is caught by a test or proved equal to the design by `make mutant-proofs` ([tests/mutants](tests/mutants/README.rst), design review R27 to R29). The ECO configuration draws the same mutants, with the same two survivors, top 20 and 104, that the proofs cover.
- CI (`.ci/run`, which runs `make test` in seven steps) passed on a clean clone of `249f41c` with an empty HOME in 29.5 minutes, above the 20 minutes aimed at; the commits after it change documents and records only.
- Open: nothing. [signoff/pending](signoff/pending) is empty.

RTL freeze: the RTL is frozen at commit `84718e8`. Three later changes, all in the top, each name their reason in their commit and are listed in the specification's section on the outline at RTL freeze: `d3a36cc` and `5c9efa7` (reset and start behaviour, design review R9 and R11) and `6827f83` (sign-off reports of top run 07). Release 1.1 changes no file in `rtl/`; its RTL change is the patch `eco/attn_apb_regs.patch`.

## Using the repository

The tools that the project needs are the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), OpenROAD, Verilator, KLayout
and Python 3.11. `make deps` installs the few Debian packages that are missing
on a new machine.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration run: model tests, both testbenches with coverage and mutants, the ECO configuration's bench on the patched sources, the proofs of the mutants that are equal to the design, the same benches in the four-state simulator, the tile's flow through global placement with its floorplan check and equivalence proof, and the early sign-off of both levels |
| `make attn_tile-place`, `make attn_top-place` | Synthesis through detailed placement of one level |
| `make signoff` | Both levels from a clean checkout to GDS and hand-off views, the release 1.1 ECO on the routed top, then the sign-off command on the tile, the top and the ECO top, the project's own checks on both tops and the hand-off sets, in about 160 minutes on 15 cores. Add `SIGNOFF_FLAGS=--record` after a change that moves the main figures, and commit `runs/signoff.csv` |
| `make attn_top_eco-all` | The ECO: the patched sources, their synthesis, the derived netlist change, the layout change on the 1.0 top's database, extraction, GDS, picture, views, Vt report and the list of changed layers, in `build/attn_top_eco/` |
| `make check-eco` | The own checks on the ECO top: scan shift, four-state reset of the patched RTL with its fault, flat timing, clocks, Vt and leakage |
| `make bench-eco`, `make attn_top_eco-bench` | The ECO configuration's lock, design and bench on the patched sources; the second adds coverage and mutants |
| `make handoff` | The hand-off sets in `build/handoff/`, the ECO top's beside the tile's: GDS, LEF, Liberty at SS, TT and FF of both modes, netlist, SPEF at each corner, the constraints of both modes and the Vt report, with each Liberty view compared with detailed timing at its ports in both modes |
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
- [Release note](doc/release.rst): releases 1.1 and 1.0, their commits and the runs that sign them off
