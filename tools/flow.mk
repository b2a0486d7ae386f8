# Tool command lines

THREADS ?= 4
comma := ,
empty :=
space := $(empty) $(empty)

# Synthesis
# The script takes DESIGN_NAME, VERILOG_FILES, VERILOG_INCLUDE_DIRS, LIB_FILES,
# DONT_USE_CELLS, SDC_FILE, RESULTS_DIR and REPORTS_DIR from the environment.
SYNTH = SYNTH_THREADS=$(THREADS) gatesyn $(TOOLS_DIR)/synth.tcl

# Cut mapping
# $(call map_cut,CUT,NETLIST,CELLS,LIBERTY,LOG) synthesizes the module eco_cut
# of CUT from CELLS alone, reading LIBERTY, and writes NETLIST.
map_cut = start=$$(date +%s); \
	if ! CUT_MODULE=eco_cut CUT_VERILOG=$(1) CUT_NETLIST=$(2) CUT_CELLS="$(3)" LIB_FILES="$(4)" \
	    gatesyn $(TOOLS_DIR)/map_cut.tcl > $(5) 2>&1; then \
	    tail -n 20 $(5); echo "FAILED: cut mapping, log in $(5)"; rm -f $(2); exit 1; \
	fi; \
	grep -E '^(cut cells|\s+[0-9]+\s+[0-9.]+\s+\w+_ASAP7)' $(5); \
	echo "cut mapping took $$(( $$(date +%s) - start )) s"

# Simulation harnesses
# $(HARNESS_BUILD) FOLDER TOP FILES builds a C++ harness around RTL and prints
# the program's path. The proofs of equal mutants run one over every argument.
HARNESS_BUILD = $(TOOLS_DIR)/build_harness.sh

# Layout
# $(call run_layout,SCRIPT,LOG,ENVIRONMENT) runs one script of OpenROAD
# commands, then prints the script's own summary lines and its time.
# Steps source their laypnr-only options and commands from $(TOOLS_DIR)/hooks.
LAYOUT = HOOKS_DIR=$(TOOLS_DIR)/hooks laypnr -threads $(THREADS) -no_init -no_splash -exit
LAYOUT_SUMMARY = ^(scan netlist|classes|outline|pins|scan swap|scan chains|spares|routing|abstract|extracted|utilization|timing|leakage|checks|removed|saved|FAIL)

# Timing sessions of the own checks
# $(LAYOUT_TIMER) N SCRIPT times with N threads. The layout tool reads a
# SPEF at each instance of a hierarchy (read_spef -path), where the installed
# OpenSTA attached none of the sixteen tiles' parasitics. Flat timing takes
# its readings of the timer from hooks/flat_timing.tcl.
LAYOUT_TIMER = HOOKS_DIR=$(TOOLS_DIR)/hooks laypnr -no_init -no_splash -exit -threads

run_layout = start=$$(date +%s); \
	if ! $(3) $(LAYOUT) -log $(2) $(1) > /dev/null 2>&1; then \
	    tail -n 30 $(2); echo "FAILED: $(notdir $(1)), log in $(2)"; exit 1; \
	fi; \
	grep -E '$(LAYOUT_SUMMARY)' $(2) || true; \
	echo "$(notdir $(1)) took $$(( $$(date +%s) - start )) s"

# Pictures
# The router draws none and OpenROAD can't read its databases, so OpenROAD
# draws from the stage's DEF.
VIEWER = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit

# Equivalence reference
# $(call write_reference,TOP,OUTPUT,REMOVED_PORTS,SOURCES,INCLUDE_DIRS) writes
# the RTL as one flat module, without the outputs that scan stitching rewires.
write_reference = gatesyn ref --threads $(THREADS) --top $(1) \
	$(foreach lib,$(EQUIV_LIB_FILES),--lib $(lib)) \
	$(foreach port,$(3),--remove-port $(port)) \
	$(foreach folder,$(5),-I $(folder)) -o $(2) $(4)

# Equivalence job
# $(call fill_job,JOB,TOP,CONSTANTS[,TEMPLATE]) fills a job template, by
# default the one for a block with one clock, with CONSTANTS as NAME=VALUE
# words. eqcheck refuses a path through
# a symbolic link and inputs in its own folder, so the job runs in the real
# build folder with its inputs one folder below.
EQUIV_JOB_TEMPLATE = $(TOOLS_DIR)/eqcheck/block.yaml.in
# The top's job counts both clocks, so pulses and crossings go unjudged
# there (control_rule off); the sign-off crossing check covers them.
EQUIV_TOP_JOB_TEMPLATE = $(TOOLS_DIR)/eqcheck/top.yaml.in
EQUIV_BUDGET_S ?= 900
fill_job = sed -e 's|@TOP@|$(2)|g' \
	-e "s|@LIBERTY_FILES@|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIB_FILES),'$(lib)'))|" \
	-e 's|@CONSTANTS@|$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(3))))|' \
	-e 's|@THREADS@|$(THREADS)|' \
	-e 's|@BUDGET_S@|$(EQUIV_BUDGET_S)|' $(or $(4),$(EQUIV_JOB_TEMPLATE)) > $(1)
EQUIV = eqcheck --config
