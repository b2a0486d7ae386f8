# Spare ECO: routed database

source $::env(FLOW_DIR)/settings.tcl
read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $file
}
read_def $::env(ECO_DEF)

# Check the joined layout
# Every rule of the router counts here, with the open and dead ends of the
# joined wires, on the held wires and the new ones alike. The router's hook
# runs the check and writes the report, and without it the stage fails.
set drc_report $::env(REPORTS_DIR)/7_1_route_drc.rpt
file delete -force $drc_report
set hook [file join $::env(HOOKS_DIR) route_check.tcl]
if {![file exists $hook]} {
    error "the joined layout can't be checked: no hook $hook"
}
source $hook
set violations 0
set file [open $drc_report]
foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $file
puts "routing: $violations violations in the joined layout"
if {$violations != 0} {
    error "the joined layout has $violations violations (see $drc_report)"
}
write_db $::env(ECO_DB)
puts "saved [file rootname [file tail $::env(ECO_DB)]]"
