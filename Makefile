# Sorsogon-ATTN build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
TOOLS_DIR = tools
FLOW_COMMON = flow/common
SIGNOFF_JOBS ?= 8
# Add --record after a change that moves the main figures, then commit runs/signoff.csv
SIGNOFF_FLAGS ?=

include $(TOOLS_DIR)/flow.mk
include $(FLOW_COMMON)/platform.mk
include flow/attn_tile.mk
include flow/attn_top.mk
include flow/checks.mk
include flow/attn_top_eco.mk
include flow/attn_top_eco_views.mk
include flow/handoff.mk
include flow/eco_sources.mk
include flow/attn_900.mk
include flow/attn_900_spares.mk
include flow/crossing.mk
include flow/handoff_900.mk

.PHONY: all test ci deps sources check-sources model-test unit-test bench bench-tile bench-top bench-eco bench-900 bench-13 bench-sim mutant-proofs early signoff clean

all: attn_tile-views attn_top-views attn_top_eco-all

# Packages the checks and pictures need beyond the installed tools
deps:
	@scripts/install_deps.sh

# Patched copies of the sources: release 1.1, the 900 MHz grade and the
# spare base
sources: attn_top_eco-sources grade_900-sources spares_900-sources

# The same copies made by four runs of make at once
check-sources:
	@tests/sources/sources_side_by_side.sh build/tests/sources

# Reference model
model-test:
	python3 tests/model/run.py

# Unit benches of the RTL
unit-test:
	@scripts/run_steps.sh \
	    "unit-fp=sh tests/unit/fp/run.sh" \
	    "unit-dot=sh tests/unit/dot/run.sh" \
	    "unit-scalar=python3 tests/unit/scalar/run.py --work build/unit/scalar" \
	    "unit-tile=sh tests/unit/tile/run.sh" \
	    "unit-top=bash tests/unit/top/run_smoke.sh"

# Testbenches, coverage and mutants of both levels, on the RTL
# The two levels run side by side, each with its own share of the cores.
bench:
	@$(MAKE) --no-print-directory -j 4 --output-sync=target bench-tile bench-top bench-eco bench-900 bench-13

bench-tile:
	@scripts/run_steps.sh \
	    "attn_tile-function=signoff run signoff/attn_tile.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/attn_tile.function"

bench-top:
	@scripts/run_steps.sh \
	    "attn_top-function=signoff run signoff/attn_top.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/attn_top.function"

# The ECO top's lock, design and bench on the patched sources. Its coverage
# and mutants run in make signoff, where they keep CI near its time.
bench-eco: attn_top_eco-sources
	@scripts/run_steps.sh \
	    "attn_top_eco-function=signoff run signoff/attn_top_eco.toml -j 2 --only lock,design,bench --out build/signoff/attn_top_eco.ci"

# The 900 MHz grade's lock, design and bench on its sources
bench-900: grade_900-sources
	@scripts/run_steps.sh \
	    "attn_tile_900-function=signoff run signoff/attn_tile_900.toml -j 2 --only lock,design,bench --out build/signoff/attn_tile_900.ci" \
	    "attn_top_900-function=signoff run signoff/attn_top_900.toml -j 2 --only lock,design,bench --out build/signoff/attn_top_900.ci"

# Release 1.3: the spare base's lock, design and bench, the spare tile on the
# grade's sources and the spare top on its own patched copy
bench-13: grade_900-sources spares_900-sources
	@scripts/run_steps.sh \
	    "attn_tile_900_spares-function=signoff run signoff/attn_tile_900_spares.toml -j 2 --only lock,design,bench --out build/signoff/attn_tile_900_spares.ci" \
	    "attn_top_900_spares-function=signoff run signoff/attn_top_900_spares.toml -j 2 --only lock,design,bench --out build/signoff/attn_top_900_spares.ci"

# The same testbench runs in the four-state simulator
bench-sim:
	@scripts/run_steps.sh \
	    "attn_tile-sim=$(TOOLS_DIR)/bench_sim.sh designs/attn_tile.json build/bench_sim/attn_tile" \
	    "attn_top-sim=$(TOOLS_DIR)/bench_sim.sh designs/attn_top.json build/bench_sim/attn_top" \
	    "attn_top_eco-sim=$(MAKE) --no-print-directory attn_top_eco-sim"

