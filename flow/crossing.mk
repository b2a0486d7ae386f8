# Crossing of the block's figures into the APB domain

# The bench holds the sequencer and the APB registers alone, with a model of
# the load path, APB starts and short core resets around each done. It fails
# when a bit of the count or load_error changes in the last core period
# before the edge that takes them, or 50 ps after it.
CROSSING_BUILD = build/checks/crossing
CROSSING_BENCH = tests/crossing/attn_figures_crossing_tb.sv
CROSSING_TOP = attn_figures_crossing_tb
CROSSING_RTL = attn_sync.v attn_apb_regs.v attn_sequencer.v
write_crossing_list = { echo "-I$(1)"; for file in $(CROSSING_RTL); do echo "$(1)/$$file"; done; \
	echo "$(CROSSING_BENCH)"; } > $(2)

.PHONY: check-crossing check-crossing-fault

# The spare base's sequencer holds its figures through a core reset
check-crossing: spares_900-sources
	@mkdir -p $(CROSSING_BUILD)/spares_900
	@$(call write_crossing_list,$(SPARES_900_SRC)/rtl,$(CROSSING_BUILD)/spares_900/files.f)
	@$(TOOLS_DIR)/checks_crossing.sh $(CROSSING_BUILD)/spares_900/files.f $(CROSSING_TOP) $(CHECK_SEED) \
	    $(CROSSING_BUILD)/spares_900/run.log

# The check must refuse release 1.2's sequencer, whose core reset clears the
# figures just before they are taken
check-crossing-fault: grade_900-sources
	@mkdir -p $(CROSSING_BUILD)/grade_900
	@$(call write_crossing_list,$(GRADE_900_SRC)/rtl,$(CROSSING_BUILD)/grade_900/files.f)
	@$(TOOLS_DIR)/checks_crossing.sh $(CROSSING_BUILD)/grade_900/files.f $(CROSSING_TOP) $(CHECK_SEED) \
	    $(CROSSING_BUILD)/grade_900/run.log > $(CROSSING_BUILD)/grade_900/check.log 2>&1; \
	status=$$?; cat $(CROSSING_BUILD)/grade_900/check.log; \
	if [ $$status -ne 1 ] || ! grep -q "^CROSSING FAIL" $(CROSSING_BUILD)/grade_900/check.log \
	        || ! grep -q -E "^crossing: violations [1-9]" $(CROSSING_BUILD)/grade_900/check.log; then \
	    echo "FAILED: the crossing check did not catch the figures cleared before the capture"; exit 1; \
	fi; \
	echo "the crossing check caught the figures cleared before the capture, as it must"
