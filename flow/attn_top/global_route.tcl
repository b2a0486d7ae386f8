# Top global route

set input_stage 4_1_cts
set clock_tree_built 1
source $::env(FLOW_DIR)/open_stage.tcl
source $::env(FLOW_DIR)/sram_clock.tcl
set reports $::env(REPORTS_DIR)

# Route on the gcell grid
# The router stops with an error if any overflow is left.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
set stage 5_1_grt_before_repair
source $::env(FLOW_DIR)/report_timing.tcl

# Repair timing on the routed wires
# Slew and load were repaired on the placement. Here repair_design would also
# buffer thousands of long nets over the tiles for sharper edges, which no
# limit asks for, so the limits are only reported. Hold repair aims a little
# past zero, because flat timing across the tiles reads hold a few ps worse
# than the tile's view.
global_route -start_incremental
set before [instance_names]
repair_timing -setup -skip_buffer_removal
count_new $before "setup repair"
set before [instance_names]
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
count_new $before "hold repair"
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_sram_clock "after global route"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt.limits.rpt

set stage 5_1_grt
write_guides $::env(RESULTS_DIR)/$stage.guide
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_COMMON)/save_stage.tcl
