# Spare base of the 900 MHz grade

# The spare base is the 900 MHz grade with spare cells and nothing else. Make
# runs itself again as for the grade, with SPARE_CELLS set and build folders
# of its own. SPARE_CELLS makes each level's settings source their
# settings_spares.tcl, and each level's scan chain stage add the spares
# ahead of stitching. The later assignments on the command line override
# the grade's, so the spare top reads the spare tile's views, and the own
# checks read the spare levels' sign-off runs.
ATTN_TILE_900_SPARES_BUILD = build/attn_tile_900_spares
ATTN_TOP_900_SPARES_BUILD = build/attn_top_900_spares
SPARES_900_MAKE = SPARE_CELLS=1 $(GRADE_900_MAKE) \
	ATTN_TILE_BUILD=$(ATTN_TILE_900_SPARES_BUILD) ATTN_TOP_BUILD=$(ATTN_TOP_900_SPARES_BUILD) \
	ATTN_TILE_FIGURE=doc/figures/attn_tile_900_spares_routed.png ATTN_TOP_FIGURES=doc/figures/attn_top_900_spares \
	CHECKS_BUILD=$(ATTN_TOP_900_SPARES_BUILD)/checks \
	CHECK_TILE_SIGNOFF=build/signoff/attn_tile_900_spares CHECK_TOP_SIGNOFF=build/signoff/attn_top_900_spares

# Any target of the tile's or the top's flow, for the spare base
# For example, make attn_tile_900_spares-final or make attn_top_900_spares-spares.
attn_tile_900_spares-%: grade_900-sources
	@$(SPARES_900_MAKE) attn_tile-$*

attn_top_900_spares-%: grade_900-sources $(GRADE_900_PIN_SOURCE)
	@$(SPARES_900_MAKE) attn_top-$*

# Own checks of the spare base, each with its fault
# The flat timing reads both spare levels' sign-off parasitics, so both
# sign-off runs come first.
.PHONY: check-900-spares
check-900-spares: grade_900-sources
	@$(SPARES_900_MAKE) check-all
