# Spare base of the 900 MHz grade

# The spare base is the 900 MHz grade with spare cells and nothing else. Make
# runs itself again as for the grade, with SPARE_CELLS set and build folders
# of its own. SPARE_CELLS makes each level's settings source their
# settings_spares.tcl, and each level's scan chain stage add the spares
# ahead of stitching. The later assignments on the command line override
# the grade's, so the spare top reads the spare tile's views, and the own
# checks read the spare levels' sign-off runs.
ATTN_TILE_900_SPARES_BUILD = build/attn_tile_900_spares
ATTN_TOP_900_SPARES_BUILD = build/attn_top_900_spares

# Sources of the spare top
# The spare top takes the grade's sources with the patches of
# eco/release_1.3/base/ applied: the sequencer keeps the block's figures
# through a core reset and drops busy two edges after done, and the bench's
# core_reset run adds core resets that meet a done. The patches leave the
# tile's sources alone, so the spare tile elaborates the grade's copy.
SPARES_900_SRC = build/spares_900/src
SPARES_900_PATCHES := $(sort $(wildcard eco/release_1.3/base/*.patch))
SPARES_900_LIST = $(SPARES_900_SRC)/.sources
SPARES_900_STAMP = $(SPARES_900_SRC)/.patched

.PHONY: spares_900-sources
spares_900-sources: $(SPARES_900_STAMP)

# Rewrite the list only when a patch comes or goes
write_spares_900_list = printf '%s\n' $(SPARES_900_PATCHES)
$(SPARES_900_LIST): FORCE
	@mkdir -p $(@D)
	@$(write_spares_900_list) | cmp -s - $@ || $(write_spares_900_list) > $@

# The copy is made under a lock, as the ECO's is
$(SPARES_900_STAMP): $(GRADE_900_STAMP) $(SPARES_900_PATCHES) $(SPARES_900_LIST) scripts/patch_sources.sh
	@ITEMS="$(sort $(foreach tree,$(ECO_TOP_TREES),$(firstword $(subst /, ,$(tree)))))" \
	    PATCHES="$(SPARES_900_PATCHES)" DEPS="$^" \
	    scripts/patch_sources.sh "spare base" "release 1.2" $(GRADE_900_SRC) $(SPARES_900_SRC)

SPARES_900_MAKE = SPARE_CELLS=1 $(GRADE_900_MAKE) \
	ATTN_TILE_BUILD=$(ATTN_TILE_900_SPARES_BUILD) ATTN_TOP_BUILD=$(ATTN_TOP_900_SPARES_BUILD) \
	ATTN_TOP_RTL="$(addprefix $(SPARES_900_SRC)/,$(ATTN_TOP_RTL))" ATTN_TOP_INCLUDE=$(SPARES_900_SRC)/rtl \
	CHECK_FOURSTATE_RTL_DIR=$(SPARES_900_SRC)/rtl \
	CHECK_FOURSTATE_BENCH=$(SPARES_900_SRC)/tests/fourstate/attn_top_fourstate_tb.sv \
	ATTN_TILE_FIGURE=doc/figures/attn_tile_900_spares_routed.png ATTN_TOP_FIGURES=doc/figures/attn_top_900_spares \
	CHECKS_BUILD=$(ATTN_TOP_900_SPARES_BUILD)/checks \
	CHECK_TILE_SIGNOFF=build/signoff/attn_tile_900_spares CHECK_TOP_SIGNOFF=build/signoff/attn_top_900_spares

# Any target of the tile's or the top's flow, for the spare base
# For example, make attn_tile_900_spares-final or make attn_top_900_spares-spares.
attn_tile_900_spares-%: grade_900-sources spares_900-sources
	@$(SPARES_900_MAKE) attn_tile-$*

attn_top_900_spares-%: grade_900-sources spares_900-sources $(GRADE_900_PIN_SOURCE)
	@$(SPARES_900_MAKE) attn_top-$*

# Own checks of the spare base, each with its fault
# The flat timing reads both spare levels' sign-off parasitics, so both
# sign-off runs come first.
.PHONY: check-900-spares
check-900-spares: grade_900-sources spares_900-sources
	@$(SPARES_900_MAKE) check-all

# The core resets that meet a done, on the grade's sequencer
# The bench's core_reset run runs on the spare top's sources with the
# grade's sequencer, which clears the figures in a core reset and drops busy
# before done. The target passes only if the run fails, with CYCLES read
# as 0 where the block's count is due and the start in the window that busy
# now closes answered without an error.
SPARES_900_FAULT = build/spares_900/fault
.PHONY: attn_top_900_spares-bench-fault
attn_top_900_spares-bench-fault: grade_900-sources spares_900-sources
	@rm -rf $(SPARES_900_FAULT) && mkdir -p $(SPARES_900_FAULT)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["files"] = [f.replace(sys.argv[3], sys.argv[4]) if f.endswith("/attn_sequencer.v") else f for f in d["files"]]; \
	    d["bench"]["plusargs"] = [p for p in d["bench"]["plusargs"] if p.startswith("+test=core_reset ")]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' \
	    designs/attn_top_900_spares.json $(SPARES_900_FAULT)/design.json $(SPARES_900_SRC) $(GRADE_900_SRC)
	@grep -q '$(GRADE_900_SRC)/rtl/attn_sequencer.v' $(SPARES_900_FAULT)/design.json \
	    || { echo "bench fault: FAILED, the grade's sequencer is not in the run"; exit 1; }
	@if $(TOOLS_DIR)/bench_sim.sh $(SPARES_900_FAULT)/design.json $(SPARES_900_FAULT) > $(SPARES_900_FAULT)/run.log 2>&1; then \
	    echo "bench fault: FAILED, the core_reset run passed on the grade's sequencer"; exit 1; fi
	@grep -h -E 'BENCH FAIL .*(CYCLES 0, expected|gave apb_pslverr 0, expected 1)' $(SPARES_900_FAULT)/*.log | head -n 4
	@grep -q -E 'BENCH FAIL .*CYCLES 0, expected' $(SPARES_900_FAULT)/*.log \
	    || { echo "bench fault: FAILED, no CYCLES of 0 where the block's count is due"; exit 1; }
	@grep -q -E 'BENCH FAIL .*gave apb_pslverr 0, expected 1' $(SPARES_900_FAULT)/*.log \
	    || { echo "bench fault: FAILED, the start in the window was not seen taken"; exit 1; }
	@echo "bench fault: the core_reset run fails on the grade's sequencer, as it must"

# The checks of the block's figures through a core reset: the bench's core
# resets at a done on the grade's sequencer, and the crossing's timing model
# on both sequencers
.PHONY: check-figures
check-figures:
	@scripts/run_steps.sh \
	    "figures-bench-fault=$(MAKE) --no-print-directory attn_top_900_spares-bench-fault" \
	    "figures-crossing=$(MAKE) --no-print-directory check-crossing" \
	    "figures-crossing-fault=$(MAKE) --no-print-directory check-crossing-fault"
