# ECO top make rules
# Release 1.1 changes the routed release 1.0 top by an ECO. The patched
# sources stand in a copy under $(ATTN_TOP_ECO_SRC), and every stage writes
# into $(ATTN_TOP_ECO_BUILD), starting from the 1.0 top's final database.

ATTN_TOP_ECO_BUILD = build/attn_top_eco
ATTN_TOP_ECO_SRC = $(ATTN_TOP_ECO_BUILD)/src
ATTN_TOP_ECO_REPORTS = $(ATTN_TOP_ECO_BUILD)/reports
ATTN_TOP_ECO_LOGS = $(ATTN_TOP_ECO_BUILD)/logs
ATTN_TOP_ECO_FLOW = flow/attn_top_eco
ATTN_TOP_ECO_RTL = $(addprefix $(ATTN_TOP_ECO_SRC)/,$(ATTN_TOP_RTL))
ATTN_TOP_ECO_SOURCES_STAMP ?= $(ATTN_TOP_ECO_SRC)/.patched

.PHONY: attn_top_eco-synth

attn_top_eco-synth: $(ATTN_TOP_ECO_BUILD)/1_synth.v

# Synthesis of the patched sources
# The same script and settings as the release 1.0 top. The netlist is the
# reference of the equivalence checks and the source of the netlist change.
$(ATTN_TOP_ECO_BUILD)/1_synth.v: $(ATTN_TOP_ECO_SOURCES_STAMP) $(ATTN_TOP_SDC) $(TILE_LIB_SS) $(TOOLS_DIR)/synth.tcl
	@mkdir -p $(ATTN_TOP_ECO_REPORTS) $(ATTN_TOP_ECO_LOGS)
	@echo "synthesis of the patched attn_top"
	@start=$$(date +%s); \
	SYNTH_SETUP_MARGIN_PS=$(ATTN_TOP_SYNTH_MARGIN) \
	DESIGN_NAME=attn_top VERILOG_FILES="$(ATTN_TOP_ECO_RTL)" VERILOG_INCLUDE_DIRS=$(ATTN_TOP_ECO_SRC)/rtl \
	LIB_FILES="$(SYNTH_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_SS)" DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" \
	SDC_FILE=$(ATTN_TOP_SDC) RESET_INPUTS="rst_n presetn" RESULTS_DIR=$(ATTN_TOP_ECO_BUILD) \
	REPORTS_DIR=$(ATTN_TOP_ECO_REPORTS) \
	$(SYNTH) > $(ATTN_TOP_ECO_LOGS)/1_synth.log 2>&1 || { tail -n 30 $(ATTN_TOP_ECO_LOGS)/1_synth.log; exit 1; }; \
	grep -E '^(cells|area|wns|tns)' $(ATTN_TOP_ECO_LOGS)/1_synth.log; \
	echo "synthesis took $$(( $$(date +%s) - start )) s"

# Netlist change
# The start database's netlist and the synthesized one are simulated side by
# side, and every register whose next state differs gets the smallest patch
# over existing nets. The scan inputs and outputs are left out, since the
# synthesized netlist has no chains. scan_mode stays free, so that a net
# equal to the wanted one only in functional mode is never reused.
ATTN_TOP_ECO_PATCH = $(ATTN_TOP_ECO_BUILD)/eco_patch.json
ATTN_TOP_ECO_PATCH_TCL = $(ATTN_TOP_ECO_BUILD)/eco_patch.tcl
ATTN_TOP_ECO_DERIVE = --constant scan_en=0 \
	--skip-pin '/scan_in\[' --skip-pin '/scan_out\[' --skip-pin 'port:scan_out' \
	--scan-cell SDFHx1_ASAP7_75t_R --port-buffer BUFx2_ASAP7_75t_R --prefix eco_11_
