# Release 1.3 ECO on the spare base

# The ECO changes the routed spare top in its metal and via layers alone.
# Make runs itself again with the spare base's parameters, so that
# ATTN_TOP_BUILD and the tile's views are the spare levels', and with the
# ECO's build folder and sources in place of release 1.1's, so that the
# synthesis, final, GDS, picture, Vt and view rules of the 1.1 ECO serve
# here too. Only the stages that use spares are rules of this file.
ATTN_TOP_900_ECO_BUILD = build/attn_top_900_eco
ECO_900_MAKE = $(SPARES_900_MAKE) SPARE_ECO=1 ATTN_TOP_ECO_BUILD=$(ATTN_TOP_900_ECO_BUILD) \
	ATTN_TOP_ECO_SRC=$(ECO_13_SRC) ATTN_TOP_ECO_RTL="$(addprefix $(ECO_13_SRC)/,$(ATTN_TOP_RTL))" \
	ATTN_TOP_ECO_SOURCES_STAMP=$(ECO_13_STAMP) ATTN_TOP_ECO_ROUTED=$(ATTN_TOP_900_ECO_BUILD)/7_1_route.odb \
	ATTN_TOP_ECO_FIGURE=$(ATTN_TOP_900_ECO_BUILD)/reports/7_final_eco_unmarked.png

# Recipe settings of the 1.1 ECO's rules in that run
# The used spares are read from the mapping table when a rule needs them,
# after the mapping has run. The picture shows the APB region and its
# neighbours along the spine.
ifdef SPARE_ECO
ATTN_TOP_ECO_NEW_CELLS = $(shell tail -n +2 $(ATTN_TOP_ECO_BUILD)/mapping.tsv | cut -f5)
ATTN_TOP_ECO_IMAGE_AREA = 30 130 100 150
endif

# Any stage of the ECO, such as make attn_top_900_eco-map or make attn_top_900_eco-all
attn_top_900_eco-%: grade_900-sources $(GRADE_900_PIN_SOURCE)
	@$(ECO_900_MAKE) spare_eco-$*

# Stages
# These rules are meant for the run of make above, which gives them the
# spare base's ATTN_TOP_BUILD and tile views.
SPARE_ECO_BUILD = $(ATTN_TOP_ECO_BUILD)
SPARE_ECO_REPORTS = $(SPARE_ECO_BUILD)/reports
SPARE_ECO_LOGS = $(SPARE_ECO_BUILD)/logs
SPARE_ECO_FLOW = flow/attn_top_900_eco
SPARE_ECO_START = $(ATTN_TOP_BUILD)/6_final
SPARE_ECO_SPARES = $(SPARES_TOP_LIST)
SPARE_ECO_LIBS = $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib))

.PHONY: spare_eco-synth spare_eco-cut spare_eco-map spare_eco-edit spare_eco-route spare_eco-final spare_eco-layers \
	spare_eco-slack spare_eco-all spare_eco-cut-fault spare_eco-map-fault spare_eco-mapping-picture

spare_eco-synth: attn_top_eco-synth

# Netlist change
# The spare top's netlist and the resynthesized one are simulated side by
# side with registers paired by name, scan_en low and scan_mode free, on
# 524,288 vectors. On 65,536 the read of RESET_ERR into apb_prdata[2],
# which needs one APB address and phase, went unseen, and sign-off's
# equivalence found it. The
# spares, whose inputs are tied, and the scan pins, which the synthesized
# netlist lacks, stay out of the comparison. The cut of each new or changed
# register stops at nets that equal a start net, and is written as a module
# of its own.
SPARE_ECO_COMPARE = --old $(SPARE_ECO_START).v --new $(SPARE_ECO_BUILD)/1_synth.v $(SPARE_ECO_LIBS) \
	--constant scan_en=0 --skip-pin '/scan_in\[' --skip-pin '/scan_out\[' --skip-pin 'port:scan_out' \
	--skip-pin '^reg:spare_' --words 8192
