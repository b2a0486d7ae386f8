# ECO top final database

set stage 7_final
source $::env(FLOW_DIR)/settings.tcl
define_corners SS FF
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner SS $file
}
foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner FF $file
}
read_db $::env(ECO_ROUTED_DB)
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/read_constraints.tcl
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
source $::env(FLOW_DIR)/sram_clock.tcl

# Save before extraction, which drops the router's patches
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

# Report the paths through the new cells at both corners
set new_pins [get_pins -quiet -of_objects [get_cells $::env(ECO_NEW_CELLS)]]
report_checks -through $new_pins -path_delay max -group_path_count 5 -fields {slew capacitance} \
    > $::env(REPORTS_DIR)/$stage.eco_paths.rpt
report_checks -through $new_pins -path_delay min -group_path_count 5 -fields {slew capacitance} \
    >> $::env(REPORTS_DIR)/$stage.eco_paths.rpt
foreach corner {SS FF} {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    set paths_setup [lindex [find_timing_paths -through $new_pins -path_delay max -corner $corner] 0]
    set paths_hold [lindex [find_timing_paths -through $new_pins -path_delay min -corner $corner] 0]
    puts [format "timing %s %s through the new cells: setup %.1f ps, hold %.1f ps" $stage $corner \
        [expr {[$paths_setup slack] * 1e12}] [expr {[$paths_hold slack] * 1e12}]]
}