# Proofs of the mutants that no bench run can reach
mutant-proofs:
	@scripts/run_steps.sh "mutant-proofs=HARNESS_BUILD='$(HARNESS_BUILD)' python3 tests/mutants/run.py build/mutants"

# Constraints and taps of both levels before routing
# The top's early run reads the tile's timing view at every corner.
# The spare tile's early run reads its detailed placement, the first stage
# that holds the spares.
early: attn_tile-gpl attn_tile-views attn_top-synth attn_tile_900-gpl attn_tile_900-views attn_top_900-synth \
		attn_tile_900_spares-place attn_tile_900_spares-views attn_top_900_spares-synth
	@scripts/run_steps.sh \
	    "attn_tile-early=signoff run signoff/attn_tile.toml -j $(SIGNOFF_JOBS) --early build/attn_tile/3_1_gpl.def" \
	    "attn_top-early=signoff run signoff/attn_top.toml -j $(SIGNOFF_JOBS) --early build/attn_top/1_synth.v" \
	    "attn_tile_900-early=signoff run signoff/attn_tile_900.toml -j $(SIGNOFF_JOBS) --early build/attn_tile_900/3_1_gpl.def" \
	    "attn_top_900-early=signoff run signoff/attn_top_900.toml -j $(SIGNOFF_JOBS) --early build/attn_top_900/1_synth.v" \
	    "attn_tile_900_spares-early=signoff run signoff/attn_tile_900_spares.toml -j $(SIGNOFF_JOBS) --early build/attn_tile_900_spares/3_3_detail.def" \
	    "attn_top_900_spares-early=signoff run signoff/attn_top_900_spares.toml -j $(SIGNOFF_JOBS) --early build/attn_top_900_spares/1_synth.v"

# Everything that continuous integration runs
test ci:
	@scripts/run_steps.sh \
	    "model=$(MAKE) --no-print-directory model-test" \
	    "sources=$(MAKE) --no-print-directory check-sources" \
	    "bench=$(MAKE) --no-print-directory bench" \
	    "bench-sim=$(MAKE) --no-print-directory bench-sim" \
	    "mutant-proofs=$(MAKE) --no-print-directory mutant-proofs" \
	    "figures=$(MAKE) --no-print-directory check-figures" \
	    "attn_tile-flow=$(MAKE) --no-print-directory attn_tile-gpl attn_tile-check-floorplan attn_tile-check-floorplan-fault ATTN_TILE_CHECK_STAGE=3_1_gpl" \
	    "attn_tile-equivalence=$(MAKE) --no-print-directory attn_tile-equivalence ATTN_TILE_EQUIV_STAGE=3_1_gpl" \
	    "early=$(MAKE) --no-print-directory early"

# Release sign-off
# Release 1.3 from the sources to GDS and views. The 800 MHz tile, top and
# ECO top and the 900 MHz tile and top are rebuilt and held to the digests
# of releases 1.0, 1.1 and 1.2. The sign-off command runs on the spare tile
# and the spare top. The project's own checks run on the spare base, with
# the checks of the block's figures through a core reset, and make handoff
# builds the sets of 1.1, 1.2 and the spare base. The spare top's sign-off
# waits for the spare tile's, whose verdict its levels check reads, and the
# own checks wait for the runs whose parasitics their flat timing reads.
# The patched copies of the sources are made first, in one run of make,
# and the layouts start side by side after it; the copies are also made
# under a lock, so that any runs of make may ask for them at once.
# Each runs whatever the verdicts are. The release 1.3 ECO is out of the
# build until it is derived again on the mended spare base; its scripts
# run at commit d857925. make signoff-800
# signs off the three 800 MHz configurations, as release 1.1 did, and
# make signoff-900 the grade's two, with the own checks of both grades, as
# release 1.2 did.
.PHONY: signoff-tile-layout signoff-tile signoff-top-layout signoff-top signoff-eco-layout signoff-eco \
	signoff-digests signoff-900-tile-layout signoff-900-tile signoff-900-top-layout signoff-900-top \
	signoff-checks signoff-checks-900 signoff-800 signoff-900 signoff-digests-900 \
	signoff-spares-tile-layout signoff-spares-tile signoff-spares-top-layout signoff-spares-top \
	signoff-checks-13 signoff-sources
