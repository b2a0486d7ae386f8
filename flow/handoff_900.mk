# 900 MHz hand-off sets

# Parameters of a set of the grade
# $(call handoff_900_parameters,FOLDER,README_FOLDER,TOP_BUILD) gives the
# rules of make handoff a folder of their own and a top whose final stage
# has no ECO. The ECO top's view rules then write that top's views from
# 6_final into TOP_BUILD/handoff. Those views take fitted early loads at the
# inputs, so every figure of every view is held to 1 ps of optimism.
handoff_900_parameters = HANDOFF_DIR=$(1) HANDOFF_README_DIR=$(2) \
	HANDOFF_TOP_BUILD=$(3)/handoff HANDOFF_TOP_GDS=$(3)/6_final.gds \
	HANDOFF_TOP_VT_REPORT=$(3)/attn_top_vt.rpt \
	ECO_VIEWS_DB=$(3)/6_final.odb ECO_VIEWS_SPEF=$(3)/6_final.spef \
	ECO_VIEWS_DIR=$(3)/handoff ECO_VIEWS_EARLY_LOADS=1 HANDOFF_OPTIMISM_LIMITS="* * 1"

# Sets of the grade
# The grade's sets come from its tile and top, in build/handoff/900.
HANDOFF_900_DIR = build/handoff/900
ATTN_TOP_900_VIEWS = $(ATTN_TOP_900_BUILD)/handoff
HANDOFF_900_PARAMETERS = $(call handoff_900_parameters,$(HANDOFF_900_DIR),flow/handoff/900,$(ATTN_TOP_900_BUILD))

.PHONY: handoff-900 handoff-900-compare-fault handoff-900-drivers
handoff-900: grade_900-sources
	@$(GRADE_900_MAKE) $(HANDOFF_900_PARAMETERS) handoff-set

handoff-900-compare-fault: grade_900-sources
	@$(GRADE_900_MAKE) $(HANDOFF_900_PARAMETERS) handoff-compare-fault

handoff-900-drivers: grade_900-sources
	@$(GRADE_900_MAKE) $(HANDOFF_900_PARAMETERS) handoff-compare-drivers

# Sets of the spare base
# The spare tile and the spare top give sets by the same rules, in
# build/handoff/900_spares. No release hands them off, so they hold no
# README. They serve to measure the views of the base that the release 1.3
# ECO changes in its metal alone.
HANDOFF_900_SPARES_DIR = build/handoff/900_spares
HANDOFF_900_SPARES_PARAMETERS = $(call handoff_900_parameters,$(HANDOFF_900_SPARES_DIR),,$(ATTN_TOP_900_SPARES_BUILD))

.PHONY: handoff-900-spares handoff-900-spares-compare-fault
handoff-900-spares: grade_900-sources spares_900-sources
	@$(SPARES_900_MAKE) $(HANDOFF_900_SPARES_PARAMETERS) handoff-set

handoff-900-spares-compare-fault: grade_900-sources spares_900-sources
	@$(SPARES_900_MAKE) $(HANDOFF_900_SPARES_PARAMETERS) handoff-compare-fault

# Spare base's views under other port drivers
.PHONY: handoff-900-spares-drivers
handoff-900-spares-drivers: grade_900-sources spares_900-sources
	@$(SPARES_900_MAKE) $(HANDOFF_900_SPARES_PARAMETERS) handoff-compare-drivers