.PHONY: attn_top_eco-derive
attn_top_eco-derive: $(ATTN_TOP_ECO_PATCH)
$(ATTN_TOP_ECO_PATCH): $(ATTN_TOP_BUILD)/6_final.v $(ATTN_TOP_ECO_BUILD)/1_synth.v scripts/eco_derive.py
	@mkdir -p $(ATTN_TOP_ECO_LOGS)
	@python3 scripts/eco_derive.py --old $(ATTN_TOP_BUILD)/6_final.v --new $(ATTN_TOP_ECO_BUILD)/1_synth.v \
	    $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) $(ATTN_TOP_ECO_DERIVE) --output $@ --tcl $(ATTN_TOP_ECO_PATCH_TCL) \
	    > $(ATTN_TOP_ECO_LOGS)/derive.log 2>&1 || { tail -n 20 $(ATTN_TOP_ECO_LOGS)/derive.log; rm -f $@; exit 1; }
	@grep -E '^eco: (new|changed|u_|the patched|[0-9])' $(ATTN_TOP_ECO_LOGS)/derive.log

# Layout change on the release 1.0 top
# The start database must be the release's, so its DEF is held to the
# recorded digest before anything is changed.
ATTN_TOP_ECO_START = $(ATTN_TOP_BUILD)/6_final
ATTN_TOP_ECO_PADDING ?= 2
ATTN_TOP_ECO_ENV = $(ATTN_TOP_ENV) RESULTS_DIR=$(ATTN_TOP_ECO_BUILD) REPORTS_DIR=$(ATTN_TOP_ECO_REPORTS) \
	ECO_START_DB=$(ATTN_TOP_ECO_START).odb ECO_START_CHAINS=$(ATTN_TOP_BUILD)/scan_chains.txt \
	ECO_CHAINS=$(ATTN_TOP_ECO_BUILD)/scan_chains.txt ECO_PATCH=$(ATTN_TOP_ECO_PATCH_TCL) \
	ECO_CHANGED_NETS=$(ATTN_TOP_ECO_BUILD)/changed_nets.txt ECO_SCAN_AFTER='u_apb_regs.irq_enable$$_DFF_P_' \
	ECO_PADDING_SITES=$(ATTN_TOP_ECO_PADDING)
.PHONY: attn_top_eco-layout
attn_top_eco-layout: $(ATTN_TOP_ECO_BUILD)/7_1_eco.odb
$(ATTN_TOP_ECO_BUILD)/7_0_edit.odb: $(ATTN_TOP_ECO_START).odb $(ATTN_TOP_ECO_PATCH) $(ATTN_TOP_COMMON) \
		$(ATTN_TOP_ECO_FLOW)/eco.tcl eco/release_1.0.sha256
	@mkdir -p $(ATTN_TOP_ECO_REPORTS) $(ATTN_TOP_ECO_LOGS)
	@sha256sum --check --quiet eco/release_1.0.sha256 || { echo "FAILED: the start database is not release 1.0's"; exit 1; }
	@$(call run_layout,$(ATTN_TOP_ECO_FLOW)/eco.tcl,$(ATTN_TOP_ECO_LOGS)/7_0_edit.log,$(ATTN_TOP_ECO_ENV))

# Route of the changed nets
# Every other net's wires within ATTN_TOP_ECO_HOLD_MARGIN um of the change
# are held fixed, so the router moves none of them.
ATTN_TOP_ECO_HOLD_MARGIN ?= 10
$(ATTN_TOP_ECO_BUILD)/7_1_eco.odb: $(ATTN_TOP_ECO_BUILD)/7_0_edit.odb $(ATTN_TOP_ECO_FLOW)/route.tcl
	@$(call run_layout,$(ATTN_TOP_ECO_FLOW)/route.tcl,$(ATTN_TOP_ECO_LOGS)/7_1_eco.log,\
	    $(ATTN_TOP_ECO_ENV) ECO_HOLD_MARGIN=$(ATTN_TOP_ECO_HOLD_MARGIN))

