# Tile detailed routing

set corners {ss ff}
set ::clock_tree_built 1
set input_stage 5_1_grt
source $::env(FLOW_COMMON)/open_stage.tcl
set_propagated_clock [all_clocks]

# Route on the tracks
set violations_report $::env(REPORTS_DIR)/5_2_route.drc.rpt
detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $violations_report \
    -verbose 1

# Count the violations left
# The router leaves the report empty when nothing is left. A report that
# holds text but no violation that this count finds fails as well.
if {![file exists $violations_report]} {
    error "the router wrote no $violations_report"
}
set file [open $violations_report]
set text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
    error "cannot count the violations in $violations_report"
}
puts "routing 5_2_route: $violations violations"

# Save ahead of extraction
# Extraction drops the router's patches, so the stage is written first.
set stage 5_2_route
source $::env(FLOW_COMMON)/save_stage.tcl
if {$violations > 0} {
    error "detailed routing left $violations violations (see $violations_report)"
}

# Time the extracted wires
set spef_file $::env(REPORTS_DIR)/5_2_route.spef
source $::env(FLOW_COMMON)/extract.tcl
set parasitics kept
source $::env(FLOW_COMMON)/report_timing.tcl
source $::env(FLOW_COMMON)/report_cells.tcl
