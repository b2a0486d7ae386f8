# Tile final database

set corners {ss ff}
set ::clock_tree_built 1
set input_stage 5_4_fill
source $::env(FLOW_COMMON)/open_stage.tcl
set_propagated_clock [all_clocks]

# Save the final design
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
set stage 6_final
source $::env(FLOW_COMMON)/save_stage.tcl
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(RESULTS_DIR)/6_final.v

# Check the chains that the netlist carries
source $::env(FLOW_DIR)/trace_chains.tcl

# Time the extracted layout
set spef_file $::env(REPORTS_DIR)/6_final.spef
source $::env(FLOW_COMMON)/extract.tcl
set parasitics kept
source $::env(FLOW_COMMON)/report_timing.tcl
source $::env(FLOW_COMMON)/report_cells.tcl
report_clock_skew > $::env(REPORTS_DIR)/6_final.skew.rpt
source $::env(FLOW_COMMON)/checks.tcl
