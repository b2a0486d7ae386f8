# Top fill and final database

set input_stage 5_3_leakage
set clock_tree_built 1
source $::env(FLOW_DIR)/open_stage.tcl
source $::env(FLOW_DIR)/sram_clock.tcl

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
set stage 6_final
source $::env(FLOW_COMMON)/save_stage.tcl
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/$stage.v

# Time the layout on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/$stage.spef
read_spef $::env(RESULTS_DIR)/$stage.spef
report_sram_clock "on extracted wires"
source $::env(FLOW_DIR)/report_timing.tcl
report_clock_skew > $::env(REPORTS_DIR)/$stage.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/$stage.limits.rpt
