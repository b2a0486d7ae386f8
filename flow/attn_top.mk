# Top make rules

TOOLS_DIR ?= tools
FLOW_COMMON ?= flow/common
ifndef LAYOUT
include $(TOOLS_DIR)/flow.mk
endif
ifndef ASAP7_LIB_DIR
include $(FLOW_COMMON)/platform.mk
endif

ATTN_TOP_BUILD ?= build/attn_top
SIGNOFF_JOBS ?= 8
ATTN_TOP_REPORTS = $(ATTN_TOP_BUILD)/reports
ATTN_TOP_LOGS = $(ATTN_TOP_BUILD)/logs
ATTN_TOP_FLOW = flow/attn_top
ATTN_TOP_SDC = constraints/attn_top.sdc

# Sources
# The tiles enter the top as their abstract, so only the top's own units are
# read here.
ATTN_TOP_RTL ?= rtl/attn_top.v rtl/attn_reset_ctrl.v rtl/attn_apb_regs.v \
	rtl/attn_sequencer.v rtl/attn_load_path.v rtl/attn_sram_port.v \
	rtl/attn_sram.v rtl/attn_broadcast.v rtl/attn_bus_stage.v \
	rtl/attn_collector.v rtl/attn_writeback.v rtl/attn_sync.v \
	rtl/attn_reset_sync.v rtl/attn_clock_gate.v
ATTN_TOP_INCLUDE ?= rtl
# Extra setup margin in ps on the core clock for synthesis alone, empty for none
ATTN_TOP_SYNTH_MARGIN ?=

# Views of the tile and the SRAMs
# The tile's flow writes the tile's LEF, Liberty and GDS. Before it has run,
# give TILE_LEF and TILE_LIB_SS on the command line. The SRAMs have a typical
# Liberty view only, which serves every corner.
TILE_LEF ?= $(ATTN_TILE_BUILD)/attn_tile.lef
TILE_LIB_SS ?= $(ATTN_TILE_BUILD)/attn_tile_SS.lib
TILE_LIB_TT ?= $(ATTN_TILE_BUILD)/attn_tile_TT.lib
TILE_LIB_FF ?= $(ATTN_TILE_BUILD)/attn_tile_FF.lib
TILE_GDS ?= $(ATTN_TILE_BUILD)/6_final.gds
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB = $(ASAP7_LIB_DIR)/fakeram_256x128.lib
TT_LIB_FILES = $(call asap7_libs,RVT,TT) $(call asap7_libs,LVT,TT) $(call asap7_libs,SLVT,TT)

# Stage environment
# The top's settings stand in $(ATTN_TOP_FLOW)/settings.tcl. Here are only
# the paths, given to each command rather than as target variables, which
# would pass on to the tile's rules behind TILE_LEF.
ATTN_TOP_COMMON = $(ATTN_TOP_FLOW)/settings.tcl $(wildcard $(ATTN_TOP_FLOW)/settings_$(SPEED_GRADE).tcl) \
	$(if $(SPARE_CELLS),$(ATTN_TOP_FLOW)/settings_spares.tcl) $(ATTN_TOP_SDC) $(TILE_LIB_FF) $(ATTN_TOP_HOOK) \
	$(FLOW_COMMON)/open_stage.tcl $(ATTN_TOP_FLOW)/open_stage.tcl $(ATTN_TOP_FLOW)/report_timing.tcl \
	$(FLOW_COMMON)/read_constraints.tcl $(FLOW_COMMON)/save_stage.tcl
# The tool layer may give a hook that each stage runs after reading the
# design, for settings that only that tool takes.
ATTN_TOP_HOOK ?= $(wildcard $(TOOLS_DIR)/top_layout_hook.tcl)
ATTN_TOP_ENV = FLOW_DIR=$(ATTN_TOP_FLOW) FLOW_COMMON=$(FLOW_COMMON) SDC_FILE=$(ATTN_TOP_SDC) STAGE_HOOK=$(ATTN_TOP_HOOK) \
	RESULTS_DIR=$(ATTN_TOP_BUILD) REPORTS_DIR=$(ATTN_TOP_REPORTS) VIEWS_DIR=$(ATTN_TOP_BUILD) \
	SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_SS)" \
	FAST_LIB_FILES="$(FAST_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_FF)" \
	MACRO_LEF_FILES="$(SRAM_LEF) $(TILE_LEF)"

