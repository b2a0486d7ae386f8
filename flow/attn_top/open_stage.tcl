# Open a stage at both corners

source $::env(FLOW_DIR)/settings.tcl
define_corners SS FF
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner SS $file
}
foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner FF $file
}
read_db $::env(RESULTS_DIR)/$input_stage.odb

# Read the constraints after the tree
# The port budgets count from the mean arrival at the port registers, which
# the constraints find only once they know that the tree is built.
set ::clock_tree_built $clock_tree_built
source $::env(FLOW_COMMON)/read_constraints.tcl
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(SET_RC_TCL)

# Run the tool layer's own setup for a stage, where it gives one
if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
    source $::env(STAGE_HOOK)
}
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Setup margin of the repairs after the tree
# SETUP_MARGIN, in ps, where a grade's settings give one
proc setup_margin_option {} {
    if {[info exists ::env(SETUP_MARGIN)] && $::env(SETUP_MARGIN) ne ""} {
        return [list -setup_margin $::env(SETUP_MARGIN)]
    }
    return {}
}
