# 900 MHz speed grade

# The grade builds both levels by the 800 MHz rules, scripts and constraints,
# in build folders of its own. Make runs itself again with the grade's core
# period, settings, sources and folders as parameters, so that no rule or
# script is copied. The period reaches every constraint read as
# CORE_PERIOD_PS, and SPEED_GRADE names the settings_900.tcl that each
# level's settings source last.
GRADE_900_PERIOD_PS = 1111
ATTN_TILE_900_BUILD = build/attn_tile_900
ATTN_TOP_900_BUILD = build/attn_top_900

# Synthesis margin of the top
# The top's synthesis built the 32-bit cycle counter as a chain of 20 gates
# that met its own estimate at 1,111 ps less 88 ps, and layout left it 54 ps
# short. With 100 ps more setup for synthesis alone the chain arrives 105 ps
# earlier.
GRADE_900_TOP_SYNTH_MARGIN = 100

# Pins of the top
# The grade drops into the 800 MHz floorplan, so its top takes the west and
# east pins of the 800 MHz top's floorplan. The writeback pins stand where
# the same script puts them at both grades.
GRADE_900_PIN_SOURCE = $(ATTN_TOP_BUILD)/2_1_floorplan.def

# Sources
# The grade has the release 1.1 function, so its sources are the ECO's
# patched copy. The grade's own RTL patches, in grade_900/, are applied on
# top, and both levels elaborate that one copy.
GRADE_900_SRC = build/grade_900/src
GRADE_900_PATCHES := $(sort $(wildcard grade_900/*.patch))
GRADE_900_LIST = $(GRADE_900_SRC)/.sources
GRADE_900_STAMP = $(GRADE_900_SRC)/.patched

.PHONY: grade_900-sources
grade_900-sources: $(GRADE_900_STAMP)

# Rewrite the list only when a patch comes or goes
write_grade_900_list = printf '%s\n' $(GRADE_900_PATCHES)
$(GRADE_900_LIST): FORCE
	@mkdir -p $(@D)
	@$(write_grade_900_list) | cmp -s - $@ || $(write_grade_900_list) > $@

# The copy is made under a lock, as the ECO's is
$(GRADE_900_STAMP): $(ECO_TOP_STAMP) $(GRADE_900_PATCHES) $(GRADE_900_LIST) scripts/patch_sources.sh
	@ITEMS="$(sort $(foreach tree,$(ECO_TOP_TREES),$(firstword $(subst /, ,$(tree)))))" \
	    PATCHES="$(GRADE_900_PATCHES)" DEPS="$^" \
	    scripts/patch_sources.sh "grade 900" "release 1.1" $(ECO_TOP_SRC) $(GRADE_900_SRC)

# Parameters of the grade's runs of make
# The grade's flat timing reads each level's parasitics from its own
# sign-off run, so that its figure inside the tiles compares with the tile's
# run, and the top's long input wires are timed on the extraction that the
# top's run judges. Both sign-off runs must therefore come before check-900.
GRADE_900_MAKE = CORE_PERIOD_PS=$(GRADE_900_PERIOD_PS) SPEED_GRADE=900 \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	ATTN_TILE_BUILD=$(ATTN_TILE_900_BUILD) ATTN_TOP_BUILD=$(ATTN_TOP_900_BUILD) \
	ATTN_TILE_RTL="$(addprefix $(GRADE_900_SRC)/,$(ATTN_TILE_RTL))" ATTN_TILE_INCLUDE=$(GRADE_900_SRC)/rtl \
	ATTN_TOP_RTL="$(addprefix $(GRADE_900_SRC)/,$(ATTN_TOP_RTL))" ATTN_TOP_INCLUDE=$(GRADE_900_SRC)/rtl \
	ATTN_TOP_SYNTH_MARGIN=$(GRADE_900_TOP_SYNTH_MARGIN) ATTN_TOP_PIN_SOURCE=$(GRADE_900_PIN_SOURCE) \
	ATTN_TILE_FIGURE=doc/figures/attn_tile_900_routed.png ATTN_TOP_FIGURES=doc/figures/attn_top_900 \
	CHECKS_BUILD=$(ATTN_TOP_900_BUILD)/checks CHECK_FOURSTATE_RTL_DIR=$(GRADE_900_SRC)/rtl \
	CHECK_FLAT_TILE_PARASITICS=signoff CHECK_TILE_SIGNOFF=build/signoff/attn_tile_900 \
	CHECK_FLAT_TOP_PARASITICS=signoff CHECK_TOP_SIGNOFF=build/signoff/attn_top_900 \
	CHECK_FOURSTATE_BENCH=$(GRADE_900_SRC)/tests/fourstate/attn_top_fourstate_tb.sv

# Any target of the tile's or the top's flow, for the grade
# For example, make attn_tile_900-place or make attn_top_900-final.
attn_tile_900-%: grade_900-sources
	@$(GRADE_900_MAKE) attn_tile-$*

attn_top_900-%: grade_900-sources $(GRADE_900_PIN_SOURCE)
	@$(GRADE_900_MAKE) attn_top-$*

# Own checks of the grade, each with its fault
.PHONY: check-900
check-900: grade_900-sources
	@$(GRADE_900_MAKE) check-all