# Stages from the clock tree on also measure the SRAM clock
ATTN_TOP_LATE = $(ATTN_TOP_COMMON) $(ATTN_TOP_FLOW)/sram_clock.tcl $(ATTN_TOP_FLOW)/route_hold_lead.tcl

# A stage whose checks fail leaves no database behind, so make runs it again
.DELETE_ON_ERROR:

.PHONY: attn_top-synth attn_top-floorplan attn_top-pdn attn_top-scan attn_top-gpl attn_top-chains attn_top-place \
	attn_top-cts attn_top-grt attn_top-route attn_top-leakage attn_top-final attn_top-gds attn_top-views attn_top-signoff \
	attn_top-ci attn_top-picture attn_top-check-floorplan attn_top-clean

attn_top-synth: $(ATTN_TOP_BUILD)/1_synth.v
attn_top-floorplan: $(ATTN_TOP_BUILD)/2_1_floorplan.odb
attn_top-pdn: $(ATTN_TOP_BUILD)/2_2_pdn.odb
attn_top-scan: $(ATTN_TOP_BUILD)/2_3_scan.odb
attn_top-gpl: $(ATTN_TOP_BUILD)/3_1_gpl.odb
attn_top-chains: $(ATTN_TOP_BUILD)/3_2_chains.odb
attn_top-place: $(ATTN_TOP_BUILD)/3_4_detail.odb
attn_top-cts: $(ATTN_TOP_BUILD)/4_1_cts.odb
attn_top-grt: $(ATTN_TOP_BUILD)/5_1_grt.odb
attn_top-route: $(ATTN_TOP_BUILD)/5_2_route.odb
attn_top-leakage: $(ATTN_TOP_BUILD)/5_3_leakage.odb
attn_top-final: $(ATTN_TOP_BUILD)/6_final.odb
attn_top-gds: $(ATTN_TOP_BUILD)/6_final.gds
attn_top-views: $(foreach view,attn_top.lef attn_top.v attn_top.spef attn_top_func.sdc attn_top_shift.sdc \
	attn_top_SS.lib attn_top_TT.lib attn_top_FF.lib,$(ATTN_TOP_BUILD)/$(view))
ATTN_TOP_FIGURES ?= doc/figures/attn_top
attn_top-picture: $(ATTN_TOP_FIGURES)_placed.png $(ATTN_TOP_FIGURES)_final.png
attn_top-check-floorplan: $(ATTN_TOP_LOGS)/3_5_check_floorplan.log

# Synthesis
# The tile and the SRAMs are cells of their Liberty views.
# The margin is written to a file that changes only with its value, so that
# a new margin synthesizes again
ATTN_TOP_SYNTH_PARAMETERS = $(ATTN_TOP_BUILD)/1_synth.parameters
write_top_synth_parameters = echo "SYNTH_SETUP_MARGIN_PS=$(ATTN_TOP_SYNTH_MARGIN)"
$(ATTN_TOP_SYNTH_PARAMETERS): FORCE
	@mkdir -p $(@D)
	@$(write_top_synth_parameters) | cmp -s - $@ || $(write_top_synth_parameters) > $@