SPARE_ECO_PLACES = --def $(SPARE_ECO_START).def $(foreach lef,$(TECH_LEF) $(SC_LEF_FILES),--lef $(lef))
SPARE_ECO_CUT = $(SPARE_ECO_BUILD)/cut.json
spare_eco-cut: $(SPARE_ECO_CUT)
$(SPARE_ECO_CUT) $(SPARE_ECO_BUILD)/cut.v &: $(SPARE_ECO_START).v $(SPARE_ECO_START).def $(SPARE_ECO_BUILD)/1_synth.v \
		scripts/eco_cut.py scripts/eco_derive.py scripts/eco_spares.py
	@mkdir -p $(SPARE_ECO_LOGS)
	@python3 scripts/eco_cut.py cut $(SPARE_ECO_COMPARE) $(SPARE_ECO_PLACES) --verilog $(SPARE_ECO_BUILD)/cut.v --output $(SPARE_ECO_CUT) \
	    > $(SPARE_ECO_LOGS)/cut.log 2>&1 || { tail -n 20 $(SPARE_ECO_LOGS)/cut.log; rm -f $(SPARE_ECO_CUT); exit 1; }
	@grep -E '^eco: (new|changed|[0-9]|.* drives|.* old next state|wrote)' $(SPARE_ECO_LOGS)/cut.log

# Cut on the spare kinds
# The cut is synthesized again from the spare list's gate kinds alone, each
# counting as one cell whatever its area, so that a cell of any kind costs
# one spare. The Liberty copies with that area are made at run time.
SPARE_ECO_KINDS = $(SPARE_ECO_BUILD)/kinds
SPARE_ECO_UNIT_LIBS = $(addprefix $(SPARE_ECO_KINDS)/,$(notdir $(basename $(filter %.gz,$(call asap7_libs,RVT,SS))) \
	$(filter-out %.gz,$(call asap7_libs,RVT,SS))))
spare_eco_cells = $$(awk -F'\t' 'NR > 1 && $$2 != "flop" { print $$3 }' $(SPARE_ECO_SPARES) | sort -u)
$(SPARE_ECO_UNIT_LIBS): $(SPARE_ECO_KINDS)/%: $(call asap7_libs,RVT,SS)
	@mkdir -p $(@D)
	@source=$(ASAP7_LIB_DIR)/$*; [ -f $$source ] || source=$$source.gz; \
	zcat -f $$source | sed -E 's/^(\s*area\s*:\s*)[0-9.eE+-]+\s*;?\s*$$/\11;/' > $@.part; \
	if ! grep -q 'area : 1;' $@.part; then echo "FAILED: no cell area set in $@"; rm -f $@.part; exit 1; fi
	@mv $@.part $@

SPARE_ECO_MAPPED = $(SPARE_ECO_BUILD)/cut_mapped.v
$(SPARE_ECO_MAPPED): $(SPARE_ECO_BUILD)/cut.v $(SPARE_ECO_SPARES) $(SPARE_ECO_UNIT_LIBS) $(TOOLS_DIR)/map_cut.tcl
	@cells="$(spare_eco_cells)"; \
	if [ -z "$$cells" ]; then echo "FAILED: no gate kinds in $(SPARE_ECO_SPARES)"; exit 1; fi; \
	$(call map_cut,$(SPARE_ECO_BUILD)/cut.v,$@,$$cells,$(filter %SEQ_RVT_SS_nldm_220123.lib,$(SPARE_ECO_UNIT_LIBS)) \
	    $(filter-out %SEQ_RVT_SS_nldm_220123.lib,$(SPARE_ECO_UNIT_LIBS)),$(SPARE_ECO_LOGS)/cut_mapped.log)

# Proof of the mapped cut
# Each target is compared with the cut over every value of the leaves that
# it reads, which proves them equal, and the start netlist with the mapped
# cut is simulated against the synthesized one at every register and
# output.
$(SPARE_ECO_BUILD)/cut_check.log: $(SPARE_ECO_MAPPED) $(SPARE_ECO_CUT) scripts/eco_cut.py
	@cells="$(spare_eco_cells)"; \
	python3 scripts/eco_cut.py check $(SPARE_ECO_COMPARE) --cut $(SPARE_ECO_CUT) --verilog $(SPARE_ECO_BUILD)/cut.v \
	    --mapped $(SPARE_ECO_MAPPED) $$(printf -- '--cell %s ' $$cells) > $@.part 2>&1 \
	    || { tail -n 20 $@.part; exit 1; }
	@grep -E '^eco: (target|the start|mapped)' $@.part
	@mv $@.part $@

