# Release 1.1 sources of the top

# The frozen trees stay as release 1.0 built them. The ECO's RTL and bench
# changes are the patches in eco/, applied to a copy of those trees.
ECO_TOP_SRC = build/attn_top_eco/src
ECO_TOP_TREES = rtl tb tests/unit/top tests/fourstate model
ECO_TOP_FILES := $(shell find $(ECO_TOP_TREES) -type f ! -name '*.pyc' | sort)
ECO_TOP_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TOP_LIST = $(ECO_TOP_SRC)/.sources
ECO_TOP_STAMP = $(ECO_TOP_SRC)/.patched

.PHONY: attn_top_eco-sources attn_top_eco-bench attn_top_eco-sim attn_top_eco-unit attn_top_eco-fourstate

attn_top_eco-sources: $(ECO_TOP_STAMP)

# Rewrite the list only when a file or patch comes or goes, so that its time
# tells the copy to be made again
write_eco_list = printf '%s\n' $(ECO_TOP_FILES) $(ECO_TOP_PATCHES)
$(ECO_TOP_LIST): FORCE
	@mkdir -p $(@D)
	@$(write_eco_list) | cmp -s - $@ || $(write_eco_list) > $@

FORCE:

# scripts/patch_sources.sh makes the copy under a lock, so that the runs of
# make that make signoff starts side by side can all ask for it
$(ECO_TOP_STAMP): $(ECO_TOP_FILES) $(ECO_TOP_PATCHES) $(ECO_TOP_LIST) flow/eco_sources.mk scripts/patch_sources.sh
	@ITEMS="$(ECO_TOP_FILES)" PATCHES="$(ECO_TOP_PATCHES)" DEPS="$^" \
	    scripts/patch_sources.sh eco "release 1.0" . $(ECO_TOP_SRC)

# Testbench, coverage and mutants of the patched top
attn_top_eco-bench: attn_top_eco-sources
	@scripts/run_steps.sh \
	    "attn_top_eco-function=signoff run signoff/attn_top_eco.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/attn_top_eco.function"

# The same testbench in the four-state simulator
attn_top_eco-sim: attn_top_eco-sources
	@scripts/run_steps.sh \
	    "attn_top_eco-sim=$(TOOLS_DIR)/bench_sim.sh designs/attn_top_eco.json build/bench_sim/attn_top_eco"

# Unit bench of the patched top
attn_top_eco-unit: attn_top_eco-sources
	@scripts/run_steps.sh \
	    "attn_top_eco-unit=BUILD=$(CURDIR)/build/attn_top_eco/unit bash $(ECO_TOP_SRC)/tests/unit/top/run_smoke.sh"

# Four-state reset simulation of the patched top, and its fault
ECO_FOURSTATE = $(MAKE) --no-print-directory CHECKS_BUILD=build/attn_top_eco/checks \
	CHECK_FOURSTATE_RTL_DIR=$(ECO_TOP_SRC)/rtl \
	CHECK_FOURSTATE_BENCH=$(ECO_TOP_SRC)/tests/fourstate/attn_top_fourstate_tb.sv
attn_top_eco-fourstate: attn_top_eco-sources
	@scripts/run_steps.sh \
	    "attn_top_eco-fourstate=$(ECO_FOURSTATE) check-fourstate" \
	    "attn_top_eco-fourstate-fault=$(ECO_FOURSTATE) check-fourstate-fault"
