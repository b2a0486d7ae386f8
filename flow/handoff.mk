# Hand-off sets

HANDOFF_DIR = build/handoff
HANDOFF_LEVELS = attn_tile attn_top
HANDOFF_CORNERS = SS TT FF

# Files of one level's set
# $(call handoff_files,LEVEL) names them as they stand in the level's build,
# but for the GDS, which is copied from 6_final.gds, and the README.
handoff_files = $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef) $(1)_func.sdc $(1)_shift.sdc $(1)_vt.rpt README.txt
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/,$(call handoff_files,$(level))))

.PHONY: handoff

# Every level's set, checked
# The Vt reports come from their own targets, which must run first.
handoff: attn_tile-vt-report attn_top-vt-report $(HANDOFF_FILES)
	@missing=0; \
	for file in $(HANDOFF_FILES); do \
	    if [ -s $$file ]; then \
	        printf "handoff: %-48s %12d bytes\n" $$file $$(stat -c %s $$file); \
	    else \
	        echo "handoff: FAILED: $$file is missing or empty"; missing=$$((missing + 1)); \
	    fi; \
	done; \
	[ $$missing -eq 0 ] || exit 1; \
	echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR)"

# Copy a file into a set
# The copy goes under another name first, so that a broken copy never
# stands as the hand-off file.
handoff_copy = mkdir -p $(dir $(2)) && cp $(1) $(2).part && mv $(2).part $(2)

# GDS
$(HANDOFF_DIR)/attn_tile/attn_tile.gds: $(ATTN_TILE_BUILD)/6_final.gds
	@$(call handoff_copy,$<,$@)
$(HANDOFF_DIR)/attn_top/attn_top.gds: $(ATTN_TOP_BUILD)/6_final.gds
	@$(call handoff_copy,$<,$@)

# Parasitics of the top
# The kit's extraction has one RC corner, so the top's final stage writes a
# single SPEF, which stands for every corner.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/attn_top/attn_top_$(corner).spef): \
		$(HANDOFF_DIR)/attn_top/attn_top_%.spef: $(ATTN_TOP_BUILD)/attn_top.spef
	@$(call handoff_copy,$<,$@)

# Descriptions of the sets
$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/README.txt): $(HANDOFF_DIR)/%/README.txt: flow/handoff/%.txt
	@$(call handoff_copy,$<,$@)

# Views, netlists, constraints and Vt reports
$(HANDOFF_DIR)/attn_tile/%: $(ATTN_TILE_BUILD)/%
	@$(call handoff_copy,$<,$@)
$(HANDOFF_DIR)/attn_top/%: $(ATTN_TOP_BUILD)/%
	@$(call handoff_copy,$<,$@)