# The proof must refuse a mapped cut with one NAND2 turned into a NOR2
spare_eco-cut-fault: $(SPARE_ECO_MAPPED) $(SPARE_ECO_CUT)
	@mkdir -p $(SPARE_ECO_BUILD)/fault
	@sed '0,/NAND2xp5_ASAP7_75t_R/s//NOR2xp33_ASAP7_75t_R/' $(SPARE_ECO_MAPPED) > $(SPARE_ECO_BUILD)/fault/cut_mapped.v
	@cells="$(spare_eco_cells)"; \
	python3 scripts/eco_cut.py check $(SPARE_ECO_COMPARE) --cut $(SPARE_ECO_CUT) --verilog $(SPARE_ECO_BUILD)/cut.v \
	    --mapped $(SPARE_ECO_BUILD)/fault/cut_mapped.v $$(printf -- '--cell %s ' $$cells) \
	    > $(SPARE_ECO_BUILD)/fault/cut_check.log 2>&1; \
	status=$$?; grep 'FAILED' $(SPARE_ECO_BUILD)/fault/cut_check.log; \
	if [ $$status -eq 0 ] || ! grep -q 'differs from the cut' $(SPARE_ECO_BUILD)/fault/cut_check.log; then \
	    echo "FAILED: the proof of the mapped cut took a wrong gate"; exit 1; \
	fi; \
	echo "the proof of the mapped cut refused the wrong gate, as it must"

# Mapping onto the spares
# Each new register takes a pclk spare flip-flop of the APB region, and each
# gate the nearest free spare that computes it, within the reach of the
# drivers of its nets. The reach keeps a driver's output transition at SS
# within 240 ps, three quarters of the 320 ps limit, with an input
# transition of 40 ps, two loads of 0.6 fF and 0.185 fF a um of M2 routed
# 1.25 times the Manhattan distance; the specification derives these. The
# stage fails if a gate finds no spare.
SPARE_ECO_REACH = --transition 240 --input-slew 150 --pin-load 1.2 --wire-cap 0.185 --detour 1.25 \
	--port-driver BUFx2_ASAP7_75t_R
SPARE_ECO_REFUSED = eco/release_1.3/spares_refused.tsv
SPARE_ECO_MAPPING = --cut $(SPARE_ECO_CUT) --mapped $(SPARE_ECO_MAPPED) $(SPARE_ECO_LIBS) \
	--netlist $(SPARE_ECO_START).v $(SPARE_ECO_PLACES) --parasitics $(SPARE_ECO_START).spef \
	--spares $(SPARE_ECO_SPARES) --refuse $(SPARE_ECO_REFUSED) --flop-clock pclk --flop-region apb --prefix eco_13_
spare_eco_map = python3 scripts/eco_spares.py $(SPARE_ECO_MAPPING) $(1) \
	--table $(2)/mapping.tsv --usage $(2)/spares_used.tsv --tcl $(2)/edit.tcl --nets $(2)/changed_nets.txt \
	--built $(2)/cut_built.v
$(SPARE_ECO_BUILD)/mapping.tsv $(SPARE_ECO_BUILD)/spares_used.tsv $(SPARE_ECO_BUILD)/edit.tcl \
		$(SPARE_ECO_BUILD)/changed_nets.txt $(SPARE_ECO_BUILD)/cut_built.v &: $(SPARE_ECO_BUILD)/cut_check.log \
		$(SPARE_ECO_START).def $(SPARE_ECO_SPARES) $(SPARE_ECO_REFUSED) scripts/eco_spares.py
	@$(call spare_eco_map,$(SPARE_ECO_REACH),$(SPARE_ECO_BUILD)) > $(SPARE_ECO_LOGS)/mapping.log 2>&1 \
	    || { grep -E 'FAILED' $(SPARE_ECO_LOGS)/mapping.log; rm -f $(SPARE_ECO_BUILD)/mapping.tsv; exit 1; }
	@grep -E '^eco: (reach|.* takes|.* is refused|the change|the largest|[0-9]+ spares|[0-9]+ changed nets|[0-9]+ moves)' \
	    $(SPARE_ECO_LOGS)/mapping.log
	@column -t -s $$'\t' $(SPARE_ECO_BUILD)/spares_used.tsv

