# Sorsogon-ATTN

Sorsogon-ATTN is the attention backward engine of a training accelerator. For
sixteen query rows against a block of 128 keys it rebuilds each row's
log-sum-exp, recomputes every probability P, and forms dS = P(dP - D), which
leave the block rounded to BF16 for the neighbouring matrix engine. It is
hardened on ASAP7 in two levels: sixteen copies of one tile (`attn_tile`, one
query row each, four BF16 lanes) and a top (`attn_top`) with the sequencer,
the APB registers, the load path, eight 256x128 SRAMs holding K and V, the
operand broadcast spine and the vector unit's writeback pass-through.
Release 1.0 runs at 800 MHz, and release 1.1 adds an error interrupt, made as
an ECO on its routed top. Release 1.2 adds a 900 MHz speed grade
(`attn_tile_900` and `attn_top_900`) with the function of 1.1, in the same
outlines and on the same pins, so that it drops into the 800 MHz floorplan.
Release 1.3, in work, gives the grade a base with spare cells
(`attn_tile_900_spares` and `attn_top_900_spares`) whose top also keeps the
block's `CYCLES` and `LOAD_ERR` steady through a core reset, a defect that
releases 1.0 to 1.2 keep.

![The placed top: sixteen tiles in two rows, the hub with the eight SRAMs in the middle, the spine between the rows](doc/figures/attn_top_placed.png)

## Targets and results

