# Hand-off sets

HANDOFF_DIR = build/handoff
HANDOFF_LEVELS = attn_tile attn_top
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF

# Build folders of the sets
# HANDOFF_TOP_BUILD can name another top's build, such as the ECO top's, which
# must hold the same files. HANDOFF_TOP_GDS names its merged layout and
# HANDOFF_TOP_VT_REPORT its Vt report, where those stand elsewhere.
HANDOFF_TOP_BUILD ?= $(ATTN_TOP_ECO_BUILD)
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP_BUILD)/7_final.gds
HANDOFF_TOP_VT_REPORT ?= $(HANDOFF_TOP_BUILD)/attn_top_vt.rpt
HANDOFF_README_DIR ?= flow/handoff
HANDOFF_BUILD_attn_tile = $(ATTN_TILE_BUILD)
HANDOFF_BUILD_attn_top = $(HANDOFF_TOP_BUILD)

# Timing view of a level in one mode at one corner
# $(call handoff_view_LEVEL,MODE,CORNER) names the file, whose stem is also
# the name of its library. The tile's views keep scan_en free, so that one
# view holds the paths of both modes. The top has a view of each mode.
handoff_view_attn_tile = attn_tile_$(2).lib
handoff_view_attn_top = attn_top$(if $(filter shift,$(1)),_shift)_$(2).lib
handoff_views = $(sort $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(call handoff_view_$(1),$(mode),$(corner)))))

# Files of one level's set
# $(call handoff_files,LEVEL) names them as they stand in the level's build,
# but for the GDS, which is copied from the merged layout, and the README.
# A set with an empty HANDOFF_README_DIR has no README.
handoff_files = $(1).gds $(1).lef $(call handoff_views,$(1)) $(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef) $(1)_func.sdc $(1)_shift.sdc $(1)_vt.rpt \
	$(if $(HANDOFF_README_DIR),README.txt)
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/,$(call handoff_files,$(level))))
HANDOFF_COMPARE_REPORT = $(HANDOFF_DIR)/compare_views.txt

.PHONY: handoff handoff-set handoff-compare handoff-compare-fault

# The sets of every release
# The 800 MHz set holds the release 1.1 top, and the 900 MHz grade's sets of
# release 1.2 and of the release 1.3 base stand in build/handoff/900 and
# build/handoff/900_spares.
handoff:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-set
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-900
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-900-spares

# Every level's set, checked, and the views against detailed timing
# The Vt reports come from their own targets, which must run first.
handoff-set: attn_tile-vt-report $(HANDOFF_TOP_VT_REPORT) $(HANDOFF_FILES) $(HANDOFF_COMPARE_REPORT)
	@missing=0; \
	for file in $(HANDOFF_FILES) $(HANDOFF_COMPARE_REPORT); do \
	    if [ -s $$file ]; then \
	        printf "handoff: %-48s %12d bytes\n" $$file $$(stat -c %s $$file); \
	    else \
	        echo "handoff: FAILED: $$file is missing or empty"; missing=$$((missing + 1)); \
	    fi; \
	done; \
	[ $$missing -eq 0 ] || exit 1; \
	echo "handoff: $(words $(HANDOFF_FILES) $(HANDOFF_COMPARE_REPORT)) files in $(HANDOFF_DIR), top from $(HANDOFF_TOP_BUILD)"

# Copy a file into a set
# The copy goes under another name first, so that a broken copy never
# stands as the hand-off file.
handoff_copy = mkdir -p $(dir $(2)) && cp $(1) $(2).part && mv $(2).part $(2)

# Top's build folder of the set
# The file changes only with the folder. The top's set is then emptied and
# copied again, so that no file of another build stays in it.
HANDOFF_TOP_SOURCE = $(HANDOFF_DIR)/attn_top.source
$(HANDOFF_TOP_SOURCE): handoff-top-source
	@mkdir -p $(dir $@)
	@if [ "$$(cat $@ 2>/dev/null)" != "$(HANDOFF_TOP_BUILD)" ]; then \
	    rm -rf $(HANDOFF_DIR)/attn_top; echo "$(HANDOFF_TOP_BUILD)" > $@; \
	fi