# Proof of the cut as built
# The spares that the gates took, with their own cells and the inputs left
# on their tie nets, are proved equal to the cut as the mapped cut was.
$(SPARE_ECO_BUILD)/built_check.log: $(SPARE_ECO_BUILD)/cut_built.v $(SPARE_ECO_CUT) scripts/eco_cut.py
	@cells="$(spare_eco_cells)"; \
	python3 scripts/eco_cut.py check $(SPARE_ECO_COMPARE) --cut $(SPARE_ECO_CUT) --verilog $(SPARE_ECO_BUILD)/cut.v \
	    --mapped $< $$(printf -- '--cell %s ' $$cells) > $@.part 2>&1 || { tail -n 20 $@.part; exit 1; }
	@grep -E '^eco: (target|the start|mapped)' $@.part
	@mv $@.part $@
spare_eco-map: $(SPARE_ECO_BUILD)/built_check.log

# The mapping must refuse every spare when the routed length is taken as a
# thousand times the distance, which shrinks each reach below 0.1 um, and
# when every net of the spare top starts 16 fF heavier, which leaves an
# INVx1 leaf driver 0.8 fF for its new loads
spare_eco-map-fault: $(SPARE_ECO_BUILD)/cut_check.log
	@mkdir -p $(SPARE_ECO_BUILD)/fault
	@for fault in "$(subst --detour 1.25,--detour 1000,$(SPARE_ECO_REACH))" "$(SPARE_ECO_REACH) --added-load 16"; do \
	    $(call spare_eco_map,$$fault,$(SPARE_ECO_BUILD)/fault) > $(SPARE_ECO_BUILD)/fault/mapping.log 2>&1; \
	    status=$$?; grep 'FAILED: [0-9]* gates' $(SPARE_ECO_BUILD)/fault/mapping.log; \
	    if [ $$status -eq 0 ] || ! grep -q 'gates find no spare within the reach' $(SPARE_ECO_BUILD)/fault/mapping.log; then \
	        echo "FAILED: the mapping took spares out of reach"; exit 1; \
	    fi; \
	done; \
	echo "the mapping refused the spares out of reach, as it must"

# Picture of the mapping
# The spare top around the APB registers, with the spares that the mapping
# takes and the start nets whose pins change.
SPARE_ECO_MAPPING_FIGURE = doc/figures/attn_top_900_eco_mapping.png
spare_eco-mapping-picture: $(SPARE_ECO_MAPPING_FIGURE)
$(SPARE_ECO_MAPPING_FIGURE): $(SPARE_ECO_BUILD)/built_check.log $(SPARE_ECO_START).def $(ATTN_TOP_ECO_FLOW)/image.tcl
	@grep -v '^eco_13_net_' $(SPARE_ECO_BUILD)/changed_nets.txt > $(SPARE_ECO_BUILD)/changed_start_nets.txt
	@$(ATTN_TOP_ENV) IMAGE_DEF=$(SPARE_ECO_START).def IMAGE_NETS=$(SPARE_ECO_BUILD)/changed_start_nets.txt \
	    IMAGE_CELLS="$$(tail -n +2 $(SPARE_ECO_BUILD)/mapping.tsv | cut -f5)" \
	    IMAGE_FILE=$(SPARE_ECO_REPORTS)/mapping.png IMAGE_WIDTH=1600 IMAGE_AREA="$(ATTN_TOP_ECO_IMAGE_AREA)" \
	    $(ATTN_TOP_ECO_VIEWER) $(ATTN_TOP_ECO_FLOW)/image.tcl > $(SPARE_ECO_LOGS)/mapping_image.log 2>&1 \
	    || { tail -n 20 $(SPARE_ECO_LOGS)/mapping_image.log; exit 1; }
	@convert $(SPARE_ECO_REPORTS)/mapping.png -resize 900x -strip -colors 64 PNG8:$@
	@size=$$(stat -c %s $@); echo "wrote $@ ($$size bytes)"; \
	    if [ $$size -ge 300000 ]; then echo "FAILED: $@ is over 300 kB"; exit 1; fi

# Edit of the spare top
# A copy of the spare top's database gets the new connections: each used
# spare leaves its tie net, and no cell is added, moved, removed or resized.
# The chains and every wire stay as they are.
SPARE_ECO_ENV = $(ATTN_TOP_ENV) RESULTS_DIR=$(SPARE_ECO_BUILD) REPORTS_DIR=$(SPARE_ECO_REPORTS) \
	ECO_START_DB=$(SPARE_ECO_START).odb ECO_EDIT=$(SPARE_ECO_BUILD)/edit.tcl \
	ECO_CHANGED_NETS=$(SPARE_ECO_BUILD)/changed_nets.txt
