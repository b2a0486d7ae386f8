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
HANDOFF_COMPARE_REPORT = $(HANDOFF_DIR)/compare_views.txt

.PHONY: handoff handoff-compare handoff-compare-fault

# Every level's set, checked, and the views against detailed timing
# The Vt reports come from their own targets, which must run first.
handoff: attn_tile-vt-report attn_top-vt-report $(HANDOFF_FILES) $(HANDOFF_COMPARE_REPORT)
	@missing=0; \
	for file in $(HANDOFF_FILES) $(HANDOFF_COMPARE_REPORT); do \
	    if [ -s $$file ]; then \
	        printf "handoff: %-48s %12d bytes\n" $$file $$(stat -c %s $$file); \
	    else \
	        echo "handoff: FAILED: $$file is missing or empty"; missing=$$((missing + 1)); \
	    fi; \
	done; \
	[ $$missing -eq 0 ] || exit 1; \
	echo "handoff: $(words $(HANDOFF_FILES) $(HANDOFF_COMPARE_REPORT)) files in $(HANDOFF_DIR)"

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

# Views against detailed timing
# Each level is timed at each corner twice, in sessions of their own: its
# netlist with its SPEF, then a wrapper around its Liberty view. Both read
# the functional constraints of the set. The top reads the tile's view of
# the same corner and the SRAMs' typical-only view at every corner.
HANDOFF_COMPARE = $(HANDOFF_DIR)/compare
HANDOFF_LIBS_attn_tile_SS = $(SLOW_LIB_FILES)
HANDOFF_LIBS_attn_tile_TT = $(TYPICAL_LIB_FILES)
HANDOFF_LIBS_attn_tile_FF = $(FAST_LIB_FILES)
HANDOFF_LIBS_attn_top_SS = $(SLOW_LIB_FILES) $(SRAM_LIB) $(HANDOFF_DIR)/attn_tile/attn_tile_SS.lib
HANDOFF_LIBS_attn_top_TT = $(TYPICAL_LIB_FILES) $(SRAM_LIB) $(HANDOFF_DIR)/attn_tile/attn_tile_TT.lib
HANDOFF_LIBS_attn_top_FF = $(FAST_LIB_FILES) $(SRAM_LIB) $(HANDOFF_DIR)/attn_tile/attn_tile_FF.lib
HANDOFF_COMPARE_INPUTS = $(filter %.v %.spef %.lib %_func.sdc,$(HANDOFF_FILES)) \
	scripts/view_ports.tcl scripts/compare_views.tcl

# $(call handoff_measure,LEVEL,CORNER,SIDE,FOLDER,SETTINGS) times one side
# into FOLDER/LEVEL_CORNER_SIDE.tsv. SETTINGS replace any of the inputs.
handoff_measure = COMPARE_LEVEL=$(1) COMPARE_CORNER=$(2) COMPARE_SIDE=$(3) \
	COMPARE_LIBS="$(HANDOFF_LIBS_$(1)_$(2))" COMPARE_TYPICAL_ONLY=$(SRAM_LIB) \
	COMPARE_MARKED_CELLS="fakeram_256x128 attn_tile" \
	COMPARE_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v COMPARE_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef \
	COMPARE_VIEW=$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib COMPARE_SDC=$(HANDOFF_DIR)/$(1)/$(1)_func.sdc \
	COMPARE_TABLE=$(4)/$(1)_$(2)_$(3).tsv FLOW_COMMON=$(FLOW_COMMON) $(5) \
	$(LAYOUT) -log $(4)/$(1)_$(2)_$(3).log scripts/view_ports.tcl > /dev/null 2>&1; \
	status=$$?; grep '^compare:' $(4)/$(1)_$(2)_$(3).log; \
	if [ $$status -ne 0 ] && ! grep -q '^compare: FAILED' $(4)/$(1)_$(2)_$(3).log; then \
	    tail -n 5 $(4)/$(1)_$(2)_$(3).log; echo "compare: FAILED: $(1) $(2) $(3) ended with $$status"; \
	fi; \
	[ $$status -eq 0 ]

handoff-compare: $(HANDOFF_COMPARE_REPORT)
$(HANDOFF_COMPARE_REPORT): $(HANDOFF_COMPARE_INPUTS)
	@rm -rf $(HANDOFF_COMPARE)
	@mkdir -p $(HANDOFF_COMPARE)
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach side,detail view,\
	    { $(call handoff_measure,$(level),$(corner),$(side),$(HANDOFF_COMPARE)); } &&))) true
	@COMPARE_DIR=$(HANDOFF_COMPARE) COMPARE_LEVELS="$(HANDOFF_LEVELS)" COMPARE_CORNERS="$(HANDOFF_CORNERS)" \
	    COMPARE_ESTIMATE_CELLS=fakeram_256x128 COMPARE_REPORT=$@ tclsh scripts/compare_views.tcl

# The comparison must refuse the tile's FF view at SS, and a tile view
# without its res_valid pin
HANDOFF_FAULT = $(HANDOFF_DIR)/compare_fault
handoff-compare-fault: $(filter $(HANDOFF_DIR)/attn_tile/%,$(HANDOFF_COMPARE_INPUTS)) tests/faults/own_view_drop_pin.py
	@rm -rf $(HANDOFF_FAULT)
	@mkdir -p $(HANDOFF_FAULT)
	@echo "expecting the comparison to refuse the FF view at SS"
	@$(call handoff_measure,attn_tile,SS,view,$(HANDOFF_FAULT),COMPARE_VIEW=$(HANDOFF_DIR)/attn_tile/attn_tile_FF.lib); \
	if [ $$status -ne 1 ] || ! grep -q "corner SS was not read" $(HANDOFF_FAULT)/attn_tile_SS_view.log; then \
	    echo "FAILED: the comparison took the FF view at SS"; exit 1; \
	fi
	@echo "expecting the comparison to refuse a view without res_valid"
	@python3 tests/faults/own_view_drop_pin.py --lib $(HANDOFF_DIR)/attn_tile/attn_tile_SS.lib --pin res_valid \
	    --output $(HANDOFF_FAULT)/attn_tile_SS.lib
	@$(call handoff_measure,attn_tile,SS,view,$(HANDOFF_FAULT),COMPARE_VIEW=$(HANDOFF_FAULT)/attn_tile_SS.lib); \
	if [ $$status -ne 1 ] || ! grep -q "unmatched port: res_valid" $(HANDOFF_FAULT)/attn_tile_SS_view.log; then \
	    echo "FAILED: the comparison took a view without res_valid"; exit 1; \
	fi
	@echo "the comparison refused the wrong corner and the missing pin, as it must"
