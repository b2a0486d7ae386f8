# Tile global routing

set corners {ss ff}
set ::clock_tree_built 1
set input_stage 4_1_cts
source $::env(FLOW_COMMON)/open_stage.tcl
set_propagated_clock [all_clocks]
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route on the gcell grid
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_grt.congestion.rpt -verbose

# Repair on the routes
# Cells that repair adds or moves are routed again when the session ends.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental

set stage 5_1_grt
set parasitics global_routing
source $::env(FLOW_COMMON)/report_timing.tcl
source $::env(FLOW_COMMON)/report_cells.tcl
source $::env(FLOW_COMMON)/save_stage.tcl
source $::env(FLOW_COMMON)/checks.tcl
