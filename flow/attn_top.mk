# Top make rules

TOOLS_DIR ?= tools
FLOW_COMMON ?= flow/common
ifndef LAYOUT
include $(TOOLS_DIR)/flow.mk
endif
ifndef ASAP7_LIB_DIR
include $(FLOW_COMMON)/platform.mk
endif

ATTN_TOP_BUILD = build/attn_top
ATTN_TOP_REPORTS = $(ATTN_TOP_BUILD)/reports
ATTN_TOP_LOGS = $(ATTN_TOP_BUILD)/logs
ATTN_TOP_FLOW = flow/attn_top
ATTN_TOP_SDC = constraints/attn_top.sdc

# Sources
# The tiles enter the top as their abstract, so only the top's own units are
# read here.
ATTN_TOP_RTL = rtl/attn_top.v rtl/attn_reset_ctrl.v rtl/attn_apb_regs.v \
	rtl/attn_sequencer.v rtl/attn_load_path.v rtl/attn_sram_port.v \
	rtl/attn_sram.v rtl/attn_broadcast.v rtl/attn_bus_stage.v \
	rtl/attn_collector.v rtl/attn_writeback.v rtl/attn_sync.v \
	rtl/attn_reset_sync.v rtl/attn_clock_gate.v

# Views of the tile and the SRAMs
# The tile's flow writes the tile's LEF and Liberty. Before it has run, give
# TILE_LEF and TILE_LIB_SS on the command line.
TILE_LEF ?= build/attn_tile/attn_tile.lef
TILE_LIB_SS ?= build/attn_tile/attn_tile_SS.lib
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB = $(ASAP7_LIB_DIR)/fakeram_256x128.lib

# Stage environment
# The top's settings stand in $(ATTN_TOP_FLOW)/settings.tcl. Here are only
# the paths, given to each command rather than as target variables, which
# would pass on to the tile's rules behind TILE_LEF.
ATTN_TOP_COMMON = $(ATTN_TOP_FLOW)/settings.tcl $(ATTN_TOP_SDC) \
	$(FLOW_COMMON)/open_stage.tcl $(FLOW_COMMON)/read_constraints.tcl $(FLOW_COMMON)/save_stage.tcl
ATTN_TOP_ENV = FLOW_DIR=$(ATTN_TOP_FLOW) FLOW_COMMON=$(FLOW_COMMON) SDC_FILE=$(ATTN_TOP_SDC) \
	RESULTS_DIR=$(ATTN_TOP_BUILD) REPORTS_DIR=$(ATTN_TOP_REPORTS) \
	SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_SS)" \
	MACRO_LEF_FILES="$(SRAM_LEF) $(TILE_LEF)"

.PHONY: attn_top-synth attn_top-floorplan attn_top-pdn attn_top-scan attn_top-gpl attn_top-place \
	attn_top-ci attn_top-picture attn_top-check-floorplan attn_top-clean

attn_top-synth: $(ATTN_TOP_BUILD)/1_synth.v
attn_top-floorplan: $(ATTN_TOP_BUILD)/2_1_floorplan.odb
attn_top-pdn: $(ATTN_TOP_BUILD)/2_2_pdn.odb
attn_top-scan: $(ATTN_TOP_BUILD)/2_3_scan.odb
attn_top-gpl: $(ATTN_TOP_BUILD)/3_1_gpl.odb
attn_top-place: $(ATTN_TOP_BUILD)/3_3_detail.odb
attn_top-picture: doc/figures/attn_top_placed.png
attn_top-check-floorplan: $(ATTN_TOP_LOGS)/3_4_check_floorplan.log

# Synthesis
# The tile and the SRAMs are cells of their Liberty views.
$(ATTN_TOP_BUILD)/1_synth.v: $(ATTN_TOP_RTL) rtl/attn_config.vh $(ATTN_TOP_SDC) $(TILE_LIB_SS) $(TOOLS_DIR)/synth.tcl
	@mkdir -p $(ATTN_TOP_REPORTS) $(ATTN_TOP_LOGS)
	@echo "synthesis of attn_top"
	@start=$$(date +%s); \
	DESIGN_NAME=attn_top VERILOG_FILES="$(ATTN_TOP_RTL)" VERILOG_INCLUDE_DIRS=rtl \
	LIB_FILES="$(SYNTH_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_SS)" DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" \
	SDC_FILE=$(ATTN_TOP_SDC) RESET_INPUTS="rst_n presetn" RESULTS_DIR=$(ATTN_TOP_BUILD) REPORTS_DIR=$(ATTN_TOP_REPORTS) \
	$(SYNTH) > $(ATTN_TOP_LOGS)/1_synth.log 2>&1 || { tail -n 30 $(ATTN_TOP_LOGS)/1_synth.log; exit 1; }; \
	grep -E '^(cells|area|wns|tns)' $(ATTN_TOP_LOGS)/1_synth.log; \
	echo "synthesis took $$(( $$(date +%s) - start )) s"

