# Top timing view of one corner

source $::env(FLOW_DIR)/settings.tcl
set corner $::env(VIEW_CORNER)
foreach file $::env(VIEW_LIB_FILES) {
    read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the constraints without port drivers
set ::env(SIGNOFF_MODE) views
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/read_constraints.tcl
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_DIR)/attn_top.spef

write_timing_model -library_name attn_top_$corner $::env(VIEWS_DIR)/attn_top_$corner.lib
puts "views: wrote attn_top_$corner.lib"
