# Tile fill

set input_stage 5_3_leakage
source $::env(FLOW_COMMON)/open_stage.tcl

# Fill every gap in the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set stage 5_4_fill
source $::env(FLOW_COMMON)/save_stage.tcl
