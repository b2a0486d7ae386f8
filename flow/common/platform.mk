# ASAP7 kit files

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# Technology and cell views
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# Liberty of one Vt flavour at one corner
# $(call asap7_libs,FLAVOUR,CORNER), for example $(call asap7_libs,RVT,SS)
asap7_libs = $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz

# Synthesis maps to RVT and LVT at the slow corner
# RVT comes first, so registers and clock buffers are RVT.
export SYNTH_LIB_FILES = $(call asap7_libs,RVT,SS) $(call asap7_libs,LVT,SS)

# Layout times at the slow corner, with SLVT free for repair
export SLOW_LIB_FILES = $(SYNTH_LIB_FILES) $(call asap7_libs,SLVT,SS)
export EQUIV_LIB_FILES = $(SLOW_LIB_FILES)
export FAST_LIB_FILES = $(call asap7_libs,RVT,FF) $(call asap7_libs,LVT,FF) $(call asap7_libs,SLVT,FF)
export TYPICAL_LIB_FILES = $(call asap7_libs,RVT,TT) $(call asap7_libs,LVT,TT) $(call asap7_libs,SLVT,TT)

# Cells kept out of synthesis
# Weak cells crowd the routing, scan flops come in after the floorplan, clock
# gates come only from the RTL, and DFFHQx4 has no scan twin.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Flip-flops stay RVT
# Synthesis mixes every Vt that it reads, so the LVT flip-flops are barred there.
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) DFFHQN*_ASAP7_75t_L

# Well taps
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R

# GDS merge
# $(call merge_gds,DEF,GDS,LOG) streams a routed DEF with the kit's layer map
# and puts the kit's cell layouts under its instances.
KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
merge_gds = start=$$(date +%s); \
	if ! klayout -zz -r $(FLOW_COMMON)/merge_gds.py -rd def_file=$(1) -rd gds_file=$(2) \
	    -rd tech_file=$(KLAYOUT_TECH_FILE) -rd lef_files="$(TECH_LEF) $(SC_LEF_FILES)" \
	    -rd cell_gds_files="$(CELL_GDS_FILES)" > $(3) 2>&1; then \
	    tail -n 20 $(3); rm -f $(2); echo "FAILED: GDS merge, log in $(3)"; exit 1; \
	fi; \
	grep -E '^(merge|FAIL)' $(3); \
	echo "GDS merge took $$(( $$(date +%s) - start )) s"