spare_eco-edit: $(SPARE_ECO_BUILD)/7_0_edit.def
$(SPARE_ECO_BUILD)/7_0_edit.def: $(SPARE_ECO_START).odb $(SPARE_ECO_BUILD)/built_check.log $(SPARE_ECO_FLOW)/edit.tcl \
		$(ATTN_TOP_COMMON)
	@mkdir -p $(SPARE_ECO_REPORTS)
	@cp $(ATTN_TOP_BUILD)/scan_chains.txt $(SPARE_ECO_BUILD)/scan_chains.txt
	@$(call run_layout,$(SPARE_ECO_FLOW)/edit.tcl,$(SPARE_ECO_LOGS)/7_0_edit.log,$(SPARE_ECO_ENV))

# Route of the changed nets
# The changed nets of the spare top keep their wires. These are cut back
# from the pins that the nets lost, on M1 to M3 alone, and a tie net gives up
# its M2 over each pin that it lost, since the pin's new net needs the room.
# A scratch session holds every wire as special wiring and routes only the
# new nets and the branches of the changed ones, from anchors on their own
# wire to the pins off it. The new wires are then joined to the changed
# nets, and the joined layout must pass the router's check. The route takes
# M4 as well as M2 and M3: on M2 and M3 alone the release 1.3 change left
# more nets than tracks around the APB registers.
SPARE_ECO_LAYERS ?= M2-M4
SPARE_ECO_CUT_LAYERS = M1 M2 M3
SPARE_ECO_NEW_LAYERS = M1 M2 M3 M4
SPARE_ECO_LEFS = $(foreach lef,$(TECH_LEF) $(SC_LEF_FILES),--lef $(lef))
SPARE_ECO_PRUNE = --start $(SPARE_ECO_START).def --edited $(SPARE_ECO_BUILD)/7_0_edit.def $(SPARE_ECO_LEFS) \
	--nets $(SPARE_ECO_BUILD)/changed_nets.txt --change-layers $(SPARE_ECO_CUT_LAYERS)
spare_eco-route: $(SPARE_ECO_BUILD)/7_1_route.odb
$(SPARE_ECO_BUILD)/7_0_pruned.def $(SPARE_ECO_BUILD)/route_plan.tcl &: $(SPARE_ECO_BUILD)/7_0_edit.def \
		$(SPARE_ECO_START).def scripts/def_route.py
	@python3 scripts/def_route.py prune $(SPARE_ECO_PRUNE) --output $(SPARE_ECO_BUILD)/7_0_pruned.def \
	    --plan $(SPARE_ECO_BUILD)/route_plan.tcl > $(SPARE_ECO_LOGS)/7_0_pruned.log 2>&1 \
	    || { tail -n 20 $(SPARE_ECO_LOGS)/7_0_pruned.log; rm -f $(SPARE_ECO_BUILD)/7_0_pruned.def; exit 1; }
	@grep -E 'loses|FAILED' $(SPARE_ECO_LOGS)/7_0_pruned.log; tail -n 1 $(SPARE_ECO_LOGS)/7_0_pruned.log
$(SPARE_ECO_BUILD)/7_1_scratch.def: $(SPARE_ECO_BUILD)/7_0_pruned.def $(SPARE_ECO_BUILD)/route_plan.tcl \
		$(SPARE_ECO_FLOW)/route.tcl
	@$(call run_layout,$(SPARE_ECO_FLOW)/route.tcl,$(SPARE_ECO_LOGS)/7_1_scratch.log,\
	    $(SPARE_ECO_ENV) ECO_EDIT_DEF=$< ECO_SCRATCH_DEF=$@ ECO_LAYERS=$(SPARE_ECO_LAYERS) \
	    ECO_ROUTE_PLAN=$(SPARE_ECO_BUILD)/route_plan.tcl)
