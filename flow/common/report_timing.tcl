# Report timing

# Take the stage's wires
# Placed stages estimate them from the placement. A stage that sets
# parasitics to global_routing estimates them from its routes, and one that
# sets it to kept has read or extracted its own.
if {![info exists parasitics]} {
    set parasitics placement
}
switch $parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    kept {}
    default { error "unknown parasitics '$parasitics'" }
}

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 20 -format end > $reports/$stage.endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/$stage.paths.rpt
report_design_area > $reports/$stage.area.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set failing [sta::endpoint_violation_count max]
puts [format "timing %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $stage $wns $tns $failing]

# Report hold
# Stages behind the clock tree also report the early paths of each corner.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/$stage.hold_paths.rpt
    set hold [sta::worst_slack -min]
    set hold_failing [sta::endpoint_violation_count min]
    puts [format "timing %s: hold %.1f ps, %d failing endpoints" $stage $hold $hold_failing]
}