# Final database and timing on extracted wires
# ATTN_TOP_ECO_ROUTED names the routed database, and ATTN_TOP_ECO_NEW_CELLS
# the cells whose paths are reported and drawn.
ATTN_TOP_ECO_ROUTED ?= $(ATTN_TOP_ECO_BUILD)/7_1_eco.odb
ATTN_TOP_ECO_NEW_CELLS ?= eco_11_* u_apb_regs.err_irq_enable*
$(ATTN_TOP_ECO_BUILD)/7_final.odb $(ATTN_TOP_ECO_BUILD)/7_final.def $(ATTN_TOP_ECO_BUILD)/7_final.spef &: \
		$(ATTN_TOP_ECO_ROUTED) $(ATTN_TOP_LATE) $(ATTN_TOP_ECO_FLOW)/finish.tcl
	@$(call run_layout,$(ATTN_TOP_ECO_FLOW)/finish.tcl,$(ATTN_TOP_ECO_LOGS)/7_final.log,\
	    $(ATTN_TOP_ECO_ENV) ECO_ROUTED_DB=$(ATTN_TOP_ECO_ROUTED) ECO_NEW_CELLS="$(ATTN_TOP_ECO_NEW_CELLS)")

# GDS of the kit's cells, the tile and the ECO top's wires
# The merge reads the LEF views by absolute path, so no via is lost to a
# DEF that stands in another folder than the 1.0 top's.
$(ATTN_TOP_ECO_BUILD)/7_final.gds: $(ATTN_TOP_ECO_BUILD)/7_final.def $(ATTN_TOP_FLOW)/merge_gds.py $(TILE_GDS)
	@echo "GDS merge of the ECO top"
	@start=$$(date +%s); \
	klayout -zz -r $(ATTN_TOP_FLOW)/merge_gds.py -rd def_file=$(ATTN_TOP_ECO_BUILD)/7_final.def -rd out_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(TECH_LEF) $(SC_LEF_FILES) $(SRAM_LEF) $(TILE_LEF)" \
	    -rd gds_files="$(ATTN_TOP_GDS_FILES)" -rd black_boxes="fakeram_256x128" \
	    > $(ATTN_TOP_ECO_LOGS)/7_final_gds.log 2>&1 || { tail -n 20 $(ATTN_TOP_ECO_LOGS)/7_final_gds.log; rm -f $@; exit 1; }; \
	grep '^merge: \(wrote\|[0-9]\)' $(ATTN_TOP_ECO_LOGS)/7_final_gds.log; \
	echo "merge_gds.py took $$(( $$(date +%s) - start )) s"

