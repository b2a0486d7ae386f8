# Tile leakage recovery

set corners {ss ff}
set ::clock_tree_built 1
set input_stage 5_2_route
source $::env(FLOW_COMMON)/open_stage.tcl
set_propagated_clock [all_clocks]

# Time the routed wires
set spef_file $::env(REPORTS_DIR)/5_3_leakage.spef
source $::env(FLOW_COMMON)/extract.tcl

# Raise the threshold voltage where slack allows
# The flow's constraints leave scan_en free, so both modes' paths are timed
# at the core clock's period.
source $::env(FLOW_COMMON)/leakage.tcl

# Save the database
# Only masters changed, so the routes stand as they are.
set stage 5_3_leakage
source $::env(FLOW_COMMON)/save_stage.tcl

# Report the stage
set parasitics kept
source $::env(FLOW_COMMON)/report_timing.tcl
source $::env(FLOW_COMMON)/report_cells.tcl
