# Top detailed placement

set input_stage 3_2_chains
set clock_tree_built 0
source $::env(FLOW_DIR)/open_stage.tcl
set_dont_use *_ASAP7_75t_SL

# Buffer the ports and repair slew and load
# A fifth of each limit is kept in hand, because no slew repair follows on
# the routes.
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -case_ports

set stage 3_3_repair
estimate_parasitics -placement
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_COMMON)/save_stage.tcl

# Legalize, then repair setup
# The long nets from the reset synchronizer at the west end to the P/dS
# handshake at the east end come out of slew repair with small buffers, and
# miss by about 70 ps until they are sized and rebuffered for delay. Repair
# removes no buffer here or later, because it took out the port buffer of
# presetn, and every port must keep one.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal
detailed_placement
optimize_mirroring
check_placement -verbose

set stage 3_4_detail
estimate_parasitics -placement
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_COMMON)/save_stage.tcl
write_verilog $::env(RESULTS_DIR)/$stage.v
source $::env(FLOW_COMMON)/checks.tcl
