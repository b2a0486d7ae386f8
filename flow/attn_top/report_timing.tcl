# Report timing at both corners

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 20 -format end > $reports/$stage.endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/$stage.paths.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/$stage.hold_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/$stage.hold_paths.rpt
report_design_area > $reports/$stage.area.rpt
foreach corner {SS FF} {
    puts [format "timing %s %s: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" $stage $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