.PHONY: handoff-top-source

# GDS
$(HANDOFF_DIR)/attn_tile/attn_tile.gds: $(ATTN_TILE_BUILD)/6_final.gds
	@$(call handoff_copy,$<,$@)
$(HANDOFF_DIR)/attn_top/attn_top.gds: $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_SOURCE)
	@$(call handoff_copy,$<,$@)

# Parasitics of the top
# The kit's extraction has one RC corner, so the top's final stage writes a
# single SPEF, which stands for every corner.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/attn_top/attn_top_$(corner).spef): \
		$(HANDOFF_DIR)/attn_top/attn_top_%.spef: $(HANDOFF_TOP_BUILD)/attn_top.spef $(HANDOFF_TOP_SOURCE)
	@$(call handoff_copy,$<,$@)

# Descriptions of the sets
ifneq ($(HANDOFF_README_DIR),)
$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/README.txt): $(HANDOFF_DIR)/%/README.txt: $(HANDOFF_README_DIR)/%.txt
	@$(call handoff_copy,$<,$@)
endif

# Vt report of the top
$(HANDOFF_DIR)/attn_top/attn_top_vt.rpt: $(HANDOFF_TOP_VT_REPORT) $(HANDOFF_TOP_SOURCE)
	@$(call handoff_copy,$<,$@)

# Views, netlists, constraints and Vt reports
$(HANDOFF_DIR)/attn_tile/%: $(ATTN_TILE_BUILD)/%
	@$(call handoff_copy,$<,$@)
$(HANDOFF_DIR)/attn_top/%: $(HANDOFF_TOP_BUILD)/% $(HANDOFF_TOP_SOURCE)
	@$(call handoff_copy,$<,$@)

# Views against detailed timing
# Each level is timed in each mode at each corner twice, in sessions of their
# own: its netlist with its SPEF, then a wrapper around its Liberty view of
# that mode. Both read the constraints of the mode from the set. The top
# reads the tile's view of the same corner and the SRAMs' typical-only view
# at every corner.
HANDOFF_COMPARE = $(HANDOFF_DIR)/compare
HANDOFF_LIBS_attn_tile_SS = $(SLOW_LIB_FILES)
HANDOFF_LIBS_attn_tile_TT = $(TYPICAL_LIB_FILES)
HANDOFF_LIBS_attn_tile_FF = $(FAST_LIB_FILES)
HANDOFF_LIBS_attn_top_SS = $(SLOW_LIB_FILES) $(SRAM_LIB) $(HANDOFF_DIR)/attn_tile/attn_tile_SS.lib
HANDOFF_LIBS_attn_top_TT = $(TYPICAL_LIB_FILES) $(SRAM_LIB) $(HANDOFF_DIR)/attn_tile/attn_tile_TT.lib
HANDOFF_LIBS_attn_top_FF = $(FAST_LIB_FILES) $(SRAM_LIB) $(HANDOFF_DIR)/attn_tile/attn_tile_FF.lib
HANDOFF_COMPARE_INPUTS = $(filter %.v %.spef %.lib %_func.sdc %_shift.sdc,$(HANDOFF_FILES)) \
	scripts/view_ports.tcl scripts/compare_views.tcl

# Optimism that a view may keep, in ps, as level, figure and limit
# The first entry that matches holds. A Liberty pin carries one lumped
# capacitance, so a port driver is slower into the view than into the top's
# long input wires, whose resistance shields part of their capacitance. The
# top's views are therefore optimistic on hold at those inputs, which the
# integration notes tell the integrator to cover. Every other figure must be
# within the views' table accuracy.
HANDOFF_OPTIMISM_LIMITS = attn_top hold 25 * * 1

