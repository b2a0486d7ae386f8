# Top detailed route

set input_stage 5_1_grt
set clock_tree_built 1
source $::env(FLOW_DIR)/open_stage.tcl
read_guides $::env(RESULTS_DIR)/$input_stage.guide
set drc_report $::env(REPORTS_DIR)/5_2_route_drc.rpt

# Route on the tracks
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1

# Count the violations that the router left
set violations 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $file
}
puts "route: $violations violations left"

set stage 5_2_route
source $::env(FLOW_COMMON)/save_stage.tcl
if {$violations != 0} {
    error "the detailed route left $violations violations (see $drc_report)"
}
