# Tile clock tree

set corners {ss ff}
set input_stage 3_3_detail
source $::env(FLOW_COMMON)/open_stage.tcl
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Estimate clock wires on M5
# The platform's clock value of 51 ohm/um is nearly three times M5's, and
# it makes the tree builder pile up buffers.
set_wire_rc -clock -layer M5

# Build the tree
# The hook adds the skew bound where the tree builder takes one.
estimate_parasitics -placement
set tree_options {}
source_hook clock_tree
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    {*}$tree_options

# Read the constraints again
# The port budgets count from the mean clock arrival, which exists only once
# the tree is built.
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/read_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/4_1_cts.skew.rpt

# Repair setup and hold at both corners
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)

# Legalize
detailed_placement
check_placement -verbose

set stage 4_1_cts
source $::env(FLOW_COMMON)/report_timing.tcl
source $::env(FLOW_COMMON)/report_cells.tcl
source $::env(FLOW_COMMON)/save_stage.tcl
source $::env(FLOW_COMMON)/checks.tcl