$(SPARE_ECO_BUILD)/7_1_route.def: $(SPARE_ECO_BUILD)/7_0_pruned.def $(SPARE_ECO_BUILD)/7_1_scratch.def scripts/def_route.py
	@python3 scripts/def_route.py splice --base $(SPARE_ECO_BUILD)/7_0_pruned.def \
	    --routed $(SPARE_ECO_BUILD)/7_1_scratch.def --lef $(TECH_LEF) --change-layers $(SPARE_ECO_NEW_LAYERS) \
	    --nets $(SPARE_ECO_BUILD)/changed_nets.txt --output $@
$(SPARE_ECO_BUILD)/7_1_route.odb: $(SPARE_ECO_BUILD)/7_1_route.def $(SPARE_ECO_FLOW)/load_def.tcl
	@$(call run_layout,$(SPARE_ECO_FLOW)/load_def.tcl,$(SPARE_ECO_LOGS)/7_1_route.log,\
	    $(SPARE_ECO_ENV) ECO_DEF=$< ECO_DB=$@)

# The cut-back must refuse to take a held layer, and the check of the
# joined layout must refuse the cut-back layout, whose branches are missing
.PHONY: spare_eco-route-fault
spare_eco-route-fault: $(SPARE_ECO_BUILD)/7_0_pruned.def
	@mkdir -p $(SPARE_ECO_BUILD)/fault
	@python3 scripts/def_route.py prune $(SPARE_ECO_PRUNE) --trim-layers $(SPARE_ECO_CUT_LAYERS) M4 \
	    --output $(SPARE_ECO_BUILD)/fault/7_0_pruned.def --plan $(SPARE_ECO_BUILD)/fault/route_plan.tcl \
	    > $(SPARE_ECO_BUILD)/fault/7_0_pruned.log 2>&1; \
	status=$$?; grep 'FAILED' $(SPARE_ECO_BUILD)/fault/7_0_pruned.log; \
	if [ $$status -eq 0 ] || ! grep -q 'on the held layer' $(SPARE_ECO_BUILD)/fault/7_0_pruned.log; then \
	    echo "FAILED: the cut-back took wire off a held layer"; exit 1; \
	fi; \
	echo "the cut-back refused to take a held layer, as it must"
	@if $(SPARE_ECO_ENV) REPORTS_DIR=$(SPARE_ECO_BUILD)/fault ECO_DEF=$< ECO_DB=$(SPARE_ECO_BUILD)/fault/7_1_route.odb \
	    $(LAYOUT) -log $(SPARE_ECO_BUILD)/fault/7_1_route.log $(SPARE_ECO_FLOW)/load_def.tcl > /dev/null 2>&1; then \
	    echo "FAILED: the check of the joined layout took a layout without its branches"; exit 1; \
	fi; \
	grep -E '^routing:' $(SPARE_ECO_BUILD)/fault/7_1_route.log; \
	grep -q 'violation type: Open' $(SPARE_ECO_BUILD)/fault/7_1_route_drc.rpt \
	    || { echo "FAILED: the check of the joined layout found no open net"; exit 1; }; \
	echo "the check of the joined layout refused the layout without its branches, as it must"

# Final database, GDS, Vt report and views by the 1.1 ECO's rules
spare_eco-final: $(SPARE_ECO_BUILD)/7_final.odb
spare_eco-gds: $(SPARE_ECO_BUILD)/7_final.gds

# Slack through each used spare
spare_eco-slack: $(SPARE_ECO_REPORTS)/7_final.spare_slack.tsv
$(SPARE_ECO_REPORTS)/7_final.spare_slack.tsv: $(SPARE_ECO_BUILD)/7_final.odb $(SPARE_ECO_BUILD)/mapping.tsv \
		$(SPARE_ECO_FLOW)/spare_slack.tcl
	@$(call run_layout,$(SPARE_ECO_FLOW)/spare_slack.tcl,$(SPARE_ECO_LOGS)/7_final_spare_slack.log,\
	    $(SPARE_ECO_ENV) ECO_MAPPING=$(SPARE_ECO_BUILD)/mapping.tsv ECO_SLACK_REPORT=$@)

