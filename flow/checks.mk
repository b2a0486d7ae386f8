# Project checks beyond sign-off

TOOLS_DIR ?= tools
FLOW_COMMON ?= flow/common
THREADS ?= 4
ifndef ASAP7_LIB_DIR
include $(FLOW_COMMON)/platform.mk
endif

CHECKS_BUILD ?= build/checks
CHECKS_LOGS = $(CHECKS_BUILD)/logs
CHECK_SEED ?= 1
CHECK_OPENROAD = openroad -threads $(THREADS) -no_init -no_splash -exit
CHECK_STA = sta -no_splash -no_init -exit

# Kit views
CHECK_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CHECK_SRAM_LIB = $(ASAP7_LIB_DIR)/fakeram_256x128.lib
CHECK_SRAM_MODEL = $(PLATFORM_DIR)/verilog/fakeram_256x128.v
CHECK_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
CHECK_ICG_MODEL = $(CHECK_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CHECK_LIBS_SS = $(SLOW_LIB_FILES) $(CHECK_SRAM_LIB)
CHECK_LIBS_FF = $(FAST_LIB_FILES) $(CHECK_SRAM_LIB)
CHECK_LIBS_TT = $(foreach vt,RVT LVT SLVT,$(call asap7_libs,$(vt),TT)) $(CHECK_SRAM_LIB)
CHECK_PIN_LEFS = $(foreach lef,$(SC_LEF_FILES) $(CHECK_SRAM_LEF),--lef $(lef))

# Views of each level
# Each defaults to the routed database. Give placed views on the command
# line until the routed ones exist.
CHECK_TILE_NETLIST ?= $(ATTN_TILE_BUILD)/6_final.v
CHECK_TILE_DEF ?= $(ATTN_TILE_BUILD)/6_final.def
CHECK_TILE_CHAINS ?= $(ATTN_TILE_BUILD)/scan_chains.tsv
CHECK_TILE_SPEF_SS ?= $(ATTN_TILE_BUILD)/attn_tile_SS.spef
CHECK_TILE_SPEF_TT ?= $(ATTN_TILE_BUILD)/attn_tile_TT.spef
CHECK_TILE_SPEF_FF ?= $(ATTN_TILE_BUILD)/attn_tile_FF.spef
CHECK_TILE_LEF ?= $(ATTN_TILE_BUILD)/attn_tile.lef
CHECK_TILE_LIB_SS ?= $(ATTN_TILE_BUILD)/attn_tile_SS.lib
CHECK_TILE_LIB_TT ?= $(ATTN_TILE_BUILD)/attn_tile_TT.lib
CHECK_TILE_LIB_FF ?= $(ATTN_TILE_BUILD)/attn_tile_FF.lib
CHECK_TOP_NETLIST ?= $(ATTN_TOP_BUILD)/6_final.v
CHECK_TOP_DEF ?= $(ATTN_TOP_BUILD)/6_final.def
CHECK_TOP_CHAINS ?= $(ATTN_TOP_BUILD)/scan_chains.txt
CHECK_TOP_SPEF_SS ?= $(ATTN_TOP_BUILD)/6_final.spef
CHECK_TOP_SPEF_TT ?= $(ATTN_TOP_BUILD)/6_final.spef
CHECK_TOP_SPEF_FF ?= $(ATTN_TOP_BUILD)/6_final.spef

.PHONY: check-all check-floorplan check-floorplan-fault check-scan check-scan-fault check-fourstate check-fourstate-fault check-vt check-vt-fault \
	check-clocks check-clocks-fault check-depth check-depth-fault check-flat check-flat-fault \
	check-tile-views check-tile-views-fault

# Floorplan targets of both levels
# The tile's utilization, outline and pins on its routed database, and the
# top's outline, region utilization, tile array and channels on its placed
# and routed databases.
CHECK_FLOORPLAN_TOP = $(LAYOUT) -log $(2) scripts/check_floorplan_top.tcl > /dev/null 2>&1; \
	status=$$?; grep '^check:' $(2); [ $$status -eq 0 ]
check-floorplan:
	@mkdir -p $(CHECKS_LOGS)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) attn_tile-check-floorplan ATTN_TILE_CHECK_STAGE=6_final
	@echo "floorplan: the top at detailed placement"
	@$(ATTN_TOP_ENV) CHECK_STAGE=3_4_detail $(call CHECK_FLOORPLAN_TOP,,$(CHECKS_LOGS)/floorplan_top_placed.log)
	@echo "floorplan: the routed top"
	@$(ATTN_TOP_ENV) CHECK_STAGE=6_final $(call CHECK_FLOORPLAN_TOP,,$(CHECKS_LOGS)/floorplan_top_routed.log)

