# Top leakage recovery

set input_stage 5_2_route
set clock_tree_built 1
source $::env(FLOW_DIR)/open_stage.tcl

# Time the routed wires
set spef_file $::env(REPORTS_DIR)/5_3_leakage.spef
source $::env(FLOW_COMMON)/extract.tcl

# Raise the threshold voltage where slack allows
# The flow's constraints time the functional and scan paths together at the
# core clock's period, with the tiles and SRAMs as their timing views.
source $::env(FLOW_COMMON)/leakage.tcl

# Save the database
# Only masters changed, so the routes stand as they are.
set stage 5_3_leakage
source $::env(FLOW_COMMON)/save_stage.tcl
source $::env(FLOW_DIR)/report_timing.tcl