# $(call handoff_measure,LEVEL,MODE,CORNER,SIDE,FOLDER,SETTINGS) times one
# side into FOLDER/LEVEL_MODE_CORNER_SIDE.tsv. SETTINGS replace any of the
# inputs.
handoff_measure = COMPARE_LEVEL=$(1) COMPARE_MODE=$(2) COMPARE_CORNER=$(3) COMPARE_SIDE=$(4) \
	COMPARE_LIBS="$(HANDOFF_LIBS_$(1)_$(3))" COMPARE_TYPICAL_ONLY=$(SRAM_LIB) \
	COMPARE_MARKED_CELLS="fakeram_256x128 attn_tile" \
	COMPARE_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v COMPARE_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
	COMPARE_VIEW=$(HANDOFF_DIR)/$(1)/$(call handoff_view_$(1),$(2),$(3)) \
	COMPARE_VIEW_LIBRARY=$(basename $(call handoff_view_$(1),$(2),$(3))) \
	COMPARE_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc \
	COMPARE_TABLE=$(5)/$(1)_$(2)_$(3)_$(4).tsv FLOW_COMMON=$(FLOW_COMMON) $(6) \
	$(LAYOUT) -log $(5)/$(1)_$(2)_$(3)_$(4).log scripts/view_ports.tcl > /dev/null 2>&1; \
	status=$$?; grep '^compare:' $(5)/$(1)_$(2)_$(3)_$(4).log; \
	if [ $$status -ne 0 ] && ! grep -q '^compare: FAILED' $(5)/$(1)_$(2)_$(3)_$(4).log; then \
	    tail -n 5 $(5)/$(1)_$(2)_$(3)_$(4).log; echo "compare: FAILED: $(1) $(2) $(3) $(4) ended with $$status"; \
	fi; \
	[ $$status -eq 0 ]

# $(call handoff_judge,FOLDER,LEVELS,MODES,CORNERS,REPORT[,LIMITS]) compares
# the tables, by default under HANDOFF_OPTIMISM_LIMITS
handoff_judge = COMPARE_DIR=$(1) COMPARE_LEVELS="$(2)" COMPARE_MODES="$(3)" COMPARE_CORNERS="$(4)" \
	COMPARE_ESTIMATE_CELLS=fakeram_256x128 COMPARE_LIMITS="$(if $(6),$(6),$(HANDOFF_OPTIMISM_LIMITS))" COMPARE_REPORT=$(5) \
	tclsh scripts/compare_views.tcl

handoff-compare: $(HANDOFF_COMPARE_REPORT)
$(HANDOFF_COMPARE_REPORT): $(HANDOFF_COMPARE_INPUTS)
	@rm -rf $(HANDOFF_COMPARE)
	@mkdir -p $(HANDOFF_COMPARE)
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(foreach side,detail view,{ $(call handoff_measure,$(level),$(mode),$(corner),$(side),$(HANDOFF_COMPARE)); } &&)))) true
	@$(call handoff_judge,$(HANDOFF_COMPARE),$(HANDOFF_LEVELS),$(HANDOFF_MODES),$(HANDOFF_CORNERS),$@)

# Views against detailed timing under other port drivers
# The early loads of the top's inputs are fitted for the constraints' own
# driver. Each cell of HANDOFF_DRIVERS takes its place on both sides, and
# its report, drivers/compare_views_CELL.txt, is held to the margins that
# the integration notes ask for with a driver other than the constraints'.
# The list holds the constraints' own cell, so that its report repeats the
# set's own figures, every stronger buffer of the kit and the weakest. Give
# HANDOFF_DRIVERS=CELL on the command line to measure one driver.
HANDOFF_DRIVERS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R \
	BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R \
	BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R HB1xp67_ASAP7_75t_R
HANDOFF_DRIVER_LEVELS = attn_top

