# Tile flow

TOOLS_DIR ?= tools
FLOW_COMMON ?= flow/common
ifndef LAYOUT
include $(TOOLS_DIR)/flow.mk
endif
ifndef ASAP7_LIB_DIR
include $(FLOW_COMMON)/platform.mk
endif

ATTN_TILE_BUILD = build/attn_tile
ATTN_TILE_REPORTS = $(ATTN_TILE_BUILD)/reports
ATTN_TILE_LOGS = $(ATTN_TILE_BUILD)/logs
ATTN_TILE_FLOW = flow/attn_tile
ATTN_TILE_SDC = constraints/attn_tile.sdc
ATTN_TILE_RTL ?= rtl/attn_clock_gate.v $(wildcard rtl/generated/*.v) \
	rtl/attn_fp_add.v rtl/attn_fp_mul.v rtl/attn_bf16_mul.v rtl/attn_bf16_round.v rtl/attn_scale8.v \
	rtl/attn_dot.v rtl/attn_row_register.v rtl/attn_exp.v rtl/attn_ln.v rtl/attn_stats.v \
	rtl/attn_grad.v rtl/attn_scalar.v rtl/attn_tile.v
ATTN_TILE_INCLUDE ?= rtl
ATTN_TILE_COMMON = $(ATTN_TILE_FLOW)/settings.tcl $(ATTN_TILE_SDC) \
	$(FLOW_COMMON)/open_stage.tcl $(FLOW_COMMON)/read_constraints.tcl $(FLOW_COMMON)/save_stage.tcl
ATTN_TILE_ENV = FLOW_DIR=$(ATTN_TILE_FLOW) FLOW_COMMON=$(FLOW_COMMON) SDC_FILE=$(ATTN_TILE_SDC) \
	RESULTS_DIR=$(ATTN_TILE_BUILD) REPORTS_DIR=$(ATTN_TILE_REPORTS)

# A stage whose checks fail leaves no database behind, so make runs it again
.DELETE_ON_ERROR:

.PHONY: attn_tile-synth attn_tile-floorplan attn_tile-pdn attn_tile-scan attn_tile-gpl attn_tile-place \
	attn_tile-ci attn_tile-equivalence attn_tile-pictures attn_tile-check-floorplan \
	attn_tile-check-floorplan-fault attn_tile-clean

attn_tile-synth: $(ATTN_TILE_BUILD)/1_synth.v
attn_tile-floorplan: $(ATTN_TILE_BUILD)/2_1_floorplan.odb
attn_tile-pdn: $(ATTN_TILE_BUILD)/2_2_pdn.odb
attn_tile-scan: $(ATTN_TILE_BUILD)/2_3_scan.odb
attn_tile-gpl: $(ATTN_TILE_BUILD)/3_1_gpl.odb
attn_tile-place: $(ATTN_TILE_BUILD)/3_2_detail.odb

# Synthesis
$(ATTN_TILE_BUILD)/1_synth.v: $(ATTN_TILE_RTL) rtl/attn_config.vh $(ATTN_TILE_SDC) $(TOOLS_DIR)/synth.tcl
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

# Repair and detailed placement, with the stage checks
$(ATTN_TILE_BUILD)/3_2_detail.odb: $(ATTN_TILE_BUILD)/3_1_gpl.odb $(ATTN_TILE_COMMON) $(ATTN_TILE_FLOW)/detail_place.tcl \
		$(FLOW_COMMON)/report_timing.tcl $(FLOW_COMMON)/checks.tcl
	@$(call run_layout,$(ATTN_TILE_FLOW)/detail_place.tcl,$(ATTN_TILE_LOGS)/3_2_detail.log,$(ATTN_TILE_ENV))

# Continuous integration
# The flow runs through global placement, with its checks, on to detailed
# placement, whose netlist is proved and whose layout is held to the targets.
attn_tile-ci: attn_tile-gpl attn_tile-place attn_tile-equivalence attn_tile-check-floorplan \
	attn_tile-check-floorplan-fault

# Equivalence of a placed netlist with the RTL
# ATTN_TILE_EQUIV_STAGE names the stage; scan_en is held low and scan_out is left out.
ATTN_TILE_EQUIV_STAGE ?= 3_2_detail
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
ATTN_TILE_PICTURE_STAGE ?= 3_2_detail
attn_tile-pictures: $(ATTN_TILE_BUILD)/$(ATTN_TILE_PICTURE_STAGE).odb $(FLOW_COMMON)/pictures.tcl
	@$(ATTN_TILE_ENV) PICTURE_STAGE=$(ATTN_TILE_PICTURE_STAGE) $(VIEWER) $(FLOW_COMMON)/pictures.tcl \
		> $(ATTN_TILE_LOGS)/pictures.log 2>&1 || { tail -n 20 $(ATTN_TILE_LOGS)/pictures.log; exit 1; }
	@grep -E '^picture' $(ATTN_TILE_LOGS)/pictures.log

# Floorplan and scan targets of the placed tile
ATTN_TILE_CHECK_STAGE ?= 3_2_detail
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
		$(ATTN_TILE_BUILD)/equivalence
