# Report timing

estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 20 -format end > $reports/$stage.endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/$stage.paths.rpt
report_design_area > $reports/$stage.area.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set failing [sta::endpoint_violation_count max]
puts [format "timing %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $stage $wns $tns $failing]