# Equivalence of the ECO netlist with the patched RTL
# scan_en is held low and scan_out is left out. scan_mode stays free, so the
# reset paths that scan mode bypasses are compared in both modes. The tiles
# and SRAMs are black boxes compared at their pins. The equivalence checker
# gives no answer on the whole top within its budget (tools/README.rst), so
# this job stays out of the ECO's stages, and the sign-off command's
# equivalence and RTL checks prove the ECO netlist.
ATTN_TOP_ECO_EQUIV = $(realpath build)/attn_top_eco/equivalence
ATTN_TOP_ECO_EQUIV_NETLIST ?=
ATTN_TOP_ECO_EQUIV_LIBS = $(EQUIV_LIB_FILES) $(SRAM_LIB) $(realpath $(TILE_LIB_SS))
.PHONY: attn_top_eco-equivalence attn_top_eco-equivalence-fault
attn_top_eco-equivalence: $(ATTN_TOP_ECO_BUILD)/7_final.odb $(ATTN_TOP_ECO_SOURCES_STAMP) \
		$(ATTN_TOP_ECO_FLOW)/equivalence_netlist.tcl $(EQUIV_TOP_JOB_TEMPLATE)
	@rm -rf $(ATTN_TOP_ECO_EQUIV)
	@mkdir -p $(ATTN_TOP_ECO_EQUIV)/in $(ATTN_TOP_ECO_LOGS)
	@echo "equivalence of the ECO top with the patched RTL"
	@$(call write_reference,attn_top,$(ATTN_TOP_ECO_EQUIV)/in/ref.v,scan_out,$(ATTN_TOP_ECO_RTL),$(ATTN_TOP_ECO_SRC)/rtl) \
	    $(foreach lib,$(SRAM_LIB) $(TILE_LIB_SS),--lib $(lib)) \
	    > $(ATTN_TOP_ECO_LOGS)/equivalence_reference.log 2>&1 || { tail -n 20 $(ATTN_TOP_ECO_LOGS)/equivalence_reference.log; exit 1; }
	@$(call run_layout,$(ATTN_TOP_ECO_FLOW)/equivalence_netlist.tcl,$(ATTN_TOP_ECO_LOGS)/equivalence_netlist.log,\
	    $(ATTN_TOP_ECO_ENV) SLOW_LIB_FILES="$(ATTN_TOP_ECO_EQUIV_LIBS)" EQUIV_STAGE=7_final \
	    EQUIV_NETLIST=$(ATTN_TOP_ECO_EQUIV)/in/net.v)
	@if [ -n "$(ATTN_TOP_ECO_EQUIV_NETLIST)" ]; then cp $(ATTN_TOP_ECO_EQUIV_NETLIST) $(ATTN_TOP_ECO_EQUIV)/in/net.v; fi
	@cp -r $(ATTN_TOP_ECO_BUILD)/stages $(ATTN_TOP_ECO_EQUIV)/in/stages
	@$(call fill_job,$(ATTN_TOP_ECO_EQUIV)/job.yaml,attn_top,scan_en=0,$(EQUIV_TOP_JOB_TEMPLATE))
	@sed -i "s|^liberty_files: .*|liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(ATTN_TOP_ECO_EQUIV_LIBS),'$(lib)'))]|" \
	    $(ATTN_TOP_ECO_EQUIV)/job.yaml
	@start=$$(date +%s); \
	if cd $(ATTN_TOP_ECO_EQUIV) && $(EQUIV) job.yaml > run.log 2>&1; then \
	    tail -n 3 run.log; echo "equivalence took $$(( $$(date +%s) - start )) s"; \
	else \
	    status=$$?; tail -n 30 run.log; echo "FAILED: equivalence ended with $$status"; exit 1; \
	fi

# Picture of the change
# The new cells and the changed nets, around the APB registers. Highlighting
# needs the viewer's window system, here drawn off screen.
ATTN_TOP_ECO_VIEWER = QT_QPA_PLATFORM=offscreen openroad -gui -threads $(THREADS) -no_init -no_splash -exit
ATTN_TOP_ECO_FIGURE ?= doc/figures/attn_top_eco.png
ATTN_TOP_ECO_IMAGE_AREA ?= 30 128 62 148
.PHONY: attn_top_eco-picture
attn_top_eco-picture: $(ATTN_TOP_ECO_FIGURE)
$(ATTN_TOP_ECO_FIGURE): $(ATTN_TOP_ECO_BUILD)/7_final.def $(ATTN_TOP_ECO_FLOW)/image.tcl
	@mkdir -p $(dir $@)
	@$(ATTN_TOP_ENV) IMAGE_DEF=$(ATTN_TOP_ECO_BUILD)/7_final.def IMAGE_NETS=$(ATTN_TOP_ECO_BUILD)/changed_nets.txt \
	    IMAGE_CELLS="$(ATTN_TOP_ECO_NEW_CELLS)" \
	    IMAGE_FILE=$(ATTN_TOP_ECO_REPORTS)/7_final_eco.png IMAGE_WIDTH=1600 IMAGE_AREA="$(ATTN_TOP_ECO_IMAGE_AREA)" \
	    $(ATTN_TOP_ECO_VIEWER) $(ATTN_TOP_ECO_FLOW)/image.tcl > $(ATTN_TOP_ECO_LOGS)/7_final_image.log 2>&1 \
	    || { tail -n 20 $(ATTN_TOP_ECO_LOGS)/7_final_image.log; exit 1; }
	@convert $(ATTN_TOP_ECO_REPORTS)/7_final_eco.png -resize 900x -strip -colors 64 PNG8:$@
	@size=$$(stat -c %s $@); echo "wrote $@ ($$size bytes)"; \
	    if [ $$size -ge 300000 ]; then echo "FAILED: $@ is over 300 kB"; exit 1; fi