signoff:
	@rm -f build/steps/signoff.*.status
	@$(MAKE) --no-print-directory -k -j 4 signoff-digests signoff-digests-900 signoff-checks-13; \
	status=$$?; grep -h -E '^=== .* (passed|FAILED)' build/steps/signoff.*.status 2>/dev/null; \
	if grep -q -E '^=== .* FAILED' build/steps/signoff.*.status; then status=1; fi; \
	exit $$status

signoff-900:
	@rm -f build/steps/signoff.*.status
	@$(MAKE) --no-print-directory -k -j 4 signoff-digests signoff-900-top signoff-checks signoff-checks-900; \
	status=$$?; grep -h -E '^=== .* (passed|FAILED)' build/steps/signoff.*.status 2>/dev/null; \
	if grep -q -E '^=== .* FAILED' build/steps/signoff.*.status; then status=1; fi; \
	exit $$status

signoff-800:
	@rm -f build/steps/signoff.*.status
	@$(MAKE) --no-print-directory -k -j 4 signoff-top signoff-eco; \
	status=$$?; grep -h -E '^=== .* (passed|FAILED)' build/steps/signoff.*.status 2>/dev/null; \
	if grep -q -E '^=== .* FAILED' build/steps/signoff.*.status; then status=1; fi; \
	exit $$status

signoff-sources:
	@mkdir -p build/steps
	@scripts/run_steps.sh \
	    "sources=$(MAKE) --no-print-directory -j 1 sources" \
	    | tee build/steps/signoff.00-sources.status

signoff-tile-layout: signoff-sources
	@mkdir -p build/steps
	@scripts/run_steps.sh \
	    "attn_tile-layout=$(MAKE) --no-print-directory -j 1 attn_tile-final attn_tile-views attn_tile-picture" \
	    | tee build/steps/signoff.01-tile-layout.status

signoff-tile: signoff-tile-layout
	@scripts/run_steps.sh \
	    "attn_tile-signoff=signoff run signoff/attn_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" \
	    | tee build/steps/signoff.02-tile.status || true

signoff-top-layout: signoff-tile-layout
	@scripts/run_steps.sh \
	    "attn_top-layout=$(MAKE) --no-print-directory -j 1 attn_top-final attn_top-gds attn_top-views attn_top-picture" \
	    | tee build/steps/signoff.03-top-layout.status

signoff-top: signoff-top-layout signoff-tile
	@scripts/run_steps.sh \
	    "attn_top-signoff=signoff run signoff/attn_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" \
	    | tee build/steps/signoff.04-top.status

signoff-eco-layout: signoff-top-layout
	@scripts/run_steps.sh \
	    "attn_top_eco-layout=$(MAKE) --no-print-directory -j 1 attn_top_eco-all" \
	    | tee build/steps/signoff.05-eco-layout.status

signoff-eco: signoff-eco-layout signoff-tile signoff-top
	@scripts/run_steps.sh \
	    "attn_top_eco-signoff=signoff run signoff/attn_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" \
	    | tee build/steps/signoff.06-eco.status

# The rebuilt 800 MHz layouts must be those of releases 1.0 and 1.1
signoff-digests: signoff-top-layout signoff-eco-layout
	@scripts/run_steps.sh \
	    "release-digests=sha256sum --check eco/release_1.0.sha256 eco/release_1.1.sha256" \
	    | tee build/steps/signoff.07-digests.status

signoff-900-tile-layout: signoff-sources
	@mkdir -p build/steps
	@scripts/run_steps.sh \
	    "attn_tile_900-layout=$(MAKE) --no-print-directory -j 1 attn_tile_900-final attn_tile_900-views attn_tile_900-picture" \
	    | tee build/steps/signoff.08-tile-900-layout.status

