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
# synthesized netlist has no chains.
ATTN_TOP_ECO_PATCH = $(ATTN_TOP_ECO_BUILD)/eco_patch.json
ATTN_TOP_ECO_DERIVE = --constant scan_en=0 --constant scan_mode=0 \
	--skip-pin '/scan_in\[' --skip-pin '/scan_out\[' --skip-pin 'port:scan_out' \
	--scan-cell SDFHx1_ASAP7_75t_R --port-buffer BUFx2_ASAP7_75t_R --prefix eco_11_
.PHONY: attn_top_eco-derive
attn_top_eco-derive: $(ATTN_TOP_ECO_PATCH)
$(ATTN_TOP_ECO_PATCH): $(ATTN_TOP_BUILD)/6_final.v $(ATTN_TOP_ECO_BUILD)/1_synth.v scripts/eco_derive.py
	@mkdir -p $(ATTN_TOP_ECO_LOGS)
	@python3 scripts/eco_derive.py --old $(ATTN_TOP_BUILD)/6_final.v --new $(ATTN_TOP_ECO_BUILD)/1_synth.v \
	    $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) $(ATTN_TOP_ECO_DERIVE) --output $@ \
	    > $(ATTN_TOP_ECO_LOGS)/derive.log 2>&1 || { tail -n 20 $(ATTN_TOP_ECO_LOGS)/derive.log; rm -f $@; exit 1; }
	@grep -E '^eco: (new|changed|u_|the patched|[0-9])' $(ATTN_TOP_ECO_LOGS)/derive.log
