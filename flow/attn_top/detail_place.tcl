# Top detailed placement

set input_stage 3_1_gpl
source $::env(FLOW_COMMON)/open_stage.tcl
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use *_ASAP7_75t_SL

# Buffer the ports and repair slew and load
estimate_parasitics -placement
buffer_ports
repair_design

set stage 3_2_repair
source $::env(FLOW_COMMON)/report_timing.tcl
source $::env(FLOW_COMMON)/save_stage.tcl

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

set stage 3_3_detail
source $::env(FLOW_COMMON)/report_timing.tcl
source $::env(FLOW_COMMON)/save_stage.tcl
write_verilog $::env(RESULTS_DIR)/$stage.v
source $::env(FLOW_COMMON)/checks.tcl
