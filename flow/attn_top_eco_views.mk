# ECO top hand-off views

# Inputs and outputs
# The views come from the ECO's final database and its extraction by default.
# Give another database, SPEF and folder to write the same views of any
# routed top, such as the release 1.0 top.
ATTN_TOP_ECO_BUILD ?= build/attn_top_eco
ECO_VIEWS_DB ?= $(ATTN_TOP_ECO_BUILD)/7_final.odb
ECO_VIEWS_SPEF ?= $(ATTN_TOP_ECO_BUILD)/7_final.spef
ECO_VIEWS_DIR ?= $(ATTN_TOP_ECO_BUILD)
ECO_VIEWS_LOGS = $(ECO_VIEWS_DIR)/logs
ECO_VIEWS_FLOW = flow/attn_top_eco
ECO_VIEWS_SDC = $(ECO_VIEWS_DIR)/views/attn_top_views.sdc
ECO_VIEWS_ENV = FLOW_DIR=$(ATTN_TOP_FLOW) FLOW_COMMON=$(FLOW_COMMON) VIEW_DB=$(ECO_VIEWS_DB) VIEW_SPEF=$(ECO_VIEWS_SPEF)
ECO_VIEWS_LIBS_SS = $(SLOW_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_SS)
ECO_VIEWS_LIBS_TT = $(TT_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_TT)
ECO_VIEWS_LIBS_FF = $(FAST_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_FF)
ECO_VIEWS_TIMING = $(foreach corner,SS TT FF,$(ECO_VIEWS_DIR)/attn_top_$(corner).lib $(ECO_VIEWS_DIR)/attn_top_shift_$(corner).lib)
ECO_VIEWS = $(addprefix $(ECO_VIEWS_DIR)/,attn_top.lef attn_top.v attn_top.spef attn_top_func.sdc attn_top_shift.sdc) \
	$(ECO_VIEWS_TIMING)

.PHONY: attn_top_eco-views
attn_top_eco-views: $(ECO_VIEWS)

# Abstract, netlist and parasitics
$(ECO_VIEWS_DIR)/attn_top.lef $(ECO_VIEWS_DIR)/attn_top.v $(ECO_VIEWS_DIR)/attn_top.spef &: \
		$(ECO_VIEWS_DB) $(ECO_VIEWS_SPEF) $(ECO_VIEWS_FLOW)/views.tcl
	@mkdir -p $(ECO_VIEWS_LOGS)
	@$(call run_layout,$(ECO_VIEWS_FLOW)/views.tcl,$(ECO_VIEWS_LOGS)/views.log,\
	    $(ECO_VIEWS_ENV) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_LIB_FILES="$(ECO_VIEWS_LIBS_SS)")
	@grep '^views:' $(ECO_VIEWS_LOGS)/views.log

# View constraints
# A timing model counts a port driver's delay into every arc, so the
# timing views read the top's constraints without their set_driving_cell.
$(ECO_VIEWS_SDC): $(ATTN_TOP_SDC)
	@mkdir -p $(dir $@)
	@grep -v '^ *set_driving_cell' $< > $@
	@removed=$$(( $$(wc -l < $<) - $$(wc -l < $@) )); \
	if [ $$removed -ne 1 ]; then echo "FAILED: expected one set_driving_cell line in $<, found $$removed"; rm -f $@; exit 1; fi

# Timing view of one mode at one corner
# Each is written in a session of its own with only that corner's libraries.
# With ECO_VIEWS_EARLY_LOADS set, the written view is kept as NAME_lumped.lib
# and the view takes an early capacitance on each timed input.
eco_view_mode = $(if $(findstring _shift_,$(notdir $(1))),shift,func)
eco_view_corner = $(lastword $(subst _, ,$(basename $(notdir $(1)))))
eco_view_written = $(if $(ECO_VIEWS_EARLY_LOADS),$(basename $(1))_lumped.lib,$(1))
# With ECO_VIEWS_RESET_DRIVERS set, the arcs of an input under a bound are
# measured with the constraints' port driver on the other inputs.
ECO_VIEWS_DRIVERS = $(ECO_VIEWS_DIR)/views/attn_top_drivers.sdc
$(ECO_VIEWS_TIMING): $(ECO_VIEWS_DIR)/attn_top.spef $(ECO_VIEWS_SDC) $(ECO_VIEWS_DRIVERS) \
		$(ECO_VIEWS_FLOW)/timing_view.tcl $(FLOW_COMMON)/read_constraints.tcl
	@$(call run_layout,$(ECO_VIEWS_FLOW)/timing_view.tcl,$(ECO_VIEWS_LOGS)/$(basename $(notdir $@)).log,\
	    $(ECO_VIEWS_ENV) VIEW_SDC=$(ECO_VIEWS_SDC) VIEW_DRIVERS=$(ECO_VIEWS_DRIVERS) VIEW_RESET_DRIVERS=$(ECO_VIEWS_RESET_DRIVERS) \
	    VIEW_MODE=$(call eco_view_mode,$@) \
	    VIEW_CORNER=$(call eco_view_corner,$@) VIEW_LIB=$(call eco_view_written,$@) \
	    VIEW_LIB_FILES="$(ECO_VIEWS_LIBS_$(call eco_view_corner,$@))")
	@grep '^views:' $(ECO_VIEWS_LOGS)/$(basename $(notdir $@)).log
	$(if $(ECO_VIEWS_EARLY_LOADS),@$(call eco_view_early_loads,$@))