$(ATTN_TOP_BUILD)/1_synth.v: $(ATTN_TOP_RTL) $(ATTN_TOP_INCLUDE)/attn_config.vh $(ATTN_TOP_SDC) $(TILE_LIB_SS) $(TOOLS_DIR)/synth.tcl \
		$(ATTN_TOP_SYNTH_PARAMETERS)
	@mkdir -p $(ATTN_TOP_REPORTS) $(ATTN_TOP_LOGS)
	@echo "synthesis of attn_top"
	@start=$$(date +%s); \
	SYNTH_SETUP_MARGIN_PS=$(ATTN_TOP_SYNTH_MARGIN) \
	DESIGN_NAME=attn_top VERILOG_FILES="$(ATTN_TOP_RTL)" VERILOG_INCLUDE_DIRS=$(ATTN_TOP_INCLUDE) \
	LIB_FILES="$(SYNTH_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_SS)" DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" \
	SDC_FILE=$(ATTN_TOP_SDC) RESET_INPUTS="rst_n presetn" RESULTS_DIR=$(ATTN_TOP_BUILD) REPORTS_DIR=$(ATTN_TOP_REPORTS) \
	$(SYNTH) > $(ATTN_TOP_LOGS)/1_synth.log 2>&1 || { tail -n 30 $(ATTN_TOP_LOGS)/1_synth.log; exit 1; }; \
	grep -E '^(cells|area|wns|tns)' $(ATTN_TOP_LOGS)/1_synth.log; \
	echo "synthesis took $$(( $$(date +%s) - start )) s"

# Floorplan, pins and taps
# ATTN_TOP_PIN_SOURCE names another top's DEF whose west and east pins this
# layout takes, in place of placing them.
ATTN_TOP_PIN_SOURCE ?=
$(ATTN_TOP_BUILD)/2_1_floorplan.odb: $(ATTN_TOP_BUILD)/1_synth.v $(ATTN_TOP_COMMON) $(TILE_LEF) \
		$(ATTN_TOP_FLOW)/floorplan.tcl $(ATTN_TOP_FLOW)/pins.tcl $(ATTN_TOP_PIN_SOURCE)
	@$(call run_layout,$(ATTN_TOP_FLOW)/floorplan.tcl,$(ATTN_TOP_LOGS)/2_1_floorplan.log,\
		$(ATTN_TOP_ENV) PIN_SOURCE_DEF=$(ATTN_TOP_PIN_SOURCE))

$(ATTN_TOP_BUILD)/2_1_floorplan.def: $(ATTN_TOP_BUILD)/2_1_floorplan.odb

# Power grid and bumps
$(ATTN_TOP_BUILD)/2_2_pdn.odb: $(ATTN_TOP_BUILD)/2_1_floorplan.odb $(ATTN_TOP_COMMON) $(ATTN_TOP_FLOW)/pdn.tcl \
		$(FLOW_COMMON)/checks.tcl
	@$(call run_layout,$(ATTN_TOP_FLOW)/pdn.tcl,$(ATTN_TOP_LOGS)/2_2_pdn.log,$(ATTN_TOP_ENV))
	@grep '^pdn:' $(ATTN_TOP_LOGS)/2_2_pdn.log

# Scan flip-flops
$(ATTN_TOP_BUILD)/2_3_scan.odb: $(ATTN_TOP_BUILD)/2_2_pdn.odb $(ATTN_TOP_COMMON) $(FLOW_COMMON)/scan_swap.tcl
	@$(call run_layout,$(FLOW_COMMON)/scan_swap.tcl,$(ATTN_TOP_LOGS)/2_3_scan.log,$(ATTN_TOP_ENV))

# Global placement, with the stage checks
$(ATTN_TOP_BUILD)/3_1_gpl.odb: $(ATTN_TOP_BUILD)/2_3_scan.odb $(ATTN_TOP_COMMON) $(ATTN_TOP_FLOW)/global_place.tcl \
		$(FLOW_COMMON)/checks.tcl
	@$(call run_layout,$(ATTN_TOP_FLOW)/global_place.tcl,$(ATTN_TOP_LOGS)/3_1_gpl.log,$(ATTN_TOP_ENV))

# Scan chains, stitched by location
$(ATTN_TOP_BUILD)/3_2_chains.odb: $(ATTN_TOP_BUILD)/3_1_gpl.odb $(ATTN_TOP_COMMON) $(ATTN_TOP_FLOW)/scan_chains.tcl \
		$(if $(SPARE_CELLS),$(FLOW_COMMON)/spare_cells.tcl)
	@$(call run_layout,$(ATTN_TOP_FLOW)/scan_chains.tcl,$(ATTN_TOP_LOGS)/3_2_chains.log,$(ATTN_TOP_ENV))

