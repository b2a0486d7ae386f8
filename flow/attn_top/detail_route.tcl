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

# Repair the last hold misses on the routed wires
# Where the settings give ROUTE_ECO_HOLD_MARGIN, in ps, hold is repaired
# again on the extracted wires. Every placed cell is locked, so only the new
# delay cells move, and only the nets whose pins changed, on either side of
# a new cell, are routed again.
proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    foreach term [$net getBTerms] {
        lappend pins [$term getName]
    }
    lsort $pins
}
if {$violations == 0 && [info exists ::env(ROUTE_ECO_HOLD_MARGIN)]} {
    source $::env(FLOW_DIR)/sram_clock.tcl
    set spef_file $::env(REPORTS_DIR)/5_2_route_eco.spef
    source $::env(FLOW_COMMON)/extract.tcl
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set nets_before [dict create]
    foreach net [$block getNets] {
        dict set nets_before [$net getName] [net_pins $net]
    }
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
    global_route -start_incremental
    set before [instance_names]
    source $::env(FLOW_DIR)/route_hold_lead.tcl
    unset_dont_use $::env(HOLD_DELAY_CELLS)
    repair_timing -hold -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    count_new $before "route hold repair"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set rerouted 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    global_route -end_incremental
    puts "route: $rerouted nets with new pins routed again"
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
    puts "route: $violations violations left after the hold repair"
}

set stage 5_2_route
source $::env(FLOW_COMMON)/save_stage.tcl
if {$violations != 0} {
    error "the detailed route left $violations violations (see $drc_report)"
}
