# Top global placement

set input_stage 2_3_scan
set clock_tree_built 0
source $::env(FLOW_DIR)/open_stage.tcl

# Keep SLVT for the timing repair after the clock tree
set_dont_use *_ASAP7_75t_SL

global_placement -timing_driven -density $::env(PLACE_DENSITY)

set stage 3_1_gpl
estimate_parasitics -placement
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_COMMON)/save_stage.tcl
source $::env(FLOW_COMMON)/checks.tcl