# Early capacitance of the inputs
# A Liberty pin carries one lumped capacitance, but a long input wire shields
# part of its capacitance from the driver, which is then faster than into the
# lump. The late analysis keeps the lump, which is pessimistic. For the early
# analysis, each input's rise and fall capacitance range gets the load under
# which the constraints' own port driver gives the view the hold slack of the
# routed wires. The first session times those wires, the second fits the
# loads in a wrapper around the view. The fit holds for that driver.
eco_view_early_table = $(ECO_VIEWS_DIR)/views/$(basename $(notdir $(1)))_hold.tsv
eco_view_early_env = $(ECO_VIEWS_ENV) VIEW_SDC=$(ECO_VIEWS_SDC) VIEW_DRIVERS=$(ECO_VIEWS_DRIVERS) \
	VIEW_MODE=$(call eco_view_mode,$(1)) VIEW_CORNER=$(call eco_view_corner,$(1)) \
	VIEW_LIB_FILES="$(ECO_VIEWS_LIBS_$(call eco_view_corner,$(1)))" EARLY_LOADS_TABLE=$(call eco_view_early_table,$(1))
eco_view_early_loads = \
	$(call run_layout,$(ECO_VIEWS_FLOW)/early_loads.tcl,$(ECO_VIEWS_LOGS)/$(basename $(notdir $(1)))_detail.log,\
	    $(call eco_view_early_env,$(1)) VIEW_SPEF=$(ECO_VIEWS_DIR)/attn_top.spef EARLY_LOADS_STEP=detail); \
	grep '^views:' $(ECO_VIEWS_LOGS)/$(basename $(notdir $(1)))_detail.log; \
	$(call run_layout,$(ECO_VIEWS_FLOW)/early_loads.tcl,$(ECO_VIEWS_LOGS)/$(basename $(notdir $(1)))_fit.log,\
	    $(call eco_view_early_env,$(1)) EARLY_LOADS_STEP=fit VIEW_LUMPED=$(call eco_view_written,$(1)) VIEW_LIB=$(1)); \
	grep '^views:' $(ECO_VIEWS_LOGS)/$(basename $(notdir $(1)))_fit.log
ifneq ($(ECO_VIEWS_EARLY_LOADS),)
$(ECO_VIEWS_TIMING): $(ECO_VIEWS_FLOW)/early_loads.tcl
endif

# Port drivers of the constraints, which the bounded arcs and the fit of the
# early loads apply
$(ECO_VIEWS_DRIVERS): $(ATTN_TOP_SDC)
	@mkdir -p $(dir $@)
	@grep '^ *set_driving_cell' $< > $@.part
	@if [ $$(wc -l < $@.part) -ne 1 ]; then echo "FAILED: expected one set_driving_cell line in $<"; rm -f $@.part; exit 1; fi
	@mv $@.part $@

# Hand-off constraints of each mode, resolved on the final tree
# A second session reads the written file back and holds it to the source.
ECO_VIEWS_SDC_ENV = $(ATTN_TOP_ENV) RESULTS_DIR=$(dir $(ECO_VIEWS_DB)) \
	VIEW_STAGE=$(basename $(notdir $(ECO_VIEWS_DB))) VIEW_SPEF=$(ECO_VIEWS_DIR)/attn_top.spef
$(ECO_VIEWS_DIR)/attn_top_func.sdc $(ECO_VIEWS_DIR)/attn_top_shift.sdc: $(ECO_VIEWS_DIR)/attn_top_%.sdc: \
		$(ECO_VIEWS_DIR)/attn_top.spef $(ATTN_TOP_COMMON) $(FLOW_COMMON)/handoff_sdc.tcl
	@$(call run_layout,$(FLOW_COMMON)/handoff_sdc.tcl,$(ECO_VIEWS_LOGS)/view_sdc_$*.log,\
	    $(ECO_VIEWS_SDC_ENV) SIGNOFF_MODE=$* VIEW_SDC=$@)
	@$(call run_layout,$(FLOW_COMMON)/handoff_sdc.tcl,$(ECO_VIEWS_LOGS)/view_sdc_$*_check.log,\
	    $(ECO_VIEWS_SDC_ENV) SIGNOFF_MODE=$* VIEW_SDC=$@ VIEW_SDC_CHECK=1)
