# Tile flow

TOOLS_DIR ?= tools
FLOW_COMMON ?= flow/common
ifndef LAYOUT
include $(TOOLS_DIR)/flow.mk
endif
ifndef ASAP7_LIB_DIR
include $(FLOW_COMMON)/platform.mk
endif

ATTN_TILE_BUILD ?= build/attn_tile
ATTN_TILE_REPORTS = $(ATTN_TILE_BUILD)/reports
ATTN_TILE_LOGS = $(ATTN_TILE_BUILD)/logs
ATTN_TILE_FLOW = flow/attn_tile
ATTN_TILE_SDC = constraints/attn_tile.sdc
ATTN_TILE_RTL ?= rtl/attn_clock_gate.v $(wildcard rtl/generated/*.v) \
	rtl/attn_fp_add.v rtl/attn_fp_mul.v rtl/attn_bf16_mul.v rtl/attn_bf16_round.v rtl/attn_scale8.v \
	rtl/attn_dot.v rtl/attn_row_register.v rtl/attn_exp.v rtl/attn_ln.v rtl/attn_stats.v \
	rtl/attn_grad.v rtl/attn_scalar.v rtl/attn_tile.v
ATTN_TILE_INCLUDE ?= rtl
ATTN_TILE_COMMON = $(ATTN_TILE_FLOW)/settings.tcl $(wildcard $(ATTN_TILE_FLOW)/settings_$(SPEED_GRADE).tcl) \
	$(if $(SPARE_CELLS),$(ATTN_TILE_FLOW)/settings_spares.tcl) $(ATTN_TILE_SDC) \
	$(FLOW_COMMON)/open_stage.tcl $(FLOW_COMMON)/read_constraints.tcl $(FLOW_COMMON)/save_stage.tcl
ATTN_TILE_ENV = FLOW_DIR=$(ATTN_TILE_FLOW) FLOW_COMMON=$(FLOW_COMMON) SDC_FILE=$(ATTN_TILE_SDC) \
	RESULTS_DIR=$(ATTN_TILE_BUILD) REPORTS_DIR=$(ATTN_TILE_REPORTS)

# A stage whose checks fail leaves no database behind, so make runs it again
.DELETE_ON_ERROR:

.PHONY: attn_tile-synth attn_tile-floorplan attn_tile-pdn attn_tile-scan attn_tile-gpl attn_tile-chains \
	attn_tile-place attn_tile-cts attn_tile-grt attn_tile-route attn_tile-leakage attn_tile-fill attn_tile-final \
	attn_tile-ci attn_tile-equivalence attn_tile-pictures attn_tile-check-floorplan \
	attn_tile-check-floorplan-fault attn_tile-clean

attn_tile-synth: $(ATTN_TILE_BUILD)/1_synth.v
attn_tile-floorplan: $(ATTN_TILE_BUILD)/2_1_floorplan.odb
attn_tile-pdn: $(ATTN_TILE_BUILD)/2_2_pdn.odb
attn_tile-scan: $(ATTN_TILE_BUILD)/2_3_scan.odb
attn_tile-gpl: $(ATTN_TILE_BUILD)/3_1_gpl.odb
attn_tile-chains: $(ATTN_TILE_BUILD)/3_2_chains.odb
attn_tile-place: $(ATTN_TILE_BUILD)/3_3_detail.odb
attn_tile-cts: $(ATTN_TILE_BUILD)/4_1_cts.odb
attn_tile-grt: $(ATTN_TILE_BUILD)/5_1_grt.odb
attn_tile-route: $(ATTN_TILE_BUILD)/5_2_route.odb
attn_tile-leakage: $(ATTN_TILE_BUILD)/5_3_leakage.odb
attn_tile-fill: $(ATTN_TILE_BUILD)/5_4_fill.odb
attn_tile-final: $(ATTN_TILE_BUILD)/6_final.odb $(ATTN_TILE_BUILD)/6_final.gds

# Synthesis
$(ATTN_TILE_BUILD)/1_synth.v: $(ATTN_TILE_RTL) $(ATTN_TILE_INCLUDE)/attn_config.vh $(ATTN_TILE_SDC) $(TOOLS_DIR)/synth.tcl
	@mkdir -p $(ATTN_TILE_REPORTS) $(ATTN_TILE_LOGS)
	@echo "synthesis of attn_tile"
	@start=$$(date +%s); \
	DESIGN_NAME=attn_tile VERILOG_FILES="$(ATTN_TILE_RTL)" VERILOG_INCLUDE_DIRS="$(ATTN_TILE_INCLUDE)" \
	LIB_FILES="$(SYNTH_LIB_FILES)" DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" SDC_FILE=$(ATTN_TILE_SDC) RESET_INPUTS=rst_n \
	RESULTS_DIR=$(ATTN_TILE_BUILD) REPORTS_DIR=$(ATTN_TILE_REPORTS) \
	$(SYNTH) > $(ATTN_TILE_LOGS)/1_synth.log 2>&1 || { tail -n 30 $(ATTN_TILE_LOGS)/1_synth.log; exit 1; }; \
	grep -E '^(cells|area|wns|tns)' $(ATTN_TILE_LOGS)/1_synth.log; \
	echo "synthesis took $$(( $$(date +%s) - start )) s"

# Floorplan, pins and taps
$(ATTN_TILE_BUILD)/2_1_floorplan.odb: $(ATTN_TILE_BUILD)/1_synth.v $(ATTN_TILE_COMMON) \
		$(ATTN_TILE_FLOW)/floorplan.tcl $(ATTN_TILE_FLOW)/pins.tcl
	@$(call run_layout,$(ATTN_TILE_FLOW)/floorplan.tcl,$(ATTN_TILE_LOGS)/2_1_floorplan.log,$(ATTN_TILE_ENV))

# Power grid
$(ATTN_TILE_BUILD)/2_2_pdn.odb: $(ATTN_TILE_BUILD)/2_1_floorplan.odb $(ATTN_TILE_COMMON) $(ATTN_TILE_FLOW)/pdn.tcl
	@$(call run_layout,$(ATTN_TILE_FLOW)/pdn.tcl,$(ATTN_TILE_LOGS)/2_2_pdn.log,$(ATTN_TILE_ENV))

# Scan flip-flops
$(ATTN_TILE_BUILD)/2_3_scan.odb: $(ATTN_TILE_BUILD)/2_2_pdn.odb $(ATTN_TILE_COMMON) $(FLOW_COMMON)/scan_swap.tcl
	@$(call run_layout,$(FLOW_COMMON)/scan_swap.tcl,$(ATTN_TILE_LOGS)/2_3_scan.log,$(ATTN_TILE_ENV))

# Global placement, with the stage checks
$(ATTN_TILE_BUILD)/3_1_gpl.odb: $(ATTN_TILE_BUILD)/2_3_scan.odb $(ATTN_TILE_COMMON) $(ATTN_TILE_FLOW)/global_place.tcl \
		$(FLOW_COMMON)/report_timing.tcl $(FLOW_COMMON)/checks.tcl
	@$(call run_layout,$(ATTN_TILE_FLOW)/global_place.tcl,$(ATTN_TILE_LOGS)/3_1_gpl.log,$(ATTN_TILE_ENV))

# Scan chains, stitched by location
$(ATTN_TILE_BUILD)/3_2_chains.odb: $(ATTN_TILE_BUILD)/3_1_gpl.odb $(ATTN_TILE_COMMON) $(ATTN_TILE_FLOW)/scan_chains.tcl \
		$(if $(SPARE_CELLS),$(FLOW_COMMON)/spare_cells.tcl)
	@$(call run_layout,$(ATTN_TILE_FLOW)/scan_chains.tcl,$(ATTN_TILE_LOGS)/3_2_chains.log,\
		$(ATTN_TILE_ENV) SCAN_CHAIN_FILE=$(ATTN_TILE_BUILD)/scan_chains.tsv)

# Repair and detailed placement, with the stage checks
$(ATTN_TILE_BUILD)/3_3_detail.odb: $(ATTN_TILE_BUILD)/3_2_chains.odb $(ATTN_TILE_COMMON) $(ATTN_TILE_FLOW)/detail_place.tcl \
		$(FLOW_COMMON)/report_timing.tcl $(FLOW_COMMON)/checks.tcl
	@$(call run_layout,$(ATTN_TILE_FLOW)/detail_place.tcl,$(ATTN_TILE_LOGS)/3_3_detail.log,$(ATTN_TILE_ENV))

# Clock tree, with repair at both corners
$(ATTN_TILE_BUILD)/4_1_cts.odb: $(ATTN_TILE_BUILD)/3_3_detail.odb $(ATTN_TILE_COMMON) $(ATTN_TILE_FLOW)/clock_tree.tcl \
		$(wildcard $(TOOLS_DIR)/hooks/clock_tree.tcl) \
		$(FLOW_COMMON)/report_timing.tcl $(FLOW_COMMON)/report_cells.tcl $(FLOW_COMMON)/checks.tcl
	@$(call run_layout,$(ATTN_TILE_FLOW)/clock_tree.tcl,$(ATTN_TILE_LOGS)/4_1_cts.log,$(ATTN_TILE_ENV))

# Global routing, with repair on the routes
$(ATTN_TILE_BUILD)/5_1_grt.odb: $(ATTN_TILE_BUILD)/4_1_cts.odb $(ATTN_TILE_COMMON) $(ATTN_TILE_FLOW)/global_route.tcl \
		$(FLOW_COMMON)/report_timing.tcl $(FLOW_COMMON)/report_cells.tcl $(FLOW_COMMON)/checks.tcl
	@$(call run_layout,$(ATTN_TILE_FLOW)/global_route.tcl,$(ATTN_TILE_LOGS)/5_1_grt.log,$(ATTN_TILE_ENV))

# Detailed routing
$(ATTN_TILE_BUILD)/5_2_route.odb: $(ATTN_TILE_BUILD)/5_1_grt.odb $(ATTN_TILE_COMMON) $(ATTN_TILE_FLOW)/detail_route.tcl \
		$(FLOW_COMMON)/extract.tcl $(FLOW_COMMON)/report_timing.tcl $(FLOW_COMMON)/report_cells.tcl
	@$(call run_layout,$(ATTN_TILE_FLOW)/detail_route.tcl,$(ATTN_TILE_LOGS)/5_2_route.log,$(ATTN_TILE_ENV))

# Leakage recovery on the routed tile
# It comes ahead of fill, because the fill cells take the implant of the
# cells beside them.
$(ATTN_TILE_BUILD)/5_3_leakage.odb: $(ATTN_TILE_BUILD)/5_2_route.odb $(ATTN_TILE_COMMON) $(ATTN_TILE_FLOW)/leakage.tcl \
		$(FLOW_COMMON)/leakage.tcl $(FLOW_COMMON)/extract.tcl $(FLOW_COMMON)/report_timing.tcl $(FLOW_COMMON)/report_cells.tcl
	@$(call run_layout,$(ATTN_TILE_FLOW)/leakage.tcl,$(ATTN_TILE_LOGS)/5_3_leakage.log,$(ATTN_TILE_ENV))

# Fill
$(ATTN_TILE_BUILD)/5_4_fill.odb: $(ATTN_TILE_BUILD)/5_3_leakage.odb $(ATTN_TILE_COMMON) $(ATTN_TILE_FLOW)/fill.tcl
	@$(call run_layout,$(ATTN_TILE_FLOW)/fill.tcl,$(ATTN_TILE_LOGS)/5_4_fill.log,$(ATTN_TILE_ENV))

# Final database, DEF and netlist, timed on extracted wires
$(ATTN_TILE_BUILD)/6_final.odb: $(ATTN_TILE_BUILD)/5_4_fill.odb $(ATTN_TILE_COMMON) $(ATTN_TILE_FLOW)/final.tcl \
		$(ATTN_TILE_FLOW)/trace_chains.tcl $(FLOW_COMMON)/extract.tcl $(FLOW_COMMON)/report_timing.tcl \
		$(FLOW_COMMON)/report_cells.tcl $(FLOW_COMMON)/checks.tcl
	@$(call run_layout,$(ATTN_TILE_FLOW)/final.tcl,$(ATTN_TILE_LOGS)/6_final.log,\
		$(ATTN_TILE_ENV) SCAN_CHAIN_FILE=$(ATTN_TILE_BUILD)/scan_chains.tsv)
$(ATTN_TILE_BUILD)/6_final.def $(ATTN_TILE_BUILD)/6_final.v: $(ATTN_TILE_BUILD)/6_final.odb
$(ATTN_TILE_BUILD)/scan_chains.tsv: $(ATTN_TILE_BUILD)/3_2_chains.odb

# Final GDS
# KLayout streams the DEF with the kit's layer map and puts the kit's cell
# layouts under the instances.
$(ATTN_TILE_BUILD)/6_final.gds: $(ATTN_TILE_BUILD)/6_final.def $(FLOW_COMMON)/merge_gds.py
	@$(call merge_gds,$(ATTN_TILE_BUILD)/6_final.def,$@,$(ATTN_TILE_LOGS)/6_final_gds.log)

# Continuous integration
# The flow runs through global placement, with its checks, on to detailed
# placement, whose netlist is proved and whose layout is held to the targets.
attn_tile-ci: attn_tile-gpl attn_tile-place attn_tile-equivalence attn_tile-check-floorplan \
	attn_tile-check-floorplan-fault

# Equivalence of a placed netlist with the RTL
# ATTN_TILE_EQUIV_STAGE names the stage; scan_en is held low and scan_out is left out.
ATTN_TILE_EQUIV_STAGE ?= 3_3_detail
ATTN_TILE_EQUIV = $(realpath build)/attn_tile/equivalence
attn_tile-equivalence: $(ATTN_TILE_BUILD)/$(ATTN_TILE_EQUIV_STAGE).odb $(ATTN_TILE_RTL) \
		$(FLOW_COMMON)/equivalence_netlist.tcl $(EQUIV_JOB_TEMPLATE)
	@rm -rf $(ATTN_TILE_EQUIV)
	@mkdir -p $(ATTN_TILE_EQUIV)/in $(ATTN_TILE_LOGS)
	@echo "equivalence of $(ATTN_TILE_EQUIV_STAGE) with the RTL"
	@$(call write_reference,attn_tile,$(ATTN_TILE_EQUIV)/in/ref.v,scan_out,$(ATTN_TILE_RTL),$(ATTN_TILE_INCLUDE)) \
		> $(ATTN_TILE_LOGS)/equivalence_reference.log 2>&1 || { tail -n 20 $(ATTN_TILE_LOGS)/equivalence_reference.log; exit 1; }
	@$(call run_layout,$(FLOW_COMMON)/equivalence_netlist.tcl,$(ATTN_TILE_LOGS)/equivalence_netlist.log,\
		$(ATTN_TILE_ENV) EQUIV_STAGE=$(ATTN_TILE_EQUIV_STAGE) EQUIV_REMOVED_PORTS=scan_out \
		EQUIV_NETLIST=$(ATTN_TILE_EQUIV)/in/net.v)
	@cp -r $(ATTN_TILE_BUILD)/stages $(ATTN_TILE_EQUIV)/in/stages
	@$(call fill_job,$(ATTN_TILE_EQUIV)/job.yaml,attn_tile,scan_en=0)
	@start=$$(date +%s); \
	if cd $(ATTN_TILE_EQUIV) && $(EQUIV) job.yaml > run.log 2>&1; then \
	    tail -n 3 run.log; echo "equivalence took $$(( $$(date +%s) - start )) s"; \
	else \
	    status=$$?; tail -n 30 run.log; echo "FAILED: equivalence ended with $$status"; exit 1; \
	fi

# Pictures of a stage
ATTN_TILE_PICTURE_STAGE ?= 3_3_detail
attn_tile-pictures: $(ATTN_TILE_BUILD)/$(ATTN_TILE_PICTURE_STAGE).odb $(FLOW_COMMON)/pictures.tcl
	@$(ATTN_TILE_ENV) PICTURE_STAGE=$(ATTN_TILE_PICTURE_STAGE) $(VIEWER) $(FLOW_COMMON)/pictures.tcl \
		> $(ATTN_TILE_LOGS)/pictures.log 2>&1 || { tail -n 20 $(ATTN_TILE_LOGS)/pictures.log; exit 1; }
	@grep -E '^picture' $(ATTN_TILE_LOGS)/pictures.log

# Floorplan and scan targets of the placed tile
ATTN_TILE_CHECK_STAGE ?= 3_3_detail
ATTN_TILE_CHECK = python3 scripts/check_floorplan.py --design attn_tile \
	--lef $(TECH_LEF) $(foreach lef,$(SC_LEF_FILES),--lef $(lef))
attn_tile-check-floorplan: $(ATTN_TILE_BUILD)/$(ATTN_TILE_CHECK_STAGE).odb scripts/check_floorplan.py
	@$(ATTN_TILE_CHECK) --def $(ATTN_TILE_BUILD)/$(ATTN_TILE_CHECK_STAGE).def --settings $(ATTN_TILE_FLOW)/settings.tcl

# The check must refuse settings with the pins on the wrong edge
attn_tile-check-floorplan-fault: $(ATTN_TILE_BUILD)/$(ATTN_TILE_CHECK_STAGE).odb scripts/check_floorplan.py \
		tests/faults/attn_tile_south_pins.tcl
	@echo "expecting the floorplan check to refuse tests/faults/attn_tile_south_pins.tcl"
	@$(ATTN_TILE_CHECK) --def $(ATTN_TILE_BUILD)/$(ATTN_TILE_CHECK_STAGE).def \
		--settings tests/faults/attn_tile_south_pins.tcl > $(ATTN_TILE_LOGS)/check_floorplan_fault.log; \
	status=$$?; cat $(ATTN_TILE_LOGS)/check_floorplan_fault.log; \
	if [ $$status -ne 1 ] || ! grep -q "FAIL pin edge setting" $(ATTN_TILE_LOGS)/check_floorplan_fault.log; then \
	    echo "FAILED: the check did not refuse the south pins"; exit 1; \
	fi; \
	echo "the check refused the south pins, as it must"

attn_tile-clean:
	rm -rf $(ATTN_TILE_BUILD)/[0-9]_* $(ATTN_TILE_BUILD)/stages $(ATTN_TILE_REPORTS) $(ATTN_TILE_LOGS) \
		$(ATTN_TILE_BUILD)/equivalence $(ATTN_TILE_BUILD)/views $(ATTN_TILE_BUILD)/scan_chains.tsv $(ATTN_TILE_VIEWS)

# Views for the top
# The views come from ATTN_TILE_VIEW_STAGE: the final database by default, or
# 3_3_detail while the tile is not yet routed. Each timing view is written in
# a session of its own with one corner loaded, from a copy of the SDC without
# set_driving_cell. A routed stage also gives the corner's SPEF.
ATTN_TILE_VIEW_STAGE ?= 6_final
ATTN_TILE_VIEW_SDC = $(ATTN_TILE_BUILD)/views/attn_tile_views.sdc
ATTN_TILE_CORNER_LIBS_SS = $(SLOW_LIB_FILES)
ATTN_TILE_CORNER_LIBS_TT = $(TYPICAL_LIB_FILES)
ATTN_TILE_CORNER_LIBS_FF = $(FAST_LIB_FILES)
ATTN_TILE_VIEWS = $(ATTN_TILE_BUILD)/attn_tile.lef \
	$(foreach corner,SS TT FF,$(ATTN_TILE_BUILD)/attn_tile_$(corner).lib $(ATTN_TILE_BUILD)/attn_tile_$(corner).spef) \
	$(ATTN_TILE_BUILD)/attn_tile.v $(ATTN_TILE_BUILD)/attn_tile_func.sdc $(ATTN_TILE_BUILD)/attn_tile_shift.sdc

.PHONY: attn_tile-abstract attn_tile-views
attn_tile-abstract: $(ATTN_TILE_BUILD)/attn_tile.lef $(ATTN_TILE_BUILD)/attn_tile_SS.lib
attn_tile-views: $(ATTN_TILE_VIEWS)

# View constraints
$(ATTN_TILE_VIEW_SDC): $(ATTN_TILE_SDC)
	@mkdir -p $(dir $@)
	@grep -v '^set_driving_cell' $< > $@
	@removed=$$(( $$(wc -l < $<) - $$(wc -l < $@) )); \
	if [ $$removed -ne 1 ]; then echo "FAILED: expected one set_driving_cell line in $<, found $$removed"; rm -f $@; exit 1; fi

# Abstract
$(ATTN_TILE_BUILD)/attn_tile.lef: $(ATTN_TILE_BUILD)/$(ATTN_TILE_VIEW_STAGE).odb $(ATTN_TILE_FLOW)/abstract.tcl
	@$(call run_layout,$(ATTN_TILE_FLOW)/abstract.tcl,$(ATTN_TILE_LOGS)/view_lef.log,\
		$(ATTN_TILE_ENV) VIEW_STAGE=$(ATTN_TILE_VIEW_STAGE) VIEW_LEF=$@)

# Timing view and parasitics of one corner
$(ATTN_TILE_BUILD)/attn_tile_%.lib: $(ATTN_TILE_BUILD)/$(ATTN_TILE_VIEW_STAGE).odb \
		$(ATTN_TILE_VIEW_SDC) $(ATTN_TILE_FLOW)/timing_view.tcl $(ATTN_TILE_COMMON)
	@$(call run_layout,$(ATTN_TILE_FLOW)/timing_view.tcl,$(ATTN_TILE_LOGS)/view_$*.log,\
		$(ATTN_TILE_ENV) SDC_FILE=$(ATTN_TILE_VIEW_SDC) VIEW_STAGE=$(ATTN_TILE_VIEW_STAGE) VIEW_CORNER=$* \
		VIEW_LIB_FILES="$(ATTN_TILE_CORNER_LIBS_$*)" VIEW_LIB=$(ATTN_TILE_BUILD)/attn_tile_$*.lib \
		VIEW_SPEF=$(if $(filter 6_final,$(ATTN_TILE_VIEW_STAGE)),$(ATTN_TILE_BUILD)/attn_tile_$*.spef))

# The corner's session writes the SPEF beside its Liberty
$(ATTN_TILE_BUILD)/attn_tile_%.spef: $(ATTN_TILE_BUILD)/attn_tile_%.lib
	@test -s $@ || { echo "FAILED: no $@, which only a routed stage gives"; exit 1; }
	@touch $@

# Final netlist
# The final stage writes it without taps and fill.
$(ATTN_TILE_BUILD)/attn_tile.v: $(ATTN_TILE_BUILD)/6_final.v
	@cp $< $@
	@echo "netlist $@"

# Hand-off constraints of each mode, resolved on the final tree
# A second session reads the written file back and holds it to the source.
ATTN_TILE_HANDOFF_SDC_ENV = $(ATTN_TILE_ENV) VIEW_STAGE=6_final VIEW_SPEF=$(ATTN_TILE_BUILD)/attn_tile_SS.spef
$(ATTN_TILE_BUILD)/attn_tile_func.sdc $(ATTN_TILE_BUILD)/attn_tile_shift.sdc: $(ATTN_TILE_BUILD)/attn_tile_%.sdc: \
		$(ATTN_TILE_BUILD)/6_final.odb $(ATTN_TILE_BUILD)/attn_tile_SS.spef $(ATTN_TILE_COMMON) $(FLOW_COMMON)/handoff_sdc.tcl
	@$(call run_layout,$(FLOW_COMMON)/handoff_sdc.tcl,$(ATTN_TILE_LOGS)/view_sdc_$*.log,\
		$(ATTN_TILE_HANDOFF_SDC_ENV) SIGNOFF_MODE=$* VIEW_SDC=$@)
	@$(call run_layout,$(FLOW_COMMON)/handoff_sdc.tcl,$(ATTN_TILE_LOGS)/view_sdc_$*_check.log,\
		$(ATTN_TILE_HANDOFF_SDC_ENV) SIGNOFF_MODE=$* VIEW_SDC=$@ VIEW_SDC_CHECK=1)

# Picture of the routed tile
# OpenROAD leaves out shapes under a pixel, so the tile is drawn large, then
# scaled down and reduced to 32 colours to stay under 200 kB.
.PHONY: attn_tile-picture
ATTN_TILE_FIGURE ?= doc/figures/attn_tile_routed.png
attn_tile-picture: $(ATTN_TILE_FIGURE)
ATTN_TILE_PICTURE = $(ATTN_TILE_REPORTS)/6_final_layout.png
# With SPARE_CELLS set, the spares of the level's spare list are marked.
$(ATTN_TILE_FIGURE): $(ATTN_TILE_BUILD)/6_final.def $(ATTN_TILE_FLOW)/image.tcl \
		$(if $(SPARE_CELLS),$(ATTN_TILE_BUILD)/spare_cells_final.tsv scripts/mark_spares.py)
	@mkdir -p doc/figures
	@IMAGE_DEF=$(ATTN_TILE_BUILD)/6_final.def IMAGE_FILE=$(ATTN_TILE_PICTURE) IMAGE_WIDTH=1200 \
		$(VIEWER) $(ATTN_TILE_FLOW)/image.tcl > $(ATTN_TILE_LOGS)/picture.log 2>&1 || { tail -n 20 $(ATTN_TILE_LOGS)/picture.log; exit 1; }
	$(if $(SPARE_CELLS),@python3 scripts/mark_spares.py --image $(ATTN_TILE_PICTURE) --def $(ATTN_TILE_BUILD)/6_final.def \
		--list $(ATTN_TILE_BUILD)/spare_cells_final.tsv)
	@convert $(ATTN_TILE_PICTURE) -resize 400x -colors 32 -strip $@
	@size=$$(stat -c %s $@); echo "picture $@, $$size bytes"; \
	    if [ $$size -ge 200000 ]; then echo "FAILED: $@ is over 200 kB"; rm -f $@; exit 1; fi

# Worst setup path of each class of the tile at one stage
ATTN_TILE_CLASS_STAGE ?= 3_3_detail
.PHONY: attn_tile-path-classes
attn_tile-path-classes: $(ATTN_TILE_BUILD)/$(ATTN_TILE_CLASS_STAGE).odb scripts/path_classes.tcl
	@$(call run_layout,scripts/path_classes.tcl,$(ATTN_TILE_LOGS)/path_classes_$(ATTN_TILE_CLASS_STAGE).log,\
		$(ATTN_TILE_ENV) CLASS_STAGE=$(ATTN_TILE_CLASS_STAGE) \
		CLASS_REPORT=$(ATTN_TILE_REPORTS)/$(ATTN_TILE_CLASS_STAGE).classes.rpt)
	@grep '^classes:' $(ATTN_TILE_LOGS)/path_classes_$(ATTN_TILE_CLASS_STAGE).log