# The check must refuse a top whose tile 3 stands 20 um off tile 2
CHECK_FLOORPLAN_FAULT = $(CHECKS_BUILD)/floorplan_fault
check-floorplan-fault:
	@rm -rf $(CHECK_FLOORPLAN_FAULT)
	@mkdir -p $(CHECK_FLOORPLAN_FAULT)
	@$(ATTN_TOP_ENV) RESULTS_DIR=$(CHECK_FLOORPLAN_FAULT) CHECK_STAGE=3_4_detail \
	    SOURCE_DB=$(ATTN_TOP_BUILD)/3_4_detail.odb $(LAYOUT) -log $(CHECK_FLOORPLAN_FAULT)/fault.log \
	    tests/faults/own_floorplan_wide_channel.tcl > /dev/null 2>&1 || { tail -n 20 $(CHECK_FLOORPLAN_FAULT)/fault.log; exit 1; }
	@$(ATTN_TOP_ENV) RESULTS_DIR=$(CHECK_FLOORPLAN_FAULT) CHECK_STAGE=3_4_detail \
	    $(call CHECK_FLOORPLAN_TOP,,$(CHECK_FLOORPLAN_FAULT)/check.log); \
	status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "FAIL channels" $(CHECK_FLOORPLAN_FAULT)/check.log; then \
	    echo "FAILED: the floorplan check passed a 20 um channel"; exit 1; \
	fi; \
	echo "the floorplan check refused the 20 um channel, as it must"

# Every check and every fault, each to the end
CHECK_TARGETS = check-floorplan check-scan check-fourstate check-vt check-clocks check-depth check-flat \
	$(if $(filter signoff,$(CHECK_FLAT_TILE_PARASITICS)),check-tile-flat) check-tile-views \
	$(if $(SPARE_CELLS),check-spares)
check-all:
	@mkdir -p $(CHECKS_LOGS)
	@passed=0; failed=0; \
	for target in $(CHECK_TARGETS) $(addsuffix -fault,$(CHECK_TARGETS)); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target > $(CHECKS_LOGS)/$$target.log 2>&1; then \
	        passed=$$((passed + 1)); result=passed; \
	    else \
	        failed=$$((failed + 1)); result=FAILED; \
	    fi; \
	    echo "$$target $$result in $$(( $$(date +%s) - start )) s (log in $(CHECKS_LOGS)/$$target.log)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Scan shift through every chain of the tile, then of the top
CHECK_SCAN = python3 scripts/check_scan.py $(CHECK_PIN_LEFS) --cells $(CHECK_CELL_MODELS) \
	--bench-dir tests/scan --threads $(THREADS) --seed $(CHECK_SEED)
check-scan:
	@tile=0; top=0; \
	$(CHECK_SCAN) --level tile --netlist $(CHECK_TILE_NETLIST) --chains $(CHECK_TILE_CHAINS) \
	    --work $(CHECKS_BUILD)/scan_tile || tile=1; \
	$(CHECK_SCAN) --level top --netlist $(CHECK_TOP_NETLIST) --chains $(CHECK_TOP_CHAINS) \
	    --tile-netlist $(CHECK_TILE_NETLIST) --tile-chains $(CHECK_TILE_CHAINS) --work $(CHECKS_BUILD)/scan_top || top=1; \
	[ $$tile -eq 0 ] && [ $$top -eq 0 ]

# The check must refuse a tile whose chain 1 skips a flip-flop
check-scan-fault:
	@mkdir -p $(CHECKS_BUILD)/scan_fault
	@python3 tests/faults/own_scan_skip.py --netlist $(CHECK_TILE_NETLIST) --chains $(CHECK_TILE_CHAINS) \
	    --output $(CHECKS_BUILD)/scan_fault/attn_tile.v
	@$(CHECK_SCAN) --level tile --netlist $(CHECKS_BUILD)/scan_fault/attn_tile.v --chains $(CHECK_TILE_CHAINS) \
	    --work $(CHECKS_BUILD)/scan_fault > $(CHECKS_BUILD)/scan_fault/check.log 2>&1; \
	status=$$?; grep '^scan:' $(CHECKS_BUILD)/scan_fault/check.log; \
	if [ $$status -ne 1 ] || ! grep -q "chain 1 FAILED, expected length" $(CHECKS_BUILD)/scan_fault/check.log; then \
	    echo "FAILED: the scan check did not catch the skipped flip-flop"; exit 1; \
	fi; \
	echo "the scan check caught the skipped flip-flop, as it must"