# Repair and detailed placement, with the stage checks
$(ATTN_TOP_BUILD)/3_4_detail.odb: $(ATTN_TOP_BUILD)/3_2_chains.odb $(ATTN_TOP_COMMON) $(ATTN_TOP_FLOW)/detail_place.tcl \
		$(FLOW_COMMON)/checks.tcl
	@$(call run_layout,$(ATTN_TOP_FLOW)/detail_place.tcl,$(ATTN_TOP_LOGS)/3_4_detail.log,$(ATTN_TOP_ENV))

# Clock tree, with the SRAM branch and repair at SS and FF
$(ATTN_TOP_BUILD)/4_1_cts.odb: $(ATTN_TOP_BUILD)/3_4_detail.odb $(ATTN_TOP_LATE) $(ATTN_TOP_FLOW)/cts.tcl \
		$(wildcard $(TOOLS_DIR)/hooks/clock_tree*.tcl)
	@$(call run_layout,$(ATTN_TOP_FLOW)/cts.tcl,$(ATTN_TOP_LOGS)/4_1_cts.log,$(ATTN_TOP_ENV))

# Global route, which fails on any overflow, and repair on its wires
$(ATTN_TOP_BUILD)/5_1_grt.odb: $(ATTN_TOP_BUILD)/4_1_cts.odb $(ATTN_TOP_LATE) $(ATTN_TOP_FLOW)/global_route.tcl
	@$(call run_layout,$(ATTN_TOP_FLOW)/global_route.tcl,$(ATTN_TOP_LOGS)/5_1_grt.log,$(ATTN_TOP_ENV))

# Detailed route, which fails on any violation left
$(ATTN_TOP_BUILD)/5_2_route.odb: $(ATTN_TOP_BUILD)/5_1_grt.odb $(ATTN_TOP_LATE) $(ATTN_TOP_FLOW)/detail_route.tcl
	@$(call run_layout,$(ATTN_TOP_FLOW)/detail_route.tcl,$(ATTN_TOP_LOGS)/5_2_route.log,$(ATTN_TOP_ENV))

# Leakage recovery on the routed top, ahead of fill
$(ATTN_TOP_BUILD)/5_3_leakage.odb: $(ATTN_TOP_BUILD)/5_2_route.odb $(ATTN_TOP_COMMON) $(ATTN_TOP_FLOW)/leakage.tcl \
		$(FLOW_COMMON)/leakage.tcl $(FLOW_COMMON)/extract.tcl
	@$(call run_layout,$(ATTN_TOP_FLOW)/leakage.tcl,$(ATTN_TOP_LOGS)/5_3_leakage.log,$(ATTN_TOP_ENV))

# Fill, final database and timing on extracted wires
$(ATTN_TOP_BUILD)/6_final.odb: $(ATTN_TOP_BUILD)/5_3_leakage.odb $(ATTN_TOP_LATE) $(ATTN_TOP_FLOW)/finish.tcl
	@$(call run_layout,$(ATTN_TOP_FLOW)/finish.tcl,$(ATTN_TOP_LOGS)/6_final.log,$(ATTN_TOP_ENV))

# GDS of the kit's cells, the tile and the top's wires
# The SRAMs have no layout in the kit and stay black boxes.
ATTN_TOP_GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TILE_GDS)
$(ATTN_TOP_BUILD)/6_final.gds: $(ATTN_TOP_BUILD)/6_final.odb $(ATTN_TOP_FLOW)/merge_gds.py $(TILE_GDS)
	@echo "GDS merge of attn_top"
	@start=$$(date +%s); \
	klayout -zz -r $(ATTN_TOP_FLOW)/merge_gds.py -rd def_file=$(ATTN_TOP_BUILD)/6_final.def -rd out_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(TECH_LEF) $(SC_LEF_FILES) $(SRAM_LEF) $(TILE_LEF)" \
	    -rd gds_files="$(ATTN_TOP_GDS_FILES)" -rd black_boxes="fakeram_256x128" \
	    > $(ATTN_TOP_LOGS)/6_final_gds.log 2>&1 || { tail -n 20 $(ATTN_TOP_LOGS)/6_final_gds.log; rm -f $@; exit 1; }; \
	grep '^merge: \(wrote\|[0-9]\)' $(ATTN_TOP_LOGS)/6_final_gds.log; \
	echo "merge_gds.py took $$(( $$(date +%s) - start )) s"

