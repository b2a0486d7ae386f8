# Tile hand-off constraints

source $::env(FLOW_DIR)/settings.tcl
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# Resolve the functional mode on the built tree
# The port delays are written against the reference pin that the mean clock
# arrival picks, so the file stands alone.
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/read_constraints.tcl
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_SDC)
puts "timing constraints: $::env(VIEW_SDC), mode $::env(SIGNOFF_MODE)"