# Four-state simulation of the top's RTL from reset
CHECK_FOURSTATE_RTL_DIR ?= rtl
CHECK_FOURSTATE_RTL ?= $(wildcard $(CHECK_FOURSTATE_RTL_DIR)/*.v) $(wildcard $(CHECK_FOURSTATE_RTL_DIR)/generated/*.v)
CHECK_FOURSTATE_BENCH ?= tests/fourstate/attn_top_fourstate_tb.sv
write_file_list = { echo "-I$(1)"; echo "-I$(1)/generated"; for file in $(2); do echo "$$file"; done; \
	echo "$(CHECK_ICG_MODEL)"; echo "$(CHECK_SRAM_MODEL)"; echo "$(CHECK_FOURSTATE_BENCH)"; } > $(3)
check-fourstate:
	@mkdir -p $(CHECKS_BUILD)/fourstate
	@$(call write_file_list,$(CHECK_FOURSTATE_RTL_DIR),$(CHECK_FOURSTATE_RTL),$(CHECKS_BUILD)/fourstate/files.f)
	@$(TOOLS_DIR)/checks_fourstate.sh $(CHECKS_BUILD)/fourstate/files.f attn_top_fourstate_tb $(CHECK_SEED) \
	    $(CHECKS_BUILD)/fourstate/run.log

# The check must refuse an RTL copy whose collector keeps tlast out of reset
CHECK_FOURSTATE_FAULT = $(CHECKS_BUILD)/fourstate_fault
check-fourstate-fault:
	@rm -rf $(CHECK_FOURSTATE_FAULT)
	@mkdir -p $(CHECK_FOURSTATE_FAULT)
	@cp -r $(CHECK_FOURSTATE_RTL_DIR) $(CHECK_FOURSTATE_FAULT)/rtl
	@patch -s -p1 -d $(CHECK_FOURSTATE_FAULT) < tests/faults/own_fourstate_no_reset.patch
	@$(call write_file_list,$(CHECK_FOURSTATE_FAULT)/rtl,$(patsubst $(CHECK_FOURSTATE_RTL_DIR)/%,$(CHECK_FOURSTATE_FAULT)/rtl/%,$(CHECK_FOURSTATE_RTL)),\
	    $(CHECK_FOURSTATE_FAULT)/files.f)
	@$(TOOLS_DIR)/checks_fourstate.sh $(CHECK_FOURSTATE_FAULT)/files.f attn_top_fourstate_tb $(CHECK_SEED) \
	    $(CHECK_FOURSTATE_FAULT)/run.log > $(CHECK_FOURSTATE_FAULT)/check.log 2>&1; \
	status=$$?; cat $(CHECK_FOURSTATE_FAULT)/check.log; \
	if [ $$status -ne 1 ] || ! grep -q "unknown control output" $(CHECK_FOURSTATE_FAULT)/check.log; then \
	    echo "FAILED: the four-state check did not catch the missing reset"; exit 1; \
	fi; \
	echo "the four-state check caught the missing reset, as it must"

# Vt mix and typical leakage of each level, from its newest stage by default
CHECK_VT_TILE_DEF ?= $(lastword $(sort $(wildcard $(ATTN_TILE_BUILD)/[0-9]_*.def)))
CHECK_VT_TOP_DEF ?= $(lastword $(sort $(wildcard $(ATTN_TOP_BUILD)/[0-9]_*.def)))
CHECK_VT_SETTINGS ?=
CHECK_VT_TILE_ENV = CHECK_LEVEL=attn_tile CHECK_LEF_FILES="$(TECH_LEF) $(SC_LEF_FILES)" \
	CHECK_LIB_FILES="$(CHECK_LIBS_TT)" CHECK_SETTINGS=$(CHECK_VT_SETTINGS)
CHECK_VT_TOP_ENV = CHECK_LEVEL=attn_top CHECK_LEF_FILES="$(TECH_LEF) $(SC_LEF_FILES) $(CHECK_SRAM_LEF) $(CHECK_TILE_LEF)" \
	CHECK_LIB_FILES="$(CHECK_LIBS_TT) $(CHECK_TILE_LIB_TT)" CHECK_SETTINGS=$(CHECK_VT_SETTINGS)
check_vt = $(1) CHECK_DEF=$(2) $(CHECK_OPENROAD) scripts/check_vt.tcl > $(3) 2>&1; \
	status=$$?; grep '^vt:' $(3); [ $$status -eq 0 ] && grep -q '^vt: .* meets the Vt mix' $(3)
check-vt:
	@mkdir -p $(CHECKS_LOGS)
	@tile=0; top=0; \
	$(call check_vt,$(CHECK_VT_TILE_ENV),$(CHECK_VT_TILE_DEF),$(CHECKS_LOGS)/vt_tile.log) || tile=1; \
	$(call check_vt,$(CHECK_VT_TOP_ENV),$(CHECK_VT_TOP_DEF),$(CHECKS_LOGS)/vt_top.log) || top=1; \
	[ $$tile -eq 0 ] && [ $$top -eq 0 ]

# The check must refuse a tile with a third of its cells at SLVT, and settings
# that relax the SLVT limit
check-vt-fault:
	@mkdir -p $(CHECKS_BUILD)/vt_fault
	@python3 tests/faults/own_vt_swap.py --def $(CHECK_VT_TILE_DEF) --output $(CHECKS_BUILD)/vt_fault/attn_tile.def
	@$(call check_vt,$(CHECK_VT_TILE_ENV),$(CHECKS_BUILD)/vt_fault/attn_tile.def,$(CHECKS_BUILD)/vt_fault/swap.log); \
	if [ $$? -eq 0 ] || ! grep -q "FAILED: SLVT is" $(CHECKS_BUILD)/vt_fault/swap.log; then \
	    echo "FAILED: the Vt check passed a tile with a third of its cells at SLVT"; exit 1; \
	fi
	@$(call check_vt,$(CHECK_VT_TILE_ENV) CHECK_SETTINGS=tests/faults/own_vt_relaxed.tcl,$(CHECK_VT_TILE_DEF),\
	    $(CHECKS_BUILD)/vt_fault/relaxed.log); \
	if [ $$? -eq 0 ] || ! grep -q "above the specification's" $(CHECKS_BUILD)/vt_fault/relaxed.log; then \
	    echo "FAILED: the Vt check took settings that relax the SLVT limit"; exit 1; \
	fi
	@echo "the Vt check refused the SLVT-heavy tile and the relaxed limit, as it must"

# Vt reports of both levels
# Each gives the final layout's mix by count and area, its typical leakage
# and the rule it meets. The top's report adds the block total.
VT_TILE_REPORT = $(ATTN_TILE_BUILD)/attn_tile_vt.rpt
VT_TOP_REPORT = $(ATTN_TOP_BUILD)/attn_top_vt.rpt
.PHONY: attn_tile-vt-report attn_top-vt-report
attn_tile-vt-report: $(VT_TILE_REPORT)
attn_top-vt-report: $(VT_TOP_REPORT)
$(VT_TILE_REPORT): $(ATTN_TILE_BUILD)/6_final.odb scripts/check_vt.tcl
	@mkdir -p $(ATTN_TILE_BUILD)/logs
	@$(call check_vt,$(CHECK_VT_TILE_ENV) CHECK_REPORT=$@,$(ATTN_TILE_BUILD)/6_final.def,$(ATTN_TILE_BUILD)/logs/vt_report.log)
$(VT_TOP_REPORT): $(ATTN_TOP_BUILD)/6_final.odb $(VT_TILE_REPORT) $(CHECK_TILE_LEF) $(CHECK_TILE_LIB_TT) scripts/check_vt.tcl
	@mkdir -p $(ATTN_TOP_BUILD)/logs
	@$(call check_vt,$(CHECK_VT_TOP_ENV) CHECK_REPORT=$@ CHECK_TILE_REPORT=$(VT_TILE_REPORT),$(ATTN_TOP_BUILD)/6_final.def,$(ATTN_TOP_BUILD)/logs/vt_report.log)

# Clock insertion delay and skew of each level, and the SRAM side of the top
CHECK_HOLD_CELL_LIMIT ?= 0
CHECK_CLOCKS_TOP_SDC ?= constraints/attn_top.sdc
CHECK_CLOCKS_TILE_ENV = CHECK_LEVEL=attn_tile CHECK_DEF=$(CHECK_TILE_DEF) \
	CHECK_LEF_FILES="$(TECH_LEF) $(SC_LEF_FILES)" CHECK_LIBS_SS="$(CHECK_LIBS_SS)" CHECK_LIBS_FF="$(CHECK_LIBS_FF)" \
	CHECK_SPEF_SS=$(CHECK_TILE_SPEF_SS) CHECK_SPEF_FF=$(CHECK_TILE_SPEF_FF) CHECK_SDC=constraints/attn_tile.sdc \
	CHECK_HOLD_CELL_LIMIT=$(CHECK_HOLD_CELL_LIMIT)
CHECK_CLOCKS_TOP_ENV = CHECK_LEVEL=attn_top CHECK_DEF=$(CHECK_TOP_DEF) \
	CHECK_LEF_FILES="$(TECH_LEF) $(SC_LEF_FILES) $(CHECK_SRAM_LEF) $(CHECK_TILE_LEF)" \
	CHECK_LIBS_SS="$(CHECK_LIBS_SS) $(CHECK_TILE_LIB_SS)" CHECK_LIBS_FF="$(CHECK_LIBS_FF) $(CHECK_TILE_LIB_FF)" \
	CHECK_SPEF_SS=$(CHECK_TOP_SPEF_SS) CHECK_SPEF_FF=$(CHECK_TOP_SPEF_FF) CHECK_HOLD_CELL_LIMIT=$(CHECK_HOLD_CELL_LIMIT)
check_clocks = $(1) $(CHECK_OPENROAD) scripts/check_clocks.tcl > $(2) 2>&1; \
	status=$$?; grep '^clocks:' $(2); [ $$status -eq 0 ] && grep -q '^clocks: .* passed' $(2)
check-clocks:
	@mkdir -p $(CHECKS_LOGS)
	@tile=0; top=0; \
	$(call check_clocks,$(CHECK_CLOCKS_TILE_ENV),$(CHECKS_LOGS)/clocks_tile.log) || tile=1; \
	$(call check_clocks,$(CHECK_CLOCKS_TOP_ENV) CHECK_SDC=$(CHECK_CLOCKS_TOP_SDC),$(CHECKS_LOGS)/clocks_top.log) || top=1; \
	[ $$tile -eq 0 ] && [ $$top -eq 0 ]

# The check must refuse a top whose SRAM clock comes 300 ps late for hold
check-clocks-fault:
	@mkdir -p $(CHECKS_BUILD)/clocks_fault
	@$(call check_clocks,$(CHECK_CLOCKS_TOP_ENV) CHECK_SDC=tests/faults/own_clocks_sram_hold.sdc,\
	    $(CHECKS_BUILD)/clocks_fault/check.log); \
	if [ $$? -eq 0 ] || ! grep -q "FAILED: 1104 SRAM inputs miss hold at FF" $(CHECKS_BUILD)/clocks_fault/check.log; then \
	    echo "FAILED: the clock check did not catch the late SRAM clock at every SRAM input"; exit 1; \
	fi
	@echo "the clock check caught the late SRAM clock, as it must"

# Register stages from every SRAM read to every tile
CHECK_DEPTH_NETLIST ?= $(CHECK_TOP_NETLIST)
CHECK_DEPTH = python3 scripts/check_depth.py --tile-netlist $(CHECK_TILE_NETLIST) $(CHECK_PIN_LEFS)
check-depth:
	@$(CHECK_DEPTH) --netlist $(CHECK_DEPTH_NETLIST)

# The check must refuse a top with an extra register in front of one tile
check-depth-fault:
	@mkdir -p $(CHECKS_BUILD)/depth_fault
	@python3 tests/faults/own_depth_extra_stage.py --netlist $(CHECK_DEPTH_NETLIST) \
	    --output $(CHECKS_BUILD)/depth_fault/attn_top.v
	@$(CHECK_DEPTH) --netlist $(CHECKS_BUILD)/depth_fault/attn_top.v > $(CHECKS_BUILD)/depth_fault/check.log 2>&1; \
	status=$$?; tail -n 4 $(CHECKS_BUILD)/depth_fault/check.log; \
	if [ $$status -ne 1 ] || ! grep -q "after 4 registers" $(CHECKS_BUILD)/depth_fault/check.log; then \
	    echo "FAILED: the depth check did not catch the extra stage"; exit 1; \
	fi; \
	echo "the depth check caught the extra stage, as it must"

# Flat timing of the top with sixteen tile netlists, in both modes at SS and FF
# Each mode and corner is timed in a session of its own, all four side by
# side. Give CHECK_FLAT_PARASITICS=none to time placed netlists without
# parasitics.
CHECK_FLAT_PARASITICS ?= spef
CHECK_FLAT_SDC ?= constraints/attn_top.sdc
CHECK_FLAT_THREADS ?= 3
CHECK_FLAT_ENV = FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_TILE_NETLIST=$(CHECK_TILE_NETLIST) \
	FLAT_PARASITICS=$(CHECK_FLAT_PARASITICS)

# Tile parasitics of flat timing
# The flow's extraction by default. With CHECK_FLAT_TILE_PARASITICS=signoff
# the tiles take the parasitics of the tile's sign-off run in
# CHECK_TILE_SIGNOFF, whose extraction carries about 10% less wire
# capacitance, so that flat timing inside a tile compares with the tile's
# own sign-off on the same wires.
CHECK_FLAT_TILE_PARASITICS ?= flow
CHECK_TILE_SIGNOFF ?= build/signoff/attn_tile
ifeq ($(CHECK_FLAT_TILE_PARASITICS),flow)
CHECK_FLAT_TILE_SPEF_SS = $(CHECK_TILE_SPEF_SS)
CHECK_FLAT_TILE_SPEF_FF = $(CHECK_TILE_SPEF_FF)
else ifeq ($(CHECK_FLAT_TILE_PARASITICS),signoff)
CHECK_FLAT_TILE_SPEF_SS = $(CHECK_TILE_SIGNOFF)/parasitics/SS.spef
CHECK_FLAT_TILE_SPEF_FF = $(CHECK_TILE_SIGNOFF)/parasitics/FF.spef
else
$(error CHECK_FLAT_TILE_PARASITICS must be flow or signoff, not '$(CHECK_FLAT_TILE_PARASITICS)')
endif

# Top parasitics of flat timing
# The flow's extraction by default. With CHECK_FLAT_TOP_PARASITICS=signoff
# the top takes the parasitics of its own sign-off run in CHECK_TOP_SIGNOFF,
# so that the top's long input wires are timed on the extraction that
# sign-off judges, as the tiles' are. The top's port budgets then also count
# from the reference pins that the top's sign-off chose, since the mean
# clock arrival over the flat netlist would take in the tiles' registers.
CHECK_FLAT_TOP_PARASITICS ?= flow
CHECK_TOP_SIGNOFF ?= build/signoff/attn_top
ifeq ($(CHECK_FLAT_TOP_PARASITICS),flow)
CHECK_FLAT_TOP_SPEF_SS = $(CHECK_TOP_SPEF_SS)
CHECK_FLAT_TOP_SPEF_FF = $(CHECK_TOP_SPEF_FF)
CHECK_FLAT_TOP_SIGNOFF =
else ifeq ($(CHECK_FLAT_TOP_PARASITICS),signoff)
CHECK_FLAT_TOP_SPEF_SS = $(CHECK_TOP_SIGNOFF)/parasitics/SS.spef
CHECK_FLAT_TOP_SPEF_FF = $(CHECK_TOP_SIGNOFF)/parasitics/FF.spef
CHECK_FLAT_TOP_SIGNOFF = $(CHECK_TOP_SIGNOFF)
else
$(error CHECK_FLAT_TOP_PARASITICS must be flow or signoff, not '$(CHECK_FLAT_TOP_PARASITICS)')
endif

# $(call check_flat,MODE,CORNER,SDC,LOG_STEM,EXTRA_ENVIRONMENT)
check_flat = $(CHECK_FLAT_ENV) FLAT_LIBS="$(CHECK_LIBS_$(2))" \
	FLAT_TOP_SPEF=$(CHECK_FLAT_TOP_SPEF_$(2)) FLAT_TILE_SPEF=$(CHECK_FLAT_TILE_SPEF_$(2)) \
	FLAT_TOP_SIGNOFF=$(CHECK_FLAT_TOP_SIGNOFF) $(5) \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_REPORT=$(4).paths.rpt \
	$(LAYOUT_TIMER) $(CHECK_FLAT_THREADS) scripts/check_flat.tcl > $(4).log 2>&1
CHECK_FLAT_RUNS = func_SS func_FF shift_SS shift_FF
check-flat:
	@mkdir -p $(CHECKS_LOGS)
	@echo "flat: timing both modes at SS and FF side by side, top parasitics from the $(CHECK_FLAT_TOP_PARASITICS), tile parasitics from the $(CHECK_FLAT_TILE_PARASITICS), logs in $(CHECKS_LOGS)/flat_*.log"
	@pids=""; \
	for run in $(CHECK_FLAT_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; \
	    if [ $$corner = SS ]; then \
	        ( $(call check_flat,$$mode,SS,$(CHECK_FLAT_SDC),$(CHECKS_LOGS)/flat_$$run) ) & \
	    else \
	        ( $(call check_flat,$$mode,FF,$(CHECK_FLAT_SDC),$(CHECKS_LOGS)/flat_$$run) ) & \
	    fi; \
	    pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for run in $(CHECK_FLAT_RUNS); do grep -h '^flat:' $(CHECKS_LOGS)/flat_$$run.log; done; \
	for run in $(CHECK_FLAT_RUNS); do \
	    grep -q "meets setup and hold" $(CHECKS_LOGS)/flat_$$run.log || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# The check must refuse a 700 ps core clock, a missing top SPEF, and a tile
# SPEF without a tenth of its nets, the SPEF that the check reads
check-flat-fault:
	@mkdir -p $(CHECKS_BUILD)/flat_fault
	@$(call check_flat,func,SS,tests/faults/own_flat_tight.sdc,$(CHECKS_BUILD)/flat_fault/tight); \
	status=$$?; grep '^flat: func' $(CHECKS_BUILD)/flat_fault/tight.log | head -n 2; \
	if [ $$status -eq 0 ] || ! grep -q "FAILED: negative slack" $(CHECKS_BUILD)/flat_fault/tight.log; then \
	    echo "FAILED: flat timing passed a 700 ps core clock"; exit 1; \
	fi
	@$(call check_flat,func,SS,$(CHECK_FLAT_SDC),$(CHECKS_BUILD)/flat_fault/missing,\
	    FLAT_PARASITICS=spef FLAT_TOP_SPEF=$(CHECKS_BUILD)/flat_fault/absent.spef); \
	status=$$?; grep '^flat:' $(CHECKS_BUILD)/flat_fault/missing.log; \
	if [ $$status -eq 0 ] || ! grep -q "missing file" $(CHECKS_BUILD)/flat_fault/missing.log; then \
	    echo "FAILED: flat timing ran without the top's SPEF"; exit 1; \
	fi
	@python3 tests/faults/own_spef_cut.py --spef $(CHECK_FLAT_TILE_SPEF_FF) --output $(CHECKS_BUILD)/flat_fault/attn_tile_cut.spef
	@$(call check_flat,func,FF,$(CHECK_FLAT_SDC),$(CHECKS_BUILD)/flat_fault/cut,\
	    FLAT_TILE_SPEF=$(CHECKS_BUILD)/flat_fault/attn_tile_cut.spef); \
	status=$$?; grep '^flat:' $(CHECKS_BUILD)/flat_fault/cut.log | grep -E 'u_tile_00 |FAILED'; \
	if [ $$status -eq 0 ] || ! grep -q "drivers with loads have no parasitics" $(CHECKS_BUILD)/flat_fault/cut.log; then \
	    echo "FAILED: flat timing ran with a tenth of the tile's nets unannotated"; exit 1; \
	fi
	@echo "flat timing refused the fast clock, the missing SPEF and the cut tile SPEF, as it must"

# The tile's sign-off against flat timing inside its instances
# Where flat timing reads the tile's sign-off parasitics, the tile's sign-off
# setup at SS and hold at FF may read at most CHECK_TILE_FLAT_TOLERANCE ps
# above flat timing's sign-off reading inside the tiles, and the sign-off run
# must have judged the tile DEF that flat timing read. It reads the logs of
# check-flat.
CHECK_TILE_FLAT_TOLERANCE ?= 3
CHECK_TILE_FLAT = python3 scripts/compare_tile_flat.py --def $(CHECK_TILE_DEF) \
	--flat-ss $(CHECKS_LOGS)/flat_func_SS.log --flat-ff $(CHECKS_LOGS)/flat_func_FF.log \
	--tolerance $(CHECK_TILE_FLAT_TOLERANCE)
.PHONY: check-tile-flat check-tile-flat-fault
check-tile-flat:
	@$(CHECK_TILE_FLAT) --report $(CHECK_TILE_SIGNOFF)/report.json

# The check must refuse a tile report whose setup reads 10 ps higher
check-tile-flat-fault:
	@mkdir -p $(CHECKS_BUILD)/tile_flat_fault
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["figures"]["setup_slack_func_SS_ns"] += 0.010; json.dump(report, open(sys.argv[2], "w"))' \
	    $(CHECK_TILE_SIGNOFF)/report.json $(CHECKS_BUILD)/tile_flat_fault/report.json
	@$(CHECK_TILE_FLAT) --report $(CHECKS_BUILD)/tile_flat_fault/report.json > $(CHECKS_BUILD)/tile_flat_fault/check.log; \
	status=$$?; cat $(CHECKS_BUILD)/tile_flat_fault/check.log; \
	if [ $$status -ne 1 ] || ! grep -q "reads its instances too well" $(CHECKS_BUILD)/tile_flat_fault/check.log; then \
	    echo "FAILED: the check took a tile sign-off 10 ps above flat timing"; exit 1; \
	fi; \
	echo "the check refused the tile sign-off 10 ps above flat timing, as it must"

# Tile timing views against flat timing at the tile ports, at SS, TT and FF
# Each corner's view and the tile's netlist with that corner's SPEF are timed
# at all sixteen instances in sessions of their own, and every slack through
# a tile pin is compared. The view may err pessimistic, and optimistic by at
# most CHECK_VIEW_TOLERANCE ps.
CHECK_VIEW_TOLERANCE ?= 3
CHECK_VIEWS = $(CHECKS_BUILD)/tile_views
# $(call tile_ports,ANALYSIS,CORNER,OUTPUT_STEM,VIEW_CORNER)
tile_ports = PORT_ANALYSIS=$(1) PORT_CORNER=$(2) PORT_LIBS="$(CHECK_LIBS_$(2))" \
	PORT_TOP_NETLIST=$(CHECK_TOP_NETLIST) PORT_TOP_SPEF=$(CHECK_TOP_SPEF_$(2)) PORT_SDC=$(CHECK_FLAT_SDC) \
	PORT_TILE_LIB=$(CHECK_TILE_LIB_$(4)) PORT_TILE_NETLIST=$(CHECK_TILE_NETLIST) PORT_TILE_SPEF=$(CHECK_TILE_SPEF_$(2)) \
	PORT_OUTPUT=$(3).tsv $(LAYOUT_TIMER) 2 scripts/tile_port_slack.tcl > $(3).log 2>&1
compare_views = python3 scripts/compare_tile_views.py --corner $(1) --view $(2)_view.tsv --flat $(2)_flat.tsv \
	--tolerance $(CHECK_VIEW_TOLERANCE)
check-tile-views:
	@rm -rf $(CHECK_VIEWS)
	@mkdir -p $(CHECK_VIEWS)
	@echo "views: timing the tile views and the tile netlists at SS, TT and FF side by side"
	@failed=0; \
	( $(call tile_ports,view,SS,$(CHECK_VIEWS)/SS_view,SS) ) & ss_view=$$!; \
	( $(call tile_ports,flat,SS,$(CHECK_VIEWS)/SS_flat,SS) ) & ss_flat=$$!; \
	( $(call tile_ports,view,TT,$(CHECK_VIEWS)/TT_view,TT) ) & tt_view=$$!; \
	( $(call tile_ports,flat,TT,$(CHECK_VIEWS)/TT_flat,TT) ) & tt_flat=$$!; \
	( $(call tile_ports,view,FF,$(CHECK_VIEWS)/FF_view,FF) ) & ff_view=$$!; \
	( $(call tile_ports,flat,FF,$(CHECK_VIEWS)/FF_flat,FF) ) & ff_flat=$$!; \
	for pid in $$ss_view $$ss_flat $$tt_view $$tt_flat $$ff_view $$ff_flat; do wait $$pid || failed=1; done; \
	grep -h '^ports:' $(CHECK_VIEWS)/*.log; \
	for corner in SS TT FF; do \
	    $(call compare_views,$${corner},$(CHECK_VIEWS)/$${corner}) || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# The check must refuse the slow view timed at the fast corner
check-tile-views-fault:
	@rm -rf $(CHECK_VIEWS)_fault
	@mkdir -p $(CHECK_VIEWS)_fault
	@( $(call tile_ports,view,FF,$(CHECK_VIEWS)_fault/FF_view,SS) ) & view=$$!; \
	( $(call tile_ports,flat,FF,$(CHECK_VIEWS)_fault/FF_flat,FF) ) & flat=$$!; \
	wait $$view && wait $$flat || { echo "FAILED: the port timing did not run"; exit 1; }
	@$(call compare_views,FF,$(CHECK_VIEWS)_fault/FF) > $(CHECK_VIEWS)_fault/compare.log; \
	status=$$?; grep -E 'at most|FAILED' $(CHECK_VIEWS)_fault/compare.log; \
	if [ $$status -eq 0 ] || ! grep -q "ps optimistic at" $(CHECK_VIEWS)_fault/compare.log; then \
	    echo "FAILED: the comparison passed the slow view at the fast corner"; exit 1; \
	fi; \
	echo "the comparison refused the slow view at the fast corner, as it must"

# Spare cells of both levels
# With SPARE_CELLS set, each level's final layout must hold every spare of
# its settings_spares.tcl with its cell, placed, with its gate inputs on its
# group's TIELO, and each flip-flop clocked from its clock port through
# buffers alone, SE on scan_en and D tied, on a traced chain. The check
# writes the level's spare list from the final DEF, which an ECO maps new
# gates onto, and a report of the spares by kind and region, their area,
# TT leakage, the utilization and the figures of the placement rule.
CHECK_SPARES_LEFS = $(foreach lef,$(TECH_LEF) $(SC_LEF_FILES) $(CHECK_SRAM_LEF),--lef $(lef))
CHECK_SPARES_LIBS = $(foreach lib,$(TYPICAL_LIB_FILES),--lib $(lib))
CHECK_SPARES_TILE = python3 scripts/check_spares.py --level tile $(CHECK_SPARES_LEFS) $(CHECK_SPARES_LIBS) \
	--settings $(ATTN_TILE_FLOW)/settings_spares.tcl
CHECK_SPARES_TOP = python3 scripts/check_spares.py --level top $(CHECK_SPARES_LEFS) --lef $(CHECK_TILE_LEF) \
	$(CHECK_SPARES_LIBS) --settings $(ATTN_TOP_FLOW)/settings_spares.tcl --tile-netlist $(CHECK_TILE_NETLIST)
SPARES_TILE_LIST = $(ATTN_TILE_BUILD)/spare_cells_final.tsv
SPARES_TOP_LIST = $(ATTN_TOP_BUILD)/spare_cells_final.tsv
spares_tile = $(CHECK_SPARES_TILE) --def $(CHECK_TILE_DEF) --netlist $(CHECK_TILE_NETLIST) \
	--list $(SPARES_TILE_LIST) --report $(ATTN_TILE_BUILD)/attn_tile_spares.rpt
spares_top = $(CHECK_SPARES_TOP) --def $(CHECK_TOP_DEF) --netlist $(CHECK_TOP_NETLIST) \
	--list $(SPARES_TOP_LIST) --report $(ATTN_TOP_BUILD)/attn_top_spares.rpt

.PHONY: attn_tile-spares attn_top-spares check-spares check-spares-fault
attn_tile-spares: $(SPARES_TILE_LIST)
attn_top-spares: $(SPARES_TOP_LIST)
$(SPARES_TILE_LIST): $(ATTN_TILE_BUILD)/6_final.odb scripts/check_spares.py $(ATTN_TILE_FLOW)/settings_spares.tcl
	@$(spares_tile)
$(SPARES_TOP_LIST): $(ATTN_TOP_BUILD)/6_final.odb $(SPARES_TILE_LIST) scripts/check_spares.py $(ATTN_TOP_FLOW)/settings_spares.tcl
	@$(spares_top)

# The check runs on every call, whatever the lists' dates
check-spares:
	@mkdir -p $(CHECKS_LOGS)
	@tile=0; top=0; \
	$(spares_tile) > $(CHECKS_LOGS)/spares_tile.log 2>&1 || tile=1; \
	grep -E '^spares: (FAIL|PASS|farthest|[0-9]+ spares|leakage)' $(CHECKS_LOGS)/spares_tile.log; \
	$(spares_top) > $(CHECKS_LOGS)/spares_top.log 2>&1 || top=1; \
	grep -E '^spares: (FAIL|PASS|farthest|[0-9]+ spares|leakage)' $(CHECKS_LOGS)/spares_top.log; \
	[ $$tile -eq 0 ] && [ $$top -eq 0 ]

# The check must refuse a tile whose spare flip-flop has SE tied low and
# whose spare NAND2 went LVT
CHECK_SPARES_FAULT = $(CHECKS_BUILD)/spares_fault
check-spares-fault:
	@rm -rf $(CHECK_SPARES_FAULT)
	@mkdir -p $(CHECK_SPARES_FAULT)
	@python3 tests/faults/own_spares_break.py --netlist $(CHECK_TILE_NETLIST) --def $(CHECK_TILE_DEF) \
	    --output-netlist $(CHECK_SPARES_FAULT)/attn_tile.v --output-def $(CHECK_SPARES_FAULT)/attn_tile.def
	@$(CHECK_SPARES_TILE) --def $(CHECK_SPARES_FAULT)/attn_tile.def --netlist $(CHECK_SPARES_FAULT)/attn_tile.v \
	    --list $(CHECK_SPARES_FAULT)/spare_cells.tsv --report $(CHECK_SPARES_FAULT)/attn_tile_spares.rpt \
	    > $(CHECK_SPARES_FAULT)/check.log 2>&1; \
	status=$$?; grep -E '^spares: (FAIL|PASS)' $(CHECK_SPARES_FAULT)/check.log; \
	if [ $$status -ne 1 ] || ! grep -q "FAIL spare_ff_clk_3: SE comes from" $(CHECK_SPARES_FAULT)/check.log \
	    || ! grep -q "FAIL spare_g05_nand2: cell NAND2xp5_ASAP7_75t_L" $(CHECK_SPARES_FAULT)/check.log; then \
	    echo "FAILED: the spare check passed the tied scan enable or the LVT spare"; exit 1; \
	fi; \
	echo "the spare check refused the tied scan enable and the LVT spare, as it must"
