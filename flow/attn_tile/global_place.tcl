# Tile global placement

set input_stage 2_3_scan
source $::env(FLOW_COMMON)/open_stage.tcl
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

set stage 3_1_gpl
source $::env(FLOW_COMMON)/report_timing.tcl
source $::env(FLOW_COMMON)/save_stage.tcl
source $::env(FLOW_COMMON)/checks.tcl
