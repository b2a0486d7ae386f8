# Top ECO: route of the changed nets

source $::env(FLOW_DIR)/settings.tcl
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_db $::env(RESULTS_DIR)/7_0_edit.odb
if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
    source $::env(STAGE_HOOK)
}
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Read the changed nets
set file [open $::env(ECO_CHANGED_NETS)]
set changed [split [string trim [read $file]] \n]
close $file
array set is_changed {}
foreach name $changed {
    set is_changed($name) 1
}

# Window of the change
# The pins of every changed net, widened by the hold margin.
set margin [expr {int($::env(ECO_HOLD_MARGIN) * $micron)}]
set window {}
foreach name $changed {
    set net [$block findNet $name]
    foreach term [$net getITerms] {
        set box [[$term getInst] getBBox]
        lappend window [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend window [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
set xs {}
set ys {}
foreach {x0 y0 x1 y1} $window {
    lappend xs $x0 $x1
    lappend ys $y0 $y1
}
set window_x0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
set window_y0 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set window_x1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
set window_y1 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
puts [format "routing: window %.1f %.1f to %.1f %.1f um" [expr {$window_x0 / double($micron)}] \
    [expr {$window_y0 / double($micron)}] [expr {$window_x1 / double($micron)}] [expr {$window_y1 / double($micron)}]]

# Hold the wires of every other net near the change
# Their wires are marked fixed for this route alone, so the detailed router
# routes the changed nets around them and moves none of them.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists is_changed([$net getName])]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    if {[$box xMax] < $window_x0 || [$box xMin] > $window_x1 || [$box yMax] < $window_y0 || [$box yMin] > $window_y1} continue
    lappend held [list $net [$net getWireType]]
    $net setWireType FIXED
}
puts "routing: [llength $held] nets near the change held fixed"

# Route the changed nets
global_route
set drc_report $::env(REPORTS_DIR)/7_0_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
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
puts "routing: $violations violations left"
if {$violations != 0} {
    error "the detailed route left $violations violations (see $drc_report)"
}

# Give the held nets back their wire type
foreach entry $held {
    lassign $entry net type
    $net setWireType $type
}

# Fill the sites left free again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set stage 7_1_eco
source $::env(FLOW_COMMON)/save_stage.tcl
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/$stage.v