signoff-900-tile: signoff-900-tile-layout
	@scripts/run_steps.sh \
	    "attn_tile_900-signoff=signoff run signoff/attn_tile_900.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" \
	    | tee build/steps/signoff.09-tile-900.status || true

# The grade's top takes its pins from the 800 MHz top's floorplan, and its
# sign-off holds both grade levels to the 800 MHz layouts, once their
# digests show them to be the releases'
signoff-900-top-layout: signoff-900-tile-layout signoff-top-layout signoff-digests
	@scripts/run_steps.sh \
	    "attn_top_900-layout=$(MAKE) --no-print-directory -j 1 attn_top_900-final attn_top_900-gds attn_top_900-picture" \
	    | tee build/steps/signoff.10-top-900-layout.status

signoff-900-top: signoff-900-top-layout signoff-900-tile
	@scripts/run_steps.sh \
	    "attn_top_900-signoff=signoff run signoff/attn_top_900.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" \
	    | tee build/steps/signoff.11-top-900.status || true

signoff-checks: signoff-top-layout signoff-eco-layout
	@scripts/run_steps.sh \
	    "own-checks=$(MAKE) --no-print-directory -j 1 check-all" \
	    "eco-checks=$(MAKE) --no-print-directory -j 1 check-eco" \
	    "handoff=$(MAKE) --no-print-directory -j 1 handoff-set" \
	    | tee build/steps/signoff.12-checks.status

# The grade's flat timing reads the parasitics of both grade sign-off runs
signoff-checks-900: signoff-900-top signoff-900-tile
	@scripts/run_steps.sh \
	    "own-checks-900=$(MAKE) --no-print-directory -j 1 check-900" \
	    "handoff-900=$(MAKE) --no-print-directory -j 1 handoff-900" \
	    | tee build/steps/signoff.13-checks-900.status

# The rebuilt 900 MHz layouts must be those of release 1.2
signoff-digests-900: signoff-900-top-layout
	@scripts/run_steps.sh \
	    "release-digests-900=sha256sum --check eco/release_1.2.sha256" \
	    | tee build/steps/signoff.14-digests-900.status

signoff-spares-tile-layout: signoff-sources
	@mkdir -p build/steps
	@scripts/run_steps.sh \
	    "attn_tile_900_spares-layout=$(MAKE) --no-print-directory -j 1 attn_tile_900_spares-final attn_tile_900_spares-views attn_tile_900_spares-picture" \
	    | tee build/steps/signoff.15-spares-tile-layout.status

signoff-spares-tile: signoff-spares-tile-layout
	@scripts/run_steps.sh \
	    "attn_tile_900_spares-signoff=signoff run signoff/attn_tile_900_spares.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" \
	    | tee build/steps/signoff.16-spares-tile.status || true

# The spare top takes its pins from the 800 MHz top's floorplan, as the
# grade's top does
signoff-spares-top-layout: signoff-spares-tile-layout signoff-top-layout signoff-digests
	@scripts/run_steps.sh \
	    "attn_top_900_spares-layout=$(MAKE) --no-print-directory -j 1 attn_top_900_spares-final attn_top_900_spares-gds attn_top_900_spares-picture" \
	    | tee build/steps/signoff.17-spares-top-layout.status

signoff-spares-top: signoff-spares-top-layout signoff-spares-tile
	@scripts/run_steps.sh \
	    "attn_top_900_spares-signoff=signoff run signoff/attn_top_900_spares.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" \
	    | tee build/steps/signoff.18-spares-top.status || true

# The own checks' flat timing reads the parasitics of both spare sign-off
# runs, and make handoff the 800 MHz, grade and spare layouts
signoff-checks-13: signoff-spares-tile signoff-spares-top signoff-900-top-layout signoff-eco-layout
	@scripts/run_steps.sh \
	    "own-checks-spares=$(MAKE) --no-print-directory -j 1 check-900-spares" \
	    "figures-checks=$(MAKE) --no-print-directory -j 1 check-figures" \
	    "handoff=$(MAKE) --no-print-directory -j 1 handoff" \
	    | tee build/steps/signoff.21-checks-13.status

clean: attn_tile-clean attn_top-clean
	rm -rf build/signoff build/steps build/unit
