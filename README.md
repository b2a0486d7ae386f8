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

![The placed top: sixteen tiles in two rows, the hub with the eight SRAMs in the middle, the spine between the rows](doc/figures/attn_top_placed.png)

## Targets and results

Release 1.2 is signed off by one `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit `c8ed671`, which rebuilt the 800 MHz tile, top and ECO top and held them to the digests of releases 1.0 and 1.1, laid out and signed off both 900 MHz levels, and ran the project's own checks and hand-off sets of both grades in 119 minutes: 900 MHz run 07. The 800 MHz figures are those of release 1.1 (tile run 07, top run 12, ECO run 01), which the digests show to be unchanged. The records are in [runs/](runs/README.rst), and the [release note](doc/release.rst) lists what each release holds.

| Target | Specification | 800 MHz, releases 1.0 and 1.1 | 900 MHz, release 1.2 (run 07) |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 40 ps uncertainty, sign-off | 800 MHz; 900 MHz in the grade | tile +20.3 ps, top +32.7 ps, ECO top +31.8 ps (tile 07, top 12, ECO 01) | tile +18.8 ps, top +13.3 ps |
| Hold at FF, 10 ps uncertainty, sign-off | met | tile +11.5 ps, top +12.3 ps | tile +13.8 ps, top +12.3 ps |
| Both modes at SS, TT and FF | met | shift setup +766.4 ps at SS (ECO 01) | every corner and mode met; shift setup +787.5 ps at SS |
| Flat timing across both levels, func setup SS / hold FF | met in both modes | +5.9 / +11.7 ps (check-flat, top 12) | +12.8 / +12.3 ps, inside the tiles +18.8 / +13.9 ps (check-900) |
| Tile's sign-off against flat timing at its worst instance | within 3 ps, or pessimistic | 14.4 ps optimistic (900 MHz run 06) | 0.0 ps (check-tile-flat) |
| Tile views against flat timing at the tile pins | within a few ps, or pessimistic | at most 2.2 ps optimistic at SS (top 12) | passed (check-tile-views) |
| Top's Liberty views against detailed timing | within 1 ps, or pessimistic | hold at the data inputs up to 21.7 ps optimistic, 25 ps margin asked (ECO 01) | every figure within 0.9 ps, both modes at SS, TT and FF (handoff-900) |
| Block time, first load beat to `irq_done` | at most 7,600 cycles | 7,180 cycles, 8.98 us | 7,190 cycles, 7.99 us |
| Cells per tile (planned 26,000) | limit 52,000 | 25,015 synthesized, 28,161 placed | 24,914 synthesized, 28,134 placed |
| Top's own cells (planned 14,000) | limit 28,000 | 13,265 synthesized, 25,369 placed (ECO 01) | 13,273 synthesized, 26,110 placed |
| Hold repair cells in the top | few | 3,267 (top 12) | 3,215 on the global routes and 462 on the routed wires |
| Vt mix, each level | SLVT at most 25%, RVT at least 30% | tile 91.4% RVT, 0.5% SLVT; top 97.6%, 0.0% | tile 88.4% RVT, 0.6% SLVT; top 89.3%, 5.9% |
| TT leakage, after recovery | reported | tile 7.03 uW, top's own 4.97 uW, block about 1,149 uW with the SRAMs, an estimate | tile 8.40 uW, top's own 25.82 uW, block about 1,191 uW, an estimate |
| Workload power and energy of one block | reported | 186.8 mW, 1.68 uJ, estimates | 214.5 mW, 1.71 uJ, estimates |
| Tile utilization; top's own region | 58%; 52% | 58.7%; 52.1% routed | 58.9%; 52.3% routed |
| Outline and pins | the frozen outlines; the grade on the 800 MHz pins | tile 8,082.7 um2, top 161,660 um2, aspect 2.08, spine 10.8 um | the same outlines, and every port, pin shape and pin order of both levels equal to release 1.0's (sign-off frozen check) |
| SRAM read to tile word register | exactly 4 cycles | 4 on all 16,384 paths | 4 on all 16,384 paths (check-depth) |
| SRAM input hold at FF (design review R1) | met without delay cells | +49.9 ps, SRAM clock 58.4 ps early | +52.6 ps, SRAM clock 62.0 ps early, no delay cell |
| Top clock tree over flip-flops alone, skew SS / FF | reported | 74.4 / 46.5 ps, insertion 440 to 515 ps at SS | 75.6 / 47.8 ps, insertion 466 to 541 ps at SS |
| Top clock tree with the SRAM and tile pins' leads, skew SS / FF | reported | 224.4 / 98.6 ps | 251.6 / 119.4 ps |
| Static drop a rail, VDD / VSS | 3%: tile 1% and top 2%; grade 0.5% and 2.5% | tile 0.12 / 0.12%, top 1.86 / 1.81%, sum 1.98 / 1.94% | tile 0.18 / 0.19%, top 2.14 / 2.09%, sum 2.32 / 2.28% |
| Coverage, lines and branches | at least 90% | tile 99.5% and 99.3%, top 96.3% and 93.8% | the same on the grade's sources |
| Mutants caught | 26 of 30, 14 of 20 in control | tile 29 and 18, top 29 and 19 | tile 29 and 18, top 29 and 19 |
| ECO of release 1.1: cells added, moved, removed, resized; nets routed again | fewest cells, only the changed nets | 8, 0, 0, 0; 22 nets (ECO 01) | not applicable |

## Status

Release 1.3 is in work and not released. It gives the 900 MHz grade a base with spare cells (`attn_tile_900_spares`, `attn_top_900_spares`) and makes a metal-only fix on it (`attn_top_900_eco`) that closes design review R41: a start or block that a core reset loses now sets `IRQ.RESET_ERR` and raises `irq_done` with `ERR_IRQ_EN`. Releases 1.0, 1.1 and 1.2 stay as released.

- Closed for 1.3: release 1.2's digests, recorded from a clean build of its release commit and matched by a second build (`eco/release_1.2.sha256`, S4); the spare rule in the specification, written before the fix; the spare levels with their designs, build folders and sign-off configurations on the grade's locked limits, and the spares as the flow parameter `SPARE_CELLS`; the spare check and report, seen to fail on a tied scan enable and an LVT spare; both spare levels closed and signed off with `--record` (spare base run 01): the spare tile on the layout of `2e45f16` (SIGNOFF PASS, 28 checks: setup +29.1 ps at SS, hold +13.8 ps at FF, 59.40% of its rows, drop 0.19%) and the spare top on that of `0311b5f` (SIGNOFF PASS, 31 checks: setup +8.5 ps at SS, hold +6.0 ps at FF, drop 2.16%, workload power 215.7 mW, TT leakage of its own 10.83 uW), with the own checks `make check-900-spares` passing 20 of 20 and flat timing at +1.0 ps setup and +6.0 ps hold, and releases 1.0 to 1.2 rebuilt to their digests from the same sources; the function change as patches in `eco/release_1.3/` with its bench cases, 12 bench runs passing, coverage 96.3% and 93.8%, mutants 29 of 30 with 14 on the new lines, all caught (ECO 900 run 03); the stronger-driver hold margin of R47 measured again on the spare base in both modes at SS, TT and FF, 5.4 ps at most against the 7 ps asked (spare base run 02); the ECO stage through its mapping rule, edit, route of the changed nets' new branches on M2 to M4 with V4 to M9 held, GDS and layer comparison (ECO 900 runs 02 and 04); the review of the plan (S1 to S5) and of the spare rule, function and ECO stage before the first ECO layout (V1 to V6), each with its fix; `make signoff` as the 1.3 run; CI with the spare levels' and the ECO's lock, design, bench and early runs, which passed on clean clones of `c889cdc` and `40ab7ff` with an empty HOME in 46 and 53 minutes while top sign-off runs shared the machine; no run was moved to `make signoff`.
- Open for 1.3: the first ECO layout (ECO 900 run 04), on an earlier spare top, failed sign-off on three groups: the spare top's own slew miss, which the base has since mended; a spare wired to the port net `apb_pwdata[2]` with no buffer between; and the read of `RESET_ERR`, which the side-by-side comparison had not found as a change, so `apb_prdata[2]` kept its 1.2 next state (the sign-off equivalence and gate simulation caught it). With the read added, the change was 33 gates, for which the mapping's search gave up after 200,000 tries. A cut that reads the spare top's own `IRQ` decode (a product of four existing nets) takes it to 29 gates, and the search then shows that no choice of free spares keeps every net within its driver's load bound, though no spare kind runs short: the NOR2, AOI21 and OAI21 gates each reach only a few spares of six groups. So the mended change has no layout yet. Two-spare gates (an AO22 and an inverter for a NOR2) and spare buffers as repeaters are the next steps. The ECO top's hand-off comparison refuses the shift-mode views on the setup requirement of `presetn`, 9.4 ps optimistic at SS, cause not found. The ECO must be laid out again on the final spare base. The release run of 1.3 has not been made.
- Weaknesses listed for 1.3: the spare base carries five closure settings of its own in `settings_spares.tcl` (the tile's route hold margin and leakage setup margin, the top's tile lag, route input hold lead and slow-net mend), each with its reason, where the plan asked for the grade with spares and nothing else; the tile stands at 59.40% against its 59.5% bound; the spare top's margins are thin (+8.5 ps setup and +6.0 ps hold in sign-off, +1.0 ps setup in flat timing); after the first mapping the APB region had no INV, NAND2, NOR2, AOI21 or OAI21 spare left; a start written in the first two idle `pclk` edges after a cut-off block hides that block's loss, which the integration notes rule out for software that reads `BUSY` first; the sign-off equivalence and RTL checks compare the ECO in functional mode only.

Release 1.2 is signed off: SIGNOFF PASS for `attn_tile_900` (28 checks) and `attn_top_900` (31 checks, with the frozen check against the release 1.0 layouts) in 900 MHz run 07, with the rebuilt 800 MHz tile, top and ECO top equal to the digests of releases 1.0 and 1.1, the project's own checks passing on both grades, and the hand-off sets of both built. Releases 1.0 and 1.1 are unchanged, and their sign-off verdicts are those of ECO run 01; `make signoff-800` signs them off again.

- Closed in 1.2: the grade's levels, designs, sign-off configurations and locked limits; the constraints and flow with the period and the grade's settings as parameters, and the derived budgets at 1,111 ps; the first reading by path class and the closure plan (900 MHz run 01); closure of both levels at 1.111 ns without RTL changes (run 02); the tile's sign-off held to flat timing at its instances, within 3 ps by a check of its own (run 06); the drop within the new shares, with the north-south difference traced to the phase of the top's M6 straps (run 03); recovery that weighs each swap's saving against the slack it spends (run 04); views within 1 ps of detailed timing at every figure, with the input hold fixed in the views (run 05); the drop-in pins and outline held by sign-off; the review of the grade's plan (G1 to G5) and of its implementation (R44 to R53); CI with the grade's lock, design, bench and early runs.
- Closed in 1.1 and 1.0 and unchanged: the error interrupt by an ECO, the specification, interface and review table, the bit-exact model, the RTL, both testbenches, scan, routing, GDS and views at both levels, leakage recovery, Vt reports, constraints by mode, the own checks and the integration notes.
- Not met or not checked in 1.2: the 900 MHz top keeps the least setup at the writeback inputs, +13.3 ps at SS in sign-off, because their 680 ps budget stays in ns. The hold margin of 7 ps that the integration notes give for drivers stronger than the constraints' was first measured on an earlier layout of the grade; measured again on the release 1.2 top in both modes at SS, TT and FF with every buffer of the kit, the views were at most 5.9 ps optimistic on input hold (spare base run 02, design review R47). Releases 1.0 and 1.1 were held to their digests in the release run, not signed off again. The 800 MHz flat check still counts its port budgets from the mean over both levels' registers. The sign-off DRC samples a part of the die's windows.
- Weaknesses that stay from 1.1: the equivalence checker gave no answer on the ECO top, so the sign-off command's equivalence and RTL checks alone prove the ECO netlist ([tools/README.rst](tools/README.rst)); the mutants of the sign-off check drew no line of the ECO's change; four ECO cells stand in the load-control region's rectangle; a start that a core reset drops raises no interrupt (design review R41, fixed in release 1.3's RTL); the 1.1 views keep their 25 ps input hold margin.
- CI (`.ci/run`, which runs `make test`) passed on a clean clone of `c8ed671` with an empty HOME in 45 minutes (44 min 56 s), while the release run shared the machine. It now also runs the lock, design and bench checks and the early sign-off of both 900 MHz levels.
- Open: nothing. [signoff/pending](signoff/pending) is empty.

RTL freeze: the RTL is frozen at commit `84718e8`, with the three later changes listed in the specification's section on the outline at RTL freeze. Release 1.1 changes no file in `rtl/`; its RTL change is the patch `eco/attn_apb_regs.patch`. The 900 MHz grade needed no RTL change.

## Using the repository

The tools that the project needs are the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), OpenROAD, Verilator, KLayout
and Python 3.11. `make deps` installs the few Debian packages that are missing
on a new machine.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration run: model tests, both testbenches with coverage and mutants, the benches of the ECO configuration, of both 900 MHz levels, of both spare levels and of the release 1.3 ECO top, the proofs of the mutants that are equal to the design, the same benches in the four-state simulator, the tile's flow through global placement with its floorplan check and equivalence proof, and the early sign-off of the 800 MHz, 900 MHz and spare levels and of the release 1.3 ECO top |
| `make attn_tile-place`, `make attn_top-place` | Synthesis through detailed placement of one level |
| `make attn_tile_900-TARGET`, `make attn_top_900-TARGET` | Any target of the tile's or the top's flow for the 900 MHz grade, such as `make attn_top_900-final`, with the grade's period, settings, sources and build folders |
| `make attn_tile_900-path-classes`, `make attn_top_900-path-classes` | The worst setup path of each class at one stage, with its depth and Vt flavours |
| `make signoff` | Release 1.3's sign-off from a clean checkout: the 800 MHz tile, top and ECO top and the 900 MHz tile and top rebuilt and held to the digests of releases 1.0, 1.1 and 1.2, the spare tile, spare top and ECO top laid out and signed off one after another, the project's own checks on the spare base and the ECO top, and the hand-off sets of 1.1, 1.2 and 1.3. Add `SIGNOFF_FLAGS=--record` after a change that moves the main figures, and commit `runs/signoff.csv` |
| `make signoff-900` | Release 1.2's sign-off run: the digests of 1.0 and 1.1, both 900 MHz levels laid out and signed off, and the own checks and hand-off sets of both grades, in about 120 minutes on 15 cores |
| `make signoff-800` | The sign-off command on the three 800 MHz configurations, as release 1.1 ran it |
| `make attn_top_eco-all` | The ECO: the patched sources, their synthesis, the derived netlist change, the layout change on the 1.0 top's database, extraction, GDS, picture, views, Vt report and the list of changed layers, in `build/attn_top_eco/` |
| `make check-eco` | The own checks on the ECO top: scan shift, four-state reset of the patched RTL with its fault, flat timing, clocks, Vt and leakage |
| `make bench-eco`, `make attn_top_eco-bench` | The ECO configuration's lock, design and bench on the patched sources; the second adds coverage and mutants |
| `make handoff` | The hand-off sets of releases 1.1, 1.2 and 1.3 in `build/handoff/`, `build/handoff/900` and `build/handoff/900_eco`, each top's beside its tile's: GDS, LEF, Liberty at SS, TT and FF of both modes, netlist, SPEF at each corner, the constraints of both modes and the Vt report, with each Liberty view compared with detailed timing at its ports in both modes; `make handoff-set` builds the release 1.1 set alone |
| `make check-all` | The project's own checks on the built layouts, each with its fault: floorplan targets, scan shift, four-state reset, Vt mix and leakage, clocks and SRAM hold, broadcast depth, flat timing, tile views against flat timing |
| `make check-900`, `make handoff-900` | The same checks on the 900 MHz grade, with the tile's sign-off against flat timing inside its instances, and the grade's hand-off sets in `build/handoff/900/` |
| `make attn_tile_900_spares-TARGET`, `make attn_top_900_spares-TARGET` | Any target of either level's flow for the spare base of release 1.3: the grade with `SPARE_CELLS` set and build folders of its own, such as `make attn_top_900_spares-final` |
| `make check-900-spares` | The own checks on the spare base, with the spare check (every spare placed, RVT, tied, clocked and on a chain) and its fault |
| `make attn_top_900_eco-all` | The metal-only ECO of release 1.3 on the routed spare top: the patched sources and their synthesis, the netlist change mapped onto free spares, the edit, the route of the changed nets' new branches on M2 to M4, extraction, GDS, the layer comparison, picture, views and Vt report, in `build/attn_top_900_eco/`; stages such as `make attn_top_900_eco-map` run alone |
| `make check-900-eco`, `make handoff-900-eco` | The own checks on the ECO top (scan shift, four-state reset of the release 1.3 RTL with its fault, flat timing, clocks, Vt and leakage), and its hand-off set in `build/handoff/900_eco/` |
| `make bench-13`, `make attn_top_900_eco-bench` | The lock, design and bench of the spare levels and the ECO top; the second runs the ECO top's bench with coverage and mutants on the release 1.3 RTL |
| `make handoff-900-spares`, `make handoff-900-drivers`, `make handoff-900-spares-drivers` | The spare base's sets in `build/handoff/900_spares/`, and the top's views of release 1.2 or of the spare base compared with detailed timing under each buffer of the kit as the port driver, held to the 7 ps hold margin of the integration notes |
| `make attn_tile-vt-report`, `make attn_top-vt-report` | The Vt report of one level: the mix by count and area, the TT leakage and the rule it meets; the top's adds the block total |
| `make unit-test` | The unit benches of the arithmetic units, the tile and the top |

Build results go to `build/`, which you can make a link to a larger disk.

## Documents

- [Specification](doc/specification.rst): numerics, tile bus, schedule, memory map, floorplan, clocking, scan, resets, the release 1.1 change and the 900 MHz speed grade
- [Interface](doc/interface.rst): ports, stream formats, registers, and the outcome of colliding requests
- [Integration](doc/integration.rst): outline, pins, power and bumps, clocks, resets, port budgets, scan and the hand-off views
- [Design review](doc/design_review.rst): the review's findings and the test or run that covers each
- [Run records](runs/README.rst): every run that decided something, with the table of runs
- [Release note](doc/release.rst): releases 1.2, 1.1 and 1.0, their commits and the runs that sign them off
