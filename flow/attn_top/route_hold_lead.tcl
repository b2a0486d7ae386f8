# Input hold lead of the routed stages

# Where the settings give ROUTE_INPUT_HOLD_LEAD_PS, hold repair on the routes
# counts core input hold with that lead in place of FLOW_INPUT_HOLD_LEAD_PS.
# Placement, the clock tree and setup repair keep the flow's lead, since the
# layout tool's setup repair also weighs hold.
if {[info exists ::env(ROUTE_INPUT_HOLD_LEAD_PS)] && $::env(ROUTE_INPUT_HOLD_LEAD_PS) ne ""} {
    set ::env(FLOW_INPUT_HOLD_LEAD_PS) $::env(ROUTE_INPUT_HOLD_LEAD_PS)
    source $::env(FLOW_COMMON)/read_constraints.tcl
    set_propagated_clock [all_clocks]
    puts "route: core input hold counted with a lead of $::env(FLOW_INPUT_HOLD_LEAD_PS) ps"
}