# Margins with another driver, in ps, as level, figure and limit
# The driver of clk changes too, which moves the early clock to output of
# the top's views by up to 1.1 ps, so the figures other than input hold get
# 2 ps here.
HANDOFF_DRIVER_LIMITS = attn_top hold 7 * * 2
HANDOFF_DRIVER_DIR = $(HANDOFF_DIR)/drivers
HANDOFF_DRIVER_REPORTS = $(foreach driver,$(HANDOFF_DRIVERS),$(HANDOFF_DRIVER_DIR)/compare_views_$(driver).txt)

.PHONY: handoff-compare-drivers
handoff-compare-drivers: $(HANDOFF_DRIVER_REPORTS)
	@echo "Largest optimism of each figure, in ps, by driver"
	@for driver in $(HANDOFF_DRIVERS); do \
	    sed -n '/^level .* optimism /,/^$$/p' $(HANDOFF_DRIVER_DIR)/compare_views_$$driver.txt \
	        | grep -E ' (setup|hold) requirement ' | sed "s/^/$$driver  /"; \
	done

$(HANDOFF_DRIVER_DIR)/compare_views_%.txt: $(HANDOFF_COMPARE_INPUTS)
	@rm -rf $(HANDOFF_DRIVER_DIR)/$*
	@mkdir -p $(HANDOFF_DRIVER_DIR)/$*
	@echo "compare: driver $*"
	@$(foreach level,$(HANDOFF_DRIVER_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(foreach side,detail view,{ $(call handoff_measure,$(level),$(mode),$(corner),$(side),$(HANDOFF_DRIVER_DIR)/$*,\
	        COMPARE_DRIVER=$*); } &&)))) true
	@COMPARE_DRIVER=$* $(call handoff_judge,$(HANDOFF_DRIVER_DIR)/$*,$(HANDOFF_DRIVER_LEVELS),$(HANDOFF_MODES),\
	    $(HANDOFF_CORNERS),$@,$(HANDOFF_DRIVER_LIMITS))

# The comparison must refuse the tile's FF view at SS, a tile view without its
# res_valid pin, and a top shift view whose reset arcs credit the clock
# latency that the constraints' bound ignores
HANDOFF_FAULT = $(HANDOFF_DIR)/compare_fault
HANDOFF_FAULT_TOP_VIEW = $(HANDOFF_DIR)/attn_top/$(call handoff_view_attn_top,shift,SS)
handoff-compare-fault: $(filter $(HANDOFF_DIR)/attn_tile/%,$(HANDOFF_COMPARE_INPUTS)) $(HANDOFF_FAULT_TOP_VIEW) \
		$(addprefix $(HANDOFF_DIR)/attn_top/,attn_top.v attn_top_SS.spef attn_top_shift.sdc) \
		tests/faults/own_view_drop_pin.py tests/faults/own_view_latency_credit.py
	@rm -rf $(HANDOFF_FAULT)
	@mkdir -p $(HANDOFF_FAULT)
	@echo "expecting the comparison to refuse the FF view at SS"
	@$(call handoff_measure,attn_tile,func,SS,view,$(HANDOFF_FAULT),COMPARE_VIEW=$(HANDOFF_DIR)/attn_tile/attn_tile_FF.lib); \
	if [ $$status -ne 1 ] || ! grep -q "corner SS was not read" $(HANDOFF_FAULT)/attn_tile_func_SS_view.log; then \
	    echo "FAILED: the comparison took the FF view at SS"; exit 1; \
	fi
	@echo "expecting the comparison to refuse a view without res_valid"
	@python3 tests/faults/own_view_drop_pin.py --lib $(HANDOFF_DIR)/attn_tile/attn_tile_SS.lib --pin res_valid \
	    --output $(HANDOFF_FAULT)/attn_tile_SS.lib
	@$(call handoff_measure,attn_tile,func,SS,view,$(HANDOFF_FAULT),COMPARE_VIEW=$(HANDOFF_FAULT)/attn_tile_SS.lib); \
	if [ $$status -ne 1 ] || ! grep -q "unmatched port: res_valid" $(HANDOFF_FAULT)/attn_tile_func_SS_view.log; then \
	    echo "FAILED: the comparison took a view without res_valid"; exit 1; \
	fi
	@echo "expecting the comparison to refuse a shift view whose rst_n arcs credit the clock latency"
	@python3 tests/faults/own_view_latency_credit.py --lib $(HANDOFF_FAULT_TOP_VIEW) --pin rst_n --credit 400 \
	    --output $(HANDOFF_FAULT)/$(notdir $(HANDOFF_FAULT_TOP_VIEW))
	@$(call handoff_measure,attn_top,shift,SS,detail,$(HANDOFF_FAULT))
	@$(call handoff_measure,attn_top,shift,SS,view,$(HANDOFF_FAULT),\
	    COMPARE_VIEW=$(HANDOFF_FAULT)/$(notdir $(HANDOFF_FAULT_TOP_VIEW)))
	@$(call handoff_judge,$(HANDOFF_FAULT),attn_top,shift,SS,$(HANDOFF_FAULT)/compare_views.txt) \
	    > $(HANDOFF_FAULT)/judge.log; \
	status=$$?; grep 'FAILED' $(HANDOFF_FAULT)/judge.log; \
	if [ $$status -ne 1 ] || ! grep -q "view optimistic: attn_top shift SS rst_n setup requirement" $(HANDOFF_FAULT)/judge.log; then \
	    echo "FAILED: the comparison took a shift view that is optimistic on rst_n"; exit 1; \
	fi
	@echo "the comparison refused the wrong corner, the missing pin and the optimistic reset arcs, as it must"

