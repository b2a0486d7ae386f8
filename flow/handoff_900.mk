# 900 MHz hand-off sets

# Sets of the grade
# The sets are built by the rules of make handoff, with the grade's tile and
# its top's final stage, in build/handoff/900. The grade's top has no ECO, so
# the ECO top's view rules write its views from 6_final into a folder of
# their own. Those views take fitted early loads at the inputs, so every
# figure of every view is held to 1 ps of optimism.
HANDOFF_900_DIR = build/handoff/900
ATTN_TOP_900_VIEWS = $(ATTN_TOP_900_BUILD)/handoff
HANDOFF_900_PARAMETERS = HANDOFF_DIR=$(HANDOFF_900_DIR) HANDOFF_README_DIR=flow/handoff/900 \
	HANDOFF_TOP_BUILD=$(ATTN_TOP_900_VIEWS) HANDOFF_TOP_GDS=$(ATTN_TOP_900_BUILD)/6_final.gds \
	HANDOFF_TOP_VT_REPORT=$(ATTN_TOP_900_BUILD)/attn_top_vt.rpt \
	ECO_VIEWS_DB=$(ATTN_TOP_900_BUILD)/6_final.odb ECO_VIEWS_SPEF=$(ATTN_TOP_900_BUILD)/6_final.spef \
	ECO_VIEWS_DIR=$(ATTN_TOP_900_VIEWS) ECO_VIEWS_EARLY_LOADS=1 HANDOFF_OPTIMISM_LIMITS="* * 1"

.PHONY: handoff-900 handoff-900-compare-fault
handoff-900: grade_900-sources
	@$(GRADE_900_MAKE) $(HANDOFF_900_PARAMETERS) handoff-set

handoff-900-compare-fault: grade_900-sources
	@$(GRADE_900_MAKE) $(HANDOFF_900_PARAMETERS) handoff-compare-fault