# Floorplan, pins and taps
$(ATTN_TOP_BUILD)/2_1_floorplan.odb: $(ATTN_TOP_BUILD)/1_synth.v $(ATTN_TOP_COMMON) $(TILE_LEF) \
		$(ATTN_TOP_FLOW)/floorplan.tcl $(ATTN_TOP_FLOW)/pins.tcl
	@$(call run_layout,$(ATTN_TOP_FLOW)/floorplan.tcl,$(ATTN_TOP_LOGS)/2_1_floorplan.log,$(ATTN_TOP_ENV))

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
		$(FLOW_COMMON)/report_timing.tcl $(FLOW_COMMON)/checks.tcl
	@$(call run_layout,$(ATTN_TOP_FLOW)/global_place.tcl,$(ATTN_TOP_LOGS)/3_1_gpl.log,$(ATTN_TOP_ENV))

# Repair and detailed placement, with the stage checks
$(ATTN_TOP_BUILD)/3_3_detail.odb: $(ATTN_TOP_BUILD)/3_1_gpl.odb $(ATTN_TOP_COMMON) $(ATTN_TOP_FLOW)/detail_place.tcl \
		$(FLOW_COMMON)/report_timing.tcl $(FLOW_COMMON)/checks.tcl
	@$(call run_layout,$(ATTN_TOP_FLOW)/detail_place.tcl,$(ATTN_TOP_LOGS)/3_3_detail.log,$(ATTN_TOP_ENV))

# Continuous integration: the flow through global placement
attn_top-ci: attn_top-gpl

# Pictures of the placed top
# OpenROAD leaves out shapes under a pixel, so the layout is drawn large and
# then scaled down for the documents, where it must stay under 300 kB. The
# estimated congestion stays in the reports.
ATTN_TOP_PICTURE = $(ATTN_TOP_REPORTS)/3_3_detail_layout.png
doc/figures/attn_top_placed.png: $(ATTN_TOP_BUILD)/3_3_detail.odb $(ATTN_TOP_FLOW)/image.tcl
	@mkdir -p doc/figures
	@$(ATTN_TOP_ENV) IMAGE_DEF=$(ATTN_TOP_BUILD)/3_3_detail.def IMAGE_FILE=$(ATTN_TOP_PICTURE) IMAGE_WIDTH=2400 \
	    CONGESTION_FILE=$(ATTN_TOP_REPORTS)/3_3_detail_congestion.png \
	    $(VIEWER) $(ATTN_TOP_FLOW)/image.tcl > $(ATTN_TOP_LOGS)/3_3_image.log 2>&1 \
	    || { tail -n 20 $(ATTN_TOP_LOGS)/3_3_image.log; exit 1; }
	@convert $(ATTN_TOP_PICTURE) -resize 900x -strip $@
	@size=$$(stat -c %s $@); echo "wrote $@ ($$size bytes)"; \
	    if [ $$size -ge 300000 ]; then echo "FAILED: $@ is over 300 kB"; exit 1; fi

# Floorplan and scan targets of the placed top
$(ATTN_TOP_LOGS)/3_4_check_floorplan.log: $(ATTN_TOP_BUILD)/3_3_detail.odb scripts/check_floorplan_top.tcl
	@$(call run_layout,scripts/check_floorplan_top.tcl,$@,$(ATTN_TOP_ENV) CHECK_STAGE=3_3_detail)
	@grep '^check:' $@

attn_top-clean:
	rm -rf $(ATTN_TOP_BUILD)/[0-9]_* $(ATTN_TOP_BUILD)/stages $(ATTN_TOP_REPORTS) $(ATTN_TOP_LOGS)