# Picture of the ECO top
# The 1.1 ECO's picture of the changed nets around the APB registers, with
# each used spare marked: gates as white squares, flip-flops as cyan circles.
SPARE_ECO_FIGURE = doc/figures/attn_top_900_eco.png
spare_eco-picture: $(SPARE_ECO_FIGURE)
$(SPARE_ECO_FIGURE): $(ATTN_TOP_ECO_FIGURE) $(SPARE_ECO_BUILD)/mapping.tsv $(SPARE_ECO_SPARES) scripts/mark_spares.py
	@cp $(SPARE_ECO_REPORTS)/7_final_eco.png $(SPARE_ECO_REPORTS)/7_final_eco_marked.png
	@python3 scripts/mark_spares.py --image $(SPARE_ECO_REPORTS)/7_final_eco_marked.png \
	    --def $(SPARE_ECO_BUILD)/7_final.def --list $(SPARE_ECO_SPARES) --used $(SPARE_ECO_BUILD)/mapping.tsv \
	    --area $(ATTN_TOP_ECO_IMAGE_AREA) --radius 0.004
	@convert $(SPARE_ECO_REPORTS)/7_final_eco_marked.png -resize 900x -strip -colors 64 PNG8:$@
	@size=$$(stat -c %s $@); echo "wrote $@ ($$size bytes)"; \
	    if [ $$size -ge 300000 ]; then echo "FAILED: $@ is over 300 kB"; exit 1; fi
spare_eco-vt-report: attn_top_eco-vt-report
spare_eco-views: attn_top_eco-views

# Layers that the ECO changes
# The spare top's GDS against the ECO's, layer by layer, which lists the
# masks to make again. The sign-off frozen check holds the other layers.
spare_eco-layers: attn_top_eco-layers

spare_eco-all: spare_eco-gds spare_eco-layers spare_eco-slack spare_eco-picture spare_eco-views spare_eco-vt-report

# Own checks on the ECO top
# The 1.1 ECO's check loop, on this ECO's netlist, layout, extraction and
# the spare top's chains, with the four-state reset and its fault on the
# release 1.3 RTL. Flat timing reads the ECO top's own sign-off parasitics.
SPARE_ECO_CHECK_TARGETS = check-scan check-fourstate check-fourstate-fault check-flat check-clocks check-vt
.PHONY: check-900-eco
check-900-eco: grade_900-sources attn_top_900_eco-sources
	@$(ECO_900_MAKE) ATTN_TOP_ECO_CHECKS=$(ATTN_TOP_900_ECO_BUILD)/checks \
	    ATTN_TOP_ECO_CHECK_TARGETS="$(SPARE_ECO_CHECK_TARGETS)" CHECK_TOP_SIGNOFF=build/signoff/attn_top_900_eco \
	    CHECK_FOURSTATE_RTL_DIR=$(ECO_13_SRC)/rtl CHECK_FOURSTATE_BENCH=$(ECO_13_SRC)/tests/fourstate/attn_top_fourstate_tb.sv \
	    check-eco

# Hand-off set of the ECO top
# The rules of make handoff, with the spare tile and the ECO top, in
# build/handoff/900_eco. The views take fitted early loads at the inputs, so
# every figure of every view is held to 1 ps of optimism. They stand in a
# folder of their own, because make attn_top_900_eco-all writes the plain
# views of the ECO's final stage into its build folder, and the set would
# otherwise take those.
HANDOFF_900_ECO_VIEWS = $(ATTN_TOP_900_ECO_BUILD)/handoff
HANDOFF_900_ECO_PARAMETERS = HANDOFF_DIR=build/handoff/900_eco HANDOFF_README_DIR=flow/handoff/900_eco \
	HANDOFF_TOP_BUILD=$(HANDOFF_900_ECO_VIEWS) HANDOFF_TOP_GDS=$(ATTN_TOP_900_ECO_BUILD)/7_final.gds \
	HANDOFF_TOP_VT_REPORT=$(ATTN_TOP_900_ECO_BUILD)/attn_top_vt.rpt ECO_VIEWS_DIR=$(HANDOFF_900_ECO_VIEWS) \
	ECO_VIEWS_EARLY_LOADS=1 HANDOFF_OPTIMISM_LIMITS="* * 1" ECO_VIEWS_RESET_DRIVERS=1

.PHONY: handoff-900-eco handoff-900-eco-compare-fault
handoff-900-eco: grade_900-sources attn_top_900_eco-sources
	@$(ECO_900_MAKE) $(HANDOFF_900_ECO_PARAMETERS) handoff-set

handoff-900-eco-compare-fault: grade_900-sources attn_top_900_eco-sources
	@$(ECO_900_MAKE) $(HANDOFF_900_ECO_PARAMETERS) handoff-compare-fault
