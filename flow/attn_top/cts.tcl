# Top clock tree

set input_stage 3_4_detail
set clock_tree_built 0
source $::env(FLOW_DIR)/open_stage.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/sram_clock.tcl

# Take the SRAM clock pins off the clock
# They join the finished tree on an earlier branch.
foreach pin $sram_clock_pins {
    [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm $::env(SRAM_CLOCK_PIN)] disconnect
}

# Build the trunk, the taps and the trees below them
source $::env(FLOW_DIR)/clock_trunk.tcl

# Aim the SRAM clock at FF
# Hold at the SRAM inputs binds at FF. The SRAM branch is mostly wire, which
# the fast corner speeds up less than the cells of the tree, so its lead is
# set there and comes out larger at SS.
set hub_arrival [mean_arrival $hub_clock_pins FF]
set target [expr {$hub_arrival - $::env(SRAM_CLOCK_LEAD)}]
puts [format "clock: hub registers at %.1f ps at FF, SRAM clock pins wanted at %.1f ps" $hub_arrival $target]

# Find the ungated nets of the tree
# A candidate for the SRAM branch is a net that a tree buffer drives and
# that reaches the clk port through buffers alone, not through a clock gate.
proc ungated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ni $::env(CTS_BUFFERS)} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set tree_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(CTS_BUFFERS)} continue
    set output [$inst findITerm Y]
    if {![sta::is_clock [get_pins [$inst getName]/Y]] || ![ungated [$output getNet]]} continue
    lassign [$output getAvgXY] found x y
    lappend tree_nets [list [$output getNet] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [clock_arrival [get_pins [$inst getName]/Y] FF]]
}
puts "clock: [llength $tree_nets] ungated tree nets"

# Build the SRAM branch
# The clock pins lie at the outer ends of the macros, in the pin channels.
# Each channel gets a buffer on the hub's rows at its mouth, which drives
# the two clock pins in it, and one root buffer in the middle of the hub
# drives the four. The branch thus puts one load on the tree.
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_ROOT)] sram_clock_root_buffer]
set root_net [odb::dbNet_create $block sram_clock_root]
$root_net setSigType CLOCK
[$root findITerm Y] connect $root_net
set spine_y 0
foreach {west east} {k0 k1 k2 k3 v0 v1 v2 v3} {
    set west_box [[$block findInst u_sram_$west.u_macro] getBBox]
    set east_box [[$block findInst u_sram_$east.u_macro] getBBox]
    set x [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
    if {[string match k* $west]} {
        set y [expr {[$west_box yMin] - 2 * $row_height}]
    } else {
        set y [expr {[$west_box yMax] + $row_height}]
    }
    set spine_y [expr {$spine_y + $y / 4}]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$west$east]
    set branch [odb::dbNet_create $block sram_clock_$west$east]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $branch
    foreach name [list $west $east] {
        [[$block findInst u_sram_$name.u_macro] findITerm $::env(SRAM_CLOCK_PIN)] connect $branch
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
set hub_x [expr {([[[$block findInst u_sram_k1.u_macro] getBBox] xMax] + [[[$block findInst u_sram_k2.u_macro] getBBox] xMin]) / 2}]
$root setLocation $hub_x $spine_y
$root setPlacementStatus PLACED
detailed_placement
estimate_parasitics -placement

# Hang the SRAM branch on the tree
# The root's input goes to the tree net that brings the SRAM clock pins
# nearest to the target. Nets within reach are tried in the order of their
# own arrival plus the branch delay measured so far.
set nearby {}
foreach tree_net $tree_nets {
    lassign $tree_net net net_x net_y arrival
    if {abs($net_x - $hub_x / double($dbu)) + abs($net_y - $spine_y / double($dbu)) <= $::env(SRAM_CLOCK_REACH)} {
        lappend nearby [list $net $arrival]
    }
}
if {[llength $nearby] == 0} {
    error "no ungated tree net within $::env(SRAM_CLOCK_REACH) um of the hub"
}
set input [$root findITerm A]
set branch_delay $::env(SRAM_CLOCK_BRANCH_DELAY)
set best ""
set tried {}
for {set try 0} {$try < $::env(SRAM_CLOCK_TRIES)} {incr try} {
    set ranked {}
    foreach candidate $nearby {
        lassign $candidate net arrival
        if {$net in $tried} continue
        lappend ranked [list [expr {abs($arrival + $branch_delay - $target)}] $net $arrival]
    }
    if {[llength $ranked] == 0} break
    lassign [lindex [lsort -real -index 0 $ranked] 0] estimate net arrival
    lappend tried $net
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    set measured [mean_arrival $sram_clock_pins FF]
    set branch_delay [expr {$measured - $arrival}]
    set miss [expr {abs($measured - [mean_arrival $hub_clock_pins FF] + $::env(SRAM_CLOCK_LEAD))}]
    if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $net]
    }
}
$input disconnect
$input connect [lindex $best 1]
puts [format "clock: the SRAM branch hangs on %s, %.1f ps from the target" [[lindex $best 1] getName] [lindex $best 0]]

# Keep the branch as built, so that repair leaves its lead alone
set_dont_touch [get_cells sram_clock_*buffer*]
global_connect
detailed_placement
estimate_parasitics -placement

# Read the constraints again with the tree built
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/read_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_sram_clock "after the tree"
report_clock_skew > $::env(REPORTS_DIR)/4_1_cts.skew.rpt
report_cts -out_file $::env(REPORTS_DIR)/4_1_cts.cts.rpt

# Repair slew and load on the copied gates' inputs
# Each clock gate copy hangs its enable and test inputs on the original
# gate's nets, which then run across the columns, and no later stage repairs
# slew on estimated wires.
set before [instance_names]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -case_ports
count_new $before "slew repair"
detailed_placement
estimate_parasitics -placement

# Repair setup
# Hold waits for the global route. On estimated wires the tree's arrivals
# came out up to 70 ps off those on routed wires, and hold repaired here
# went largely to the wrong ends.
set before [instance_names]
repair_timing -setup -skip_buffer_removal {*}[setup_margin_option]
count_new $before "setup repair"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_sram_clock "after repair"

set stage 4_1_cts
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_COMMON)/save_stage.tcl