# Hand-off views
# The abstract, netlist and parasitics come from one session, each mode's
# constraints from a session of their own, and each corner's Liberty from a
# session with only that corner's libraries, so that no view takes another
# corner's delays.
$(ATTN_TOP_BUILD)/attn_top.lef $(ATTN_TOP_BUILD)/attn_top.v $(ATTN_TOP_BUILD)/attn_top.spef &: \
		$(ATTN_TOP_BUILD)/6_final.odb $(ATTN_TOP_FLOW)/views.tcl $(ATTN_TOP_SDC)
	@$(call run_layout,$(ATTN_TOP_FLOW)/views.tcl,$(ATTN_TOP_LOGS)/views.log,$(ATTN_TOP_ENV))
$(ATTN_TOP_BUILD)/attn_top_SS.lib: VIEW_LIBS = $(SLOW_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_SS)
$(ATTN_TOP_BUILD)/attn_top_TT.lib: VIEW_LIBS = $(TT_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_TT)
$(ATTN_TOP_BUILD)/attn_top_FF.lib: VIEW_LIBS = $(FAST_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_FF)
$(foreach corner,SS TT FF,$(ATTN_TOP_BUILD)/attn_top_$(corner).lib): $(ATTN_TOP_BUILD)/attn_top_%.lib: \
		$(ATTN_TOP_BUILD)/attn_top.spef $(ATTN_TOP_FLOW)/timing_view.tcl $(ATTN_TOP_SDC)
	@$(call run_layout,$(ATTN_TOP_FLOW)/timing_view.tcl,$(ATTN_TOP_LOGS)/view_$*.log,\
	    $(ATTN_TOP_ENV) VIEW_CORNER=$* VIEW_LIB_FILES="$(VIEW_LIBS)")

# Hand-off constraints of each mode, resolved on the final tree
# A second session reads the written file back and holds it to the source.
ATTN_TOP_HANDOFF_SDC_ENV = $(ATTN_TOP_ENV) VIEW_STAGE=6_final VIEW_SPEF=$(ATTN_TOP_BUILD)/attn_top.spef
$(ATTN_TOP_BUILD)/attn_top_func.sdc $(ATTN_TOP_BUILD)/attn_top_shift.sdc: $(ATTN_TOP_BUILD)/attn_top_%.sdc: \
		$(ATTN_TOP_BUILD)/attn_top.spef $(ATTN_TOP_COMMON) $(FLOW_COMMON)/handoff_sdc.tcl
	@$(call run_layout,$(FLOW_COMMON)/handoff_sdc.tcl,$(ATTN_TOP_LOGS)/view_sdc_$*.log,\
		$(ATTN_TOP_HANDOFF_SDC_ENV) SIGNOFF_MODE=$* VIEW_SDC=$@)
	@$(call run_layout,$(FLOW_COMMON)/handoff_sdc.tcl,$(ATTN_TOP_LOGS)/view_sdc_$*_check.log,\
		$(ATTN_TOP_HANDOFF_SDC_ENV) SIGNOFF_MODE=$* VIEW_SDC=$@ VIEW_SDC_CHECK=1)

# Sign-off of the top
# It needs the tile's final views and the tile's own sign-off run.
attn_top-signoff: $(ATTN_TOP_BUILD)/6_final.gds attn_top-views
	signoff run signoff/attn_top.toml --out build/signoff/attn_top -j $(SIGNOFF_JOBS)

# Continuous integration: the flow through global placement
attn_top-ci: attn_top-gpl