# Where the top's views take fitted early loads, the comparison must also
# refuse the SS view as written before the fit, whose lumped input
# capacitance is optimistic on hold
ifneq ($(ECO_VIEWS_EARLY_LOADS),)
HANDOFF_FAULT_LUMPED = $(HANDOFF_DIR)/compare_fault_lumped
HANDOFF_LUMPED_VIEW = $(call eco_view_written,$(ECO_VIEWS_DIR)/attn_top_SS.lib)
.PHONY: handoff-compare-fault-lumped
handoff-compare-fault: handoff-compare-fault-lumped
handoff-compare-fault-lumped: $(HANDOFF_LUMPED_VIEW) $(filter $(HANDOFF_DIR)/attn_tile/attn_tile_SS.lib,$(HANDOFF_COMPARE_INPUTS)) \
		$(addprefix $(HANDOFF_DIR)/attn_top/,attn_top.v attn_top_SS.spef attn_top_func.sdc)
	@rm -rf $(HANDOFF_FAULT_LUMPED)
	@mkdir -p $(HANDOFF_FAULT_LUMPED)
	@echo "expecting the comparison to refuse the SS view without fitted early loads"
	@$(call handoff_measure,attn_top,func,SS,detail,$(HANDOFF_FAULT_LUMPED))
	@$(call handoff_measure,attn_top,func,SS,view,$(HANDOFF_FAULT_LUMPED),COMPARE_VIEW=$(HANDOFF_LUMPED_VIEW))
	@$(call handoff_judge,$(HANDOFF_FAULT_LUMPED),attn_top,func,SS,$(HANDOFF_FAULT_LUMPED)/compare_views.txt) \
	    > $(HANDOFF_FAULT_LUMPED)/judge.log; \
	status=$$?; grep 'FAILED' $(HANDOFF_FAULT_LUMPED)/judge.log | head -n 3; \
	if [ $$status -ne 1 ] || ! grep -q "view optimistic: attn_top func SS .* hold requirement" $(HANDOFF_FAULT_LUMPED)/judge.log; then \
	    echo "FAILED: the comparison took a view without fitted early loads"; exit 1; \
	fi
	@echo "the comparison refused the view without fitted early loads, as it must"
endif
