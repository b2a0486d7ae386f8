# Tile timing view of one corner

source $::env(FLOW_DIR)/settings.tcl
set corner $::env(VIEW_CORNER)

# Load one corner alone
# With several corners loaded, the written view takes the slow corner's clock
# to output at the fast one too.
foreach file $::env(VIEW_LIB_FILES) {
    read_liberty $file
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# Read the view constraints
# This copy of the SDC has no set_driving_cell, because the model would add
# that buffer's delay to every arc and the top already times its own driver.
# A routed stage has its tree, so the port delays count from its mean arrival.
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
if {$routed} {
    set ::clock_tree_built 1
}
source $::env(FLOW_COMMON)/read_constraints.tcl
source $::env(SET_RC_TCL)

# Take the wires of the stage
# A routed stage is extracted and its clock tree propagated. A placed stage
# has ideal clocks and estimated wires.
if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(VIEW_SPEF)
    read_spef $::env(VIEW_SPEF)
    puts "extracted $::env(VIEW_SPEF)"
} else {
    estimate_parasitics -placement
}

# Write the view
write_timing_model -library_name attn_tile_$corner $::env(VIEW_LIB)
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "timing view %s: %s, setup slack %.1f ps, hold slack %.1f ps" $corner $::env(VIEW_LIB) $setup $hold]