# Pictures of the placed and the final top
# OpenROAD leaves out shapes under a pixel, so the layout is drawn large and
# then scaled down for the documents, where it must stay under 300 kB. The
# estimated congestion stays in the reports.
$(ATTN_TOP_FIGURES)_placed.png: PICTURE_STAGE = 3_4_detail
$(ATTN_TOP_FIGURES)_final.png: PICTURE_STAGE = 6_final
# With SPARE_CELLS set, the final picture marks the spares of the top's list.
$(ATTN_TOP_FIGURES)_placed.png: $(ATTN_TOP_BUILD)/3_4_detail.odb $(ATTN_TOP_FLOW)/image.tcl
$(ATTN_TOP_FIGURES)_final.png: $(ATTN_TOP_BUILD)/6_final.odb $(ATTN_TOP_FLOW)/image.tcl \
	$(if $(SPARE_CELLS),$(ATTN_TOP_BUILD)/spare_cells_final.tsv scripts/mark_spares.py)
$(ATTN_TOP_FIGURES)_placed.png $(ATTN_TOP_FIGURES)_final.png:
	@mkdir -p doc/figures
	@$(ATTN_TOP_ENV) IMAGE_DEF=$(ATTN_TOP_BUILD)/$(PICTURE_STAGE).def \
	    IMAGE_FILE=$(ATTN_TOP_REPORTS)/$(PICTURE_STAGE)_layout.png IMAGE_WIDTH=2400 \
	    CONGESTION_FILE=$(ATTN_TOP_REPORTS)/$(PICTURE_STAGE)_congestion.png \
	    $(VIEWER) $(ATTN_TOP_FLOW)/image.tcl > $(ATTN_TOP_LOGS)/$(PICTURE_STAGE)_image.log 2>&1 \
	    || { tail -n 20 $(ATTN_TOP_LOGS)/$(PICTURE_STAGE)_image.log; exit 1; }
	$(if $(SPARE_CELLS),@if [ $(PICTURE_STAGE) = 6_final ]; then python3 scripts/mark_spares.py \
	    --image $(ATTN_TOP_REPORTS)/6_final_layout.png --def $(ATTN_TOP_BUILD)/6_final.def \
	    --list $(ATTN_TOP_BUILD)/spare_cells_final.tsv --radius 0.006; fi)
	@convert $(ATTN_TOP_REPORTS)/$(PICTURE_STAGE)_layout.png -resize 900x -strip -colors 128 PNG8:$@
	@size=$$(stat -c %s $@); echo "wrote $@ ($$size bytes)"; \
	    if [ $$size -ge 300000 ]; then echo "FAILED: $@ is over 300 kB"; exit 1; fi

# Floorplan and scan targets of the placed top
$(ATTN_TOP_LOGS)/3_5_check_floorplan.log: $(ATTN_TOP_BUILD)/3_4_detail.odb scripts/check_floorplan_top.tcl
	@$(call run_layout,scripts/check_floorplan_top.tcl,$@,$(ATTN_TOP_ENV) CHECK_STAGE=3_4_detail)
	@grep '^check:' $@

attn_top-clean:
	rm -rf $(ATTN_TOP_BUILD)/[0-9]_* $(ATTN_TOP_BUILD)/stages $(ATTN_TOP_REPORTS) $(ATTN_TOP_LOGS) \
	    $(ATTN_TOP_BUILD)/attn_top* $(ATTN_TOP_BUILD)/scan_chains.txt

# Worst setup path of each class of the top at one stage
ATTN_TOP_CLASS_STAGE ?= 3_4_detail
.PHONY: attn_top-path-classes
attn_top-path-classes: $(ATTN_TOP_BUILD)/$(ATTN_TOP_CLASS_STAGE).odb scripts/path_classes.tcl
	@$(call run_layout,scripts/path_classes.tcl,$(ATTN_TOP_LOGS)/path_classes_$(ATTN_TOP_CLASS_STAGE).log,\
		$(ATTN_TOP_ENV) CLASS_STAGE=$(ATTN_TOP_CLASS_STAGE) \
		CLASS_REPORT=$(ATTN_TOP_REPORTS)/$(ATTN_TOP_CLASS_STAGE).classes.rpt)
	@grep '^classes:' $(ATTN_TOP_LOGS)/path_classes_$(ATTN_TOP_CLASS_STAGE).log
