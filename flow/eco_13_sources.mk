# Release 1.3 sources of the top

# The release 1.3 change is made on the 900 MHz grade, so its sources are the
# grade's copy with the patches of eco/release_1.3/ applied on top. The patches
# stand in a folder of their own, so that the release 1.1 copy, which takes
# eco/*.patch, does not see them.
ECO_13_SRC = build/attn_top_900_eco/src
ECO_13_PATCHES := $(sort $(wildcard eco/release_1.3/*.patch))
ECO_13_LIST = $(ECO_13_SRC)/.sources
ECO_13_STAMP = $(ECO_13_SRC)/.patched

.PHONY: attn_top_900_eco-sources attn_top_900_eco-bench

attn_top_900_eco-sources: $(ECO_13_STAMP)

# Rewrite the list only when a patch comes or goes
write_eco_13_list = printf '%s\n' $(ECO_13_PATCHES)
$(ECO_13_LIST): FORCE
	@mkdir -p $(@D)
	@$(write_eco_13_list) | cmp -s - $@ || $(write_eco_13_list) > $@

$(ECO_13_STAMP): $(GRADE_900_STAMP) $(ECO_13_PATCHES) $(ECO_13_LIST) flow/eco_13_sources.mk
	@echo "release 1.3: copying $(GRADE_900_SRC) to $(ECO_13_SRC)"
	@find $(ECO_13_SRC) -mindepth 1 -maxdepth 1 ! -name $(notdir $(ECO_13_LIST)) -exec rm -rf {} +
	@cp -r --preserve=mode $(addprefix $(GRADE_900_SRC)/,$(sort $(foreach tree,$(ECO_TOP_TREES),$(firstword $(subst /, ,$(tree)))))) \
	    $(ECO_13_SRC)/
	@for patch in $(ECO_13_PATCHES); do \
	    echo "release 1.3: applying $$patch"; \
	    patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_13_SRC) < $$patch \
	        || { echo "FAILED: $$patch does not apply cleanly to the release 1.2 sources"; exit 1; }; \
	done
	@touch $@
	@echo "release 1.3: the sources are ready in $(ECO_13_SRC)"

# Lock, design, bench, coverage and mutants of the patched top
attn_top_900_eco-bench: attn_top_900_eco-sources
	@scripts/run_steps.sh \
	    "attn_top_900_eco-function=signoff run signoff/attn_top_900_eco.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/attn_top_900_eco.function"