Release 1.2 is signed off by one `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit `c8ed671`, which rebuilt the 800 MHz tile, top and ECO top and held them to the digests of releases 1.0 and 1.1, laid out and signed off both 900 MHz levels, and ran the project's own checks and hand-off sets of both grades in 119 minutes: 900 MHz run 07. The 800 MHz figures are those of release 1.1 (tile run 07, top run 12, ECO run 01), which the digests show to be unchanged. The records are in [runs/](runs/README.rst), and the [release note](doc/release.rst) lists what each release holds. The last column is the base of release 1.3, in work and not released: the spare tile of spare base run 01, signed off again unchanged, and the spare top laid out again with the mend of the block's figures and signed off in spare base run 03, at commit `b39243d`.

| Target | Specification | 800 MHz, releases 1.0 and 1.1 | 900 MHz, release 1.2 (run 07) | Release 1.3 base, in work (spare base runs 01 and 03) |
|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 40 ps uncertainty, sign-off | 800 MHz; 900 MHz in the grade | tile +20.3 ps, top +32.7 ps, ECO top +31.8 ps (tile 07, top 12, ECO 01) | tile +18.8 ps, top +13.3 ps | tile +29.1 ps, top +37.2 ps |
| Hold at FF, 10 ps uncertainty, sign-off | met | tile +11.5 ps, top +12.3 ps | tile +13.8 ps, top +12.3 ps | tile +13.8 ps, top +9.9 ps |
| Both modes at SS, TT and FF | met | shift setup +766.4 ps at SS (ECO 01) | every corner and mode met; shift setup +787.5 ps at SS | every corner and mode met; shift setup +660.1 ps at SS |
| Flat timing across both levels, func setup SS / hold FF | met in both modes | +5.9 / +11.7 ps (check-flat, top 12) | +12.8 / +12.3 ps, inside the tiles +18.8 / +13.9 ps (check-900) | +29.1 / +9.9 ps, inside the tiles +29.1 / +13.8 ps (check-900-spares) |
| Tile's sign-off against flat timing at its worst instance | within 3 ps, or pessimistic | 14.4 ps optimistic (900 MHz run 06) | 0.0 ps (check-tile-flat) | 0.0 ps (check-tile-flat) |
| Tile views against flat timing at the tile pins | within a few ps, or pessimistic | at most 2.2 ps optimistic at SS (top 12) | passed (check-tile-views) | passed (check-tile-views) |
| Top's Liberty views against detailed timing | within 1 ps, or pessimistic | hold at the data inputs up to 21.7 ps optimistic, 25 ps margin asked (ECO 01) | every figure within 0.9 ps, both modes at SS, TT and FF (handoff-900) | every figure within 1.0 ps, both modes at SS, TT and FF (handoff-900-spares) |
| Block time, first load beat to `irq_done` | at most 7,600 cycles | 7,180 cycles, 8.98 us | 7,190 cycles, 7.99 us | 7,190 cycles, 7.99 us |
| Cells per tile (planned 26,000) | limit 52,000 | 25,015 synthesized, 28,161 placed | 24,914 synthesized, 28,134 placed | 24,914 synthesized, 28,445 placed |
| Top's own cells (planned 14,000) | limit 28,000 | 13,265 synthesized, 25,369 placed (ECO 01) | 13,273 synthesized, 26,110 placed | 13,244 synthesized, 25,399 placed |
| Hold repair cells in the top | few | 3,267 (top 12) | 3,215 on the global routes and 462 on the routed wires | 2,696 on the global routes and 376 on the routed wires |
| Vt mix, each level | SLVT at most 25%, RVT at least 30% | tile 91.4% RVT, 0.5% SLVT; top 97.6%, 0.0% | tile 88.4% RVT, 0.6% SLVT; top 89.3%, 5.9% | tile 87.8% RVT, 0.8% SLVT; top 90.1%, 5.1% |
| TT leakage, after recovery | reported | tile 7.03 uW, top's own 4.97 uW, block about 1,149 uW with the SRAMs, an estimate | tile 8.40 uW, top's own 25.82 uW, block about 1,191 uW, an estimate | tile 9.14 uW, top's own 17.85 uW, block about 1,195 uW, an estimate |
| Workload power and energy of one block | reported | 186.8 mW, 1.68 uJ, estimates | 214.5 mW, 1.71 uJ, estimates | 215.9 mW, 1.73 uJ, estimates |
| Tile utilization; top's own region | 58%; 52% | 58.7%; 52.1% routed | 58.9%; 52.3% routed | 59.4%; 52.1% routed |
| Outline and pins | the frozen outlines; the grade on the 800 MHz pins | tile 8,082.7 um2, top 161,660 um2, aspect 2.08, spine 10.8 um | the same outlines, and every port, pin shape and pin order of both levels equal to release 1.0's (sign-off frozen check) | the same, held by the sign-off frozen check |
| SRAM read to tile word register | exactly 4 cycles | 4 on all 16,384 paths | 4 on all 16,384 paths (check-depth) | 4 on all 16,384 paths (check-depth) |
| SRAM input hold at FF (design review R1), on the SRAMs' typical view with its 10% derate | met without delay cells | +49.9 ps, an estimate, SRAM clock 58.4 ps early | +52.6 ps, an estimate, SRAM clock 62.0 ps early, no delay cell | +28.3 ps, an estimate, SRAM clock 55.3 ps early, no delay cell |
| Top clock tree over flip-flops alone, skew SS / FF | reported | 74.4 / 46.5 ps, insertion 440 to 515 ps at SS | 75.6 / 47.8 ps, insertion 466 to 541 ps at SS | 78.4 / 42.3 ps, insertion 472 to 551 ps at SS |
| Top clock tree with the SRAM and tile pins' leads, skew SS / FF | reported | 224.4 / 98.6 ps | 251.6 / 119.4 ps | 213.9 / 100.9 ps |
| Static drop a rail, VDD / VSS | 3%: tile 1% and top 2%; grade 0.5% and 2.5% | tile 0.12 / 0.12%, top 1.86 / 1.81%, sum 1.98 / 1.94% | tile 0.18 / 0.19%, top 2.14 / 2.09%, sum 2.32 / 2.28% | tile 0.19 / 0.16%, top 2.17 / 2.11%, sum 2.36 / 2.27% |
| Coverage, lines and branches | at least 90% | tile 99.5% and 99.3%, top 96.3% and 93.8% | the same on the grade's sources | top 96.4% and 93.8% on the base's sources |
| Mutants caught | 26 of 30, 14 of 20 in control | tile 29 and 18, top 29 and 19 | tile 29 and 18, top 29 and 19 | top 29 and 19 |
| ECO of release 1.1: cells added, moved, removed, resized; nets routed again | fewest cells, only the changed nets | 8, 0, 0, 0; 22 nets (ECO 01) | not applicable | not applicable |

## Status

Release 1.3 is in work and not released. Its base gives the 900 MHz grade spare cells (`attn_tile_900_spares`, `attn_top_900_spares`) and keeps the block's `CYCLES` and `LOAD_ERR` steady through a core reset (design review D1). The metal-only ECO on that base that is to close design review R41 (`attn_top_900_eco`, `IRQ.RESET_ERR`) is deferred: it was derived on the base before the mend, so its make files, scripts, patches, design and configuration stay in the tree, out of `make`, `make signoff` and CI, and run at commit `d857925`. Releases 1.0, 1.1 and 1.2 stay as released and keep defect D1, which their documents and configurations state.

- Closed now, the block's figures through a core reset (D1): the spare top's sequencer keeps `cycle_count` and `load_error` through a core reset and drops `busy` two `clk` edges after done, by the patch `eco/release_1.3/base/attn_sequencer.patch` on the spare top's own copy of the sources; the bench's core_reset run adds five core resets around the `pclk` edge that takes the figures and a start in the window that `busy` now closes, and fails on release 1.2's sequencer, both as the sign-off's fault `figures_cleared_by_core_reset` and in the other simulator (`make attn_top_900_spares-bench-fault`); the crossing is checked by a timing model (`make check-crossing`: no change of the 33 bits within a core period of 18,990 captures, 7,839 of them after a core reset, while release 1.2's sequencer gives 508 violations, `make check-crossing-fault`); the spare top laid out again and signed off with `--record` (spare base run 03: SIGNOFF PASS, 32 checks with the fault, setup +37.2 ps at SS, hold +9.9 ps at FF, drop 2.17%), the spare tile signed off again unchanged (SIGNOFF PASS, 29 checks), `make check-900-spares` 20 of 20 with flat timing at +29.1 ps setup and +9.9 ps hold, and the base's hand-off set within 1.0 ps in both modes at SS, TT and FF; the crossing's reason in every top configuration made true of its release; the specification, interface and review table (D1).
- Closed now, the release 1.0 top's unread-input allowance (D2): it lists `apb_paddr[0]`, `apb_paddr[1]` and `apb_pwdata[2]` to `[31]`, and the rebuilt release 1.0 top, equal to its digests, passes sign-off with it (top run 13: SIGNOFF PASS, 31 checks, all 32 listed bits found unread).
- Closed now, the documents: the interface's load tready, start refusal and start timing, `DONE_PENDING` after an APB reset, and the `irq_done` ranges of both grades (16 to 24 and 18 to 27 `clk` cycles after done, 7,179 to 7,187 and 7,181 to 7,190 from the first load beat; 7,180 and 7,190 are the workload run's figures), and the start after a core reset that clears a done; the SRAM hold figures marked as estimates.
- Closed earlier for 1.3: release 1.2's digests (`eco/release_1.2.sha256`, S4); the spare rule, levels, designs, configurations and flow parameter `SPARE_CELLS`; the spare check with its faults; the spare base's first closure (spare base run 01); the stronger-driver hold margin of R47 on the spare base, at most 5.1 ps against the 7 ps asked (spare base run 03; 5.4 ps on the earlier layout of run 02); the reviews S1 to S5 and V1 to V6. The ECO's function, mapping and first layout (ECO 900 runs 01 to 05) stand at `d857925`.
- Closed now, `make signoff` from a clean checkout (design review D3): it makes the patched copies of the sources (release 1.1, the 900 MHz grade and the spare base) first, in one run of make, and makes each copy under a lock, so that runs of make side by side can ask for it. `make check-sources`, in `make test`, makes the copies in three rounds of four runs of make at once and compares them with the copies made alone. One `make signoff` on a clean clone of `6cd6cf9`, with an empty HOME, exited 0 in 54 minutes with every step passed (spare base run 04): the 800 MHz and 900 MHz layouts equal to the digests of releases 1.0, 1.1 and 1.2, SIGNOFF PASS for the spare tile (29 checks) and the spare top (33 checks), `make check-900-spares` 20 of 20, the figures checks and all three hand-off sets, and both spare levels' final layouts equal, byte for byte, to those of spare base run 03, whose figures stand. `make signoff-900` (56 minutes) and `make signoff-800` (74 minutes) on clean clones of `2cda8f5` also exited 0 with every step passed, the sign-off command's verdict SIGNOFF PASS on all five of their levels and every rebuilt layout equal to its release's digests.
- CI (`.ci/run`, which runs `make test`) passed on clean clones of `6cd6cf9` (24 minutes, while `make signoff` shared the machine) and of `2cda8f5` (32 minutes, beside `make signoff-800` and `make signoff-900`), with an empty HOME, 9 steps with `make check-sources`; the release 1.3 ECO's runs left CI with the ECO.
- Open for 1.3: the ECO of R41 must be derived again on the mended base, where `busy` falls after done, and laid out. Its mapping had shown that no choice of free spares keeps every net within its driver's load bound for the 29-gate change (ECO 900 run 04), and two-spare gates and spare buffers as repeaters were the next steps. The release run of 1.3 has not been made.
- Weaknesses listed for 1.3: the spare base carries five closure settings of its own in `settings_spares.tcl`, each with its reason; the spare tile stands at 59.40% against its 59.5% bound; the two-edge spacing of `busy` after done rests on the paths' one-period bound and an argument, since no simulation here can tell it from one edge, and the crossing's timing model resolves its synchronizers at once; the sign-off's mutant draw took no line of the mend; the figures are unknown in the core from power-on to the first start, which the APB side never takes; the spare top's SRAM input hold is +28.3 ps against +52.6 ps in release 1.2.

Release 1.2 is signed off: SIGNOFF PASS for `attn_tile_900` (28 checks) and `attn_top_900` (31 checks, with the frozen check against the release 1.0 layouts) in 900 MHz run 07, with the rebuilt 800 MHz tile, top and ECO top equal to the digests of releases 1.0 and 1.1, the project's own checks passing on both grades, and the hand-off sets of both built. Releases 1.0 and 1.1 are unchanged, and their sign-off verdicts are those of ECO run 01; `make signoff-800` signs them off again.

- Closed in 1.2: the grade's levels, designs, sign-off configurations and locked limits; the constraints and flow with the period and the grade's settings as parameters, and the derived budgets at 1,111 ps; the first reading by path class and the closure plan (900 MHz run 01); closure of both levels at 1.111 ns without RTL changes (run 02); the tile's sign-off held to flat timing at its instances, within 3 ps by a check of its own (run 06); the drop within the new shares, with the north-south difference traced to the phase of the top's M6 straps (run 03); recovery that weighs each swap's saving against the slack it spends (run 04); views within 1 ps of detailed timing at every figure, with the input hold fixed in the views (run 05); the drop-in pins and outline held by sign-off; the review of the grade's plan (G1 to G5) and of its implementation (R44 to R53); CI with the grade's lock, design, bench and early runs.
- Closed in 1.1 and 1.0 and unchanged: the error interrupt by an ECO, the specification, interface and review table, the bit-exact model, the RTL, both testbenches, scan, routing, GDS and views at both levels, leakage recovery, Vt reports, constraints by mode, the own checks and the integration notes.
- Not met or not checked in 1.2: the 900 MHz top keeps the least setup at the writeback inputs, +13.3 ps at SS in sign-off, because their 680 ps budget stays in ns. The hold margin of 7 ps that the integration notes give for drivers stronger than the constraints' was first measured on an earlier layout of the grade; measured again on the release 1.2 top in both modes at SS, TT and FF with every buffer of the kit, the views were at most 5.9 ps optimistic on input hold (spare base run 02, design review R47). Releases 1.0 and 1.1 were held to their digests in the release run, not signed off again. The 800 MHz flat check still counts its port budgets from the mean over both levels' registers. The sign-off DRC samples a part of the die's windows.
- Weaknesses that stay from 1.1: the equivalence checker gave no answer on the ECO top, so the sign-off command's equivalence and RTL checks alone prove the ECO netlist ([tools/README.rst](tools/README.rst)); the mutants of the sign-off check drew no line of the ECO's change; four ECO cells stand in the load-control region's rectangle; a start that a core reset drops raises no interrupt (design review R41, whose fix in release 1.3 is deferred); a core reset whose `clk` edge 4 comes in the last core period before the `pclk` edge that takes `CYCLES` and `LOAD_ERR` can leave them at a value that is neither the block's nor 0 (design review D1, in releases 1.0 to 1.2, mended on the release 1.3 base); the 1.1 views keep their 25 ps input hold margin.
- CI (`.ci/run`, which runs `make test`) passed on a clean clone of `c8ed671` with an empty HOME in 45 minutes (44 min 56 s), while the release run shared the machine. It now also runs the lock, design and bench checks and the early sign-off of both 900 MHz levels.
- Open: nothing. [signoff/pending](signoff/pending) is empty.

RTL freeze: the RTL is frozen at commit `84718e8`, with the three later changes listed in the specification's section on the outline at RTL freeze. Release 1.1 changes no file in `rtl/`; its RTL change is the patch `eco/attn_apb_regs.patch`. The 900 MHz grade needed no RTL change. The release 1.3 base changes the sequencer by the patch `eco/release_1.3/base/attn_sequencer.patch`, on the spare top's copy of the sources, and `rtl/` stays as released.

## Using the repository

The tools that the project needs are the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), OpenROAD, Verilator, KLayout
and Python 3.11. `make deps` installs the few Debian packages that are missing
on a new machine.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration run: model tests, the patched source copies made by four runs of make at once, both testbenches with coverage and mutants, the benches of the ECO configuration, of both 900 MHz levels and of both spare levels, the proofs of the mutants that are equal to the design, the same benches in the four-state simulator, the checks of the block's figures through a core reset, the tile's flow through global placement with its floorplan check and equivalence proof, and the early sign-off of the 800 MHz, 900 MHz and spare levels |
| `make attn_tile-place`, `make attn_top-place` | Synthesis through detailed placement of one level |
| `make attn_tile_900-TARGET`, `make attn_top_900-TARGET` | Any target of the tile's or the top's flow for the 900 MHz grade, such as `make attn_top_900-final`, with the grade's period, settings, sources and build folders |
| `make attn_tile_900-path-classes`, `make attn_top_900-path-classes` | The worst setup path of each class at one stage, with its depth and Vt flavours |
| `make signoff` | Release 1.3's sign-off from a clean checkout: the patched copies of the sources made first, then the 800 MHz tile, top and ECO top and the 900 MHz tile and top rebuilt and held to the digests of releases 1.0, 1.1 and 1.2, the spare tile and spare top laid out and signed off, the project's own checks and the figures checks on the spare base, and the hand-off sets of 1.1, 1.2 and the spare base. Add `SIGNOFF_FLAGS=--record` after a change that moves the main figures, and commit `runs/signoff.csv` |
| `make signoff-900` | Release 1.2's sign-off run: the digests of 1.0 and 1.1, both 900 MHz levels laid out and signed off, and the own checks and hand-off sets of both grades, in about 120 minutes on 15 cores |
| `make signoff-800` | The sign-off command on the three 800 MHz configurations, as release 1.1 ran it |
| `make attn_top_eco-all` | The ECO: the patched sources, their synthesis, the derived netlist change, the layout change on the 1.0 top's database, extraction, GDS, picture, views, Vt report and the list of changed layers, in `build/attn_top_eco/` |
| `make check-eco` | The own checks on the ECO top: scan shift, four-state reset of the patched RTL with its fault, flat timing, clocks, Vt and leakage |
| `make bench-eco`, `make attn_top_eco-bench` | The ECO configuration's lock, design and bench on the patched sources; the second adds coverage and mutants |
| `make handoff` | The hand-off sets of releases 1.1 and 1.2 and of the release 1.3 base in `build/handoff/`, `build/handoff/900` and `build/handoff/900_spares`, each top's beside its tile's: GDS, LEF, Liberty at SS, TT and FF of both modes, netlist, SPEF at each corner, the constraints of both modes and the Vt report, with each Liberty view compared with detailed timing at its ports in both modes; `make handoff-set` builds the release 1.1 set alone |
| `make check-all` | The project's own checks on the built layouts, each with its fault: floorplan targets, scan shift, four-state reset, Vt mix and leakage, clocks and SRAM hold, broadcast depth, flat timing, tile views against flat timing |
| `make check-900`, `make handoff-900` | The same checks on the 900 MHz grade, with the tile's sign-off against flat timing inside its instances, and the grade's hand-off sets in `build/handoff/900/` |
| `make attn_tile_900_spares-TARGET`, `make attn_top_900_spares-TARGET` | Any target of either level's flow for the spare base of release 1.3: the grade with `SPARE_CELLS` set and build folders of its own, such as `make attn_top_900_spares-final` |
| `make check-900-spares` | The own checks on the spare base, with the spare check (every spare placed, RVT, tied, clocked and on a chain) and its fault |
| `make attn_top_900_eco-all`, at commit `d857925` | The metal-only ECO of release 1.3 on the routed spare top, out of the build since the base's mend: the patched sources and their synthesis, the netlist change mapped onto free spares, the edit, the route of the changed nets' new branches on M2 to M4, extraction, GDS, the layer comparison, picture, views and Vt report, in `build/attn_top_900_eco/`; stages such as `make attn_top_900_eco-map` run alone |
| `make check-900-eco`, `make handoff-900-eco`, at commit `d857925` | The own checks on the ECO top (scan shift, four-state reset of the release 1.3 RTL with its fault, flat timing, clocks, Vt and leakage), and its hand-off set in `build/handoff/900_eco/` |
| `make sources`, `make check-sources` | The patched copies of the sources (release 1.1, the 900 MHz grade and the spare base, in `build/attn_top_eco/src`, `build/grade_900/src` and `build/spares_900/src`), each made under a lock so that runs of make side by side can ask for it; the second makes them alone and then in three rounds of four runs of make at once, from empty folders, and compares the copies |
| `make bench-13` | The lock, design and bench of the spare levels, the spare top's on its patched sources (`make spares_900-sources`, in `build/spares_900/src`) |
| `make check-figures` | The checks of the block's figures through a core reset: the spare bench's core_reset run on release 1.2's sequencer, which must fail (`make attn_top_900_spares-bench-fault`), and the crossing's timing model on the spare top's sequencer and, as its fault, on release 1.2's (`make check-crossing`, `make check-crossing-fault`) |
| `make handoff-900-spares`, `make handoff-900-drivers`, `make handoff-900-spares-drivers` | The spare base's sets in `build/handoff/900_spares/`, and the top's views of release 1.2 or of the spare base compared with detailed timing under each buffer of the kit as the port driver, held to the 7 ps hold margin of the integration notes |
| `make attn_tile-vt-report`, `make attn_top-vt-report` | The Vt report of one level: the mix by count and area, the TT leakage and the rule it meets; the top's adds the block total |
| `make unit-test` | The unit benches of the arithmetic units, the tile and the top |

Build results go to `build/`, which you can make a link to a larger disk.

## Documents

- [Specification](doc/specification.rst): numerics, tile bus, schedule, memory map, floorplan, clocking, scan, resets, the release 1.1 change, the 900 MHz speed grade, the spare cells, the block's figures through a core reset and the release 1.3 change
- [Interface](doc/interface.rst): ports, stream formats, registers, and the outcome of colliding requests
- [Integration](doc/integration.rst): outline, pins, power and bumps, clocks, resets, port budgets, scan and the hand-off views
- [Design review](doc/design_review.rst): the review's findings and the test or run that covers each
- [Run records](runs/README.rst): every run that decided something, with the table of runs
- [Release note](doc/release.rst): releases 1.2, 1.1 and 1.0, their commits, the runs that sign them off and their known defects
