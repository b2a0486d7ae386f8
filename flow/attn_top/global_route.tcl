# Top global route

set input_stage 4_1_cts
set clock_tree_built 1
source $::env(FLOW_DIR)/open_stage.tcl
source $::env(FLOW_DIR)/sram_clock.tcl
set reports $::env(REPORTS_DIR)

# Route on the gcell grid
# The router stops with an error if any overflow is left.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
set stage 5_1_grt_before_repair
source $::env(FLOW_DIR)/report_timing.tcl

# Repair timing on the routed wires
# Slew and load were repaired on the placement. Here repair_design would also
# buffer thousands of long nets over the tiles for sharper edges, which no
# limit asks for, so the limits are only reported. Hold repair aims a little
# past zero, because flat timing across the tiles reads hold a few ps worse
# than the tile's view.
global_route -start_incremental
set before [instance_names]
repair_timing -setup -skip_buffer_removal {*}[setup_margin_option]
count_new $before "setup repair"
set before [instance_names]
source $::env(FLOW_DIR)/route_hold_lead.tcl
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
count_new $before "hold repair"

detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# Mend the slew that hold repair breaks
# A weak hold delay cell at a tile's result pin drove the long wire to the
# collector and reached 0.48 ns at sign-off. Each net over a fifth below the
# slew limit gets a repeater halfway from its driver to its loads. With a
# tenth, a net from a tile's result pin came out at 321 ps at sign-off, and a
# buffer beside the driver, in place of the repeater, left 0.35 ns on a wire
# that long. repair_design would also
# rebuffer thousands of nets into the tiles, which overflowed the router.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}
set dbu [$block getDbUnitsPerMicron]
set_max_transition $::env(SLEW_MEND_LIMIT) [current_design]
set violators [slew_violators]
set_max_transition $::env(SLEW_LIMIT) [current_design]
global_route -start_incremental
set mended {}
foreach pin $violators {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getName] in $mended || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set load_x 0.0
    set load_y 0.0
    set loads 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isOutputSignal]} {
            set driver [list $x $y]
        } else {
            set load_x [expr {$load_x + $x}]
            set load_y [expr {$load_y + $y}]
            incr loads
        }
    }
    if {$driver eq "" || $loads == 0} continue
    set x [expr {([lindex $driver 0] + $load_x / $loads) / 2.0 / $dbu}]
    set y [expr {([lindex $driver 1] + $load_y / $loads) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $::env(SLEW_BUFFER) -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
        -location [list $x $y]
    lappend mended [$net getName]
}
puts "slew: [llength $mended] nets over the limit got a repeater"
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_sram_clock "after global route"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt.limits.rpt

set stage 5_1_grt
write_guides $::env(RESULTS_DIR)/$stage.guide
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_COMMON)/save_stage.tcl
