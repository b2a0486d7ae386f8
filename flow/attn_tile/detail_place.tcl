# Tile detailed placement

set input_stage 3_2_chains
source $::env(FLOW_COMMON)/open_stage.tcl
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Buffer the ports and repair slew and load
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

set stage 3_3_detail
source $::env(FLOW_COMMON)/report_timing.tcl
source $::env(FLOW_COMMON)/save_stage.tcl
write_verilog $::env(RESULTS_DIR)/$stage.v
source $::env(FLOW_COMMON)/checks.tcl