# Vt report of the ECO top
.PHONY: attn_top_eco-vt-report
attn_top_eco-vt-report: $(ATTN_TOP_ECO_BUILD)/attn_top_vt.rpt
$(ATTN_TOP_ECO_BUILD)/attn_top_vt.rpt: $(ATTN_TOP_ECO_BUILD)/7_final.def $(VT_TILE_REPORT) $(CHECK_TILE_LEF) \
		$(CHECK_TILE_LIB_TT) scripts/check_vt.tcl
	@mkdir -p $(ATTN_TOP_ECO_LOGS)
	@$(call check_vt,$(CHECK_VT_TOP_ENV) CHECK_REPORT=$@ CHECK_TILE_REPORT=$(VT_TILE_REPORT),$<,$(ATTN_TOP_ECO_LOGS)/vt_report.log)

# Own checks on the ECO top
# The same checks as the release 1.0 top's, each run on the ECO's netlist,
# layout, extraction and chain order, and the four-state simulation on the
# patched RTL. Logs go to their own folder.
ATTN_TOP_ECO_CHECKS ?= build/checks_eco
ATTN_TOP_ECO_CHECK_VARIABLES = CHECKS_BUILD=$(ATTN_TOP_ECO_CHECKS) \
	CHECK_TOP_NETLIST=$(ATTN_TOP_ECO_BUILD)/7_final.v CHECK_TOP_DEF=$(ATTN_TOP_ECO_BUILD)/7_final.def \
	CHECK_TOP_CHAINS=$(ATTN_TOP_ECO_BUILD)/scan_chains.txt CHECK_VT_TOP_DEF=$(ATTN_TOP_ECO_BUILD)/7_final.def \
	$(foreach corner,SS TT FF,CHECK_TOP_SPEF_$(corner)=$(ATTN_TOP_ECO_BUILD)/7_final.spef)
ATTN_TOP_ECO_CHECK_TARGETS ?= check-scan attn_top_eco-fourstate check-flat check-clocks check-vt
.PHONY: check-eco
check-eco:
	@mkdir -p $(ATTN_TOP_ECO_CHECKS)/logs
	@passed=0; failed=0; \
	for target in $(ATTN_TOP_ECO_CHECK_TARGETS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target $(ATTN_TOP_ECO_CHECK_VARIABLES) \
	            > $(ATTN_TOP_ECO_CHECKS)/logs/$$target.log 2>&1; then \
	        passed=$$((passed + 1)); result=passed; \
	    else \
	        failed=$$((failed + 1)); result=FAILED; \
	    fi; \
	    echo "$$target on the ECO top $$result in $$(( $$(date +%s) - start )) s (log in $(ATTN_TOP_ECO_CHECKS)/logs/$$target.log)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Every stage of the ECO, from the patched sources to the views
.PHONY: attn_top_eco-all
attn_top_eco-all: $(ATTN_TOP_ECO_BUILD)/7_final.gds attn_top_eco-picture attn_top_eco-views \
	attn_top_eco-layers \
	attn_top_eco-vt-report

# Layers that the ECO changes
# The release 1.0 top's GDS against the ECO's, by the top cell's own shapes
# and the cells that it places. This is the list of masks to make again.
.PHONY: attn_top_eco-layers
attn_top_eco-layers: $(ATTN_TOP_ECO_REPORTS)/7_final_layers.txt
$(ATTN_TOP_ECO_REPORTS)/7_final_layers.txt: $(ATTN_TOP_BUILD)/6_final.gds $(ATTN_TOP_ECO_BUILD)/7_final.gds \
		scripts/gds_layer_diff.py
	@python3 scripts/gds_layer_diff.py --before $(ATTN_TOP_BUILD)/6_final.gds \
	    --after $(ATTN_TOP_ECO_BUILD)/7_final.gds --top attn_top --report $@
