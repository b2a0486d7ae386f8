# Top clock trunk and taps

set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set delay_master [$db findMaster $::env(CLOCK_DELAY_BUFFER)]
set trunk_step [expr {$::env(CLOCK_TRUNK_DISTANCE) * $dbu}]

# Place a clock buffer on a new net
proc clock_buffer {master name x y input} {
    global block
    set inst [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

# Run a clock wire with repeaters
# The wire goes up or down first, then along. Repeaters stand at equal
# spacing, at most the trunk distance apart, and the last buffer stands at
# the far end.
proc clock_wire {input from to name} {
    global trunk_step trunk_master
    lassign $from x0 y0
    lassign $to x1 y1
    set vertical [expr {abs($y1 - $y0)}]
    set length [expr {$vertical + abs($x1 - $x0)}]
    set segments [expr {max(1, int(ceil($length / double($trunk_step))))}]
    set net $input
    for {set segment 1} {$segment <= $segments} {incr segment} {
        set along [expr {$length * $segment / $segments}]
        if {$along <= $vertical} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}]
            set y $y1
        }
        set label [expr {$segment == $segments ? $name : "${name}_repeater_$segment"}]
        set net [clock_buffer $trunk_master $label $x $y $net]
    }
    return $net
}

# Move clock pins to another net
proc move_pins {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Sort the sinks of the core clock
# The SRAM clock pins are already off the net. The tile clock pins are the
# block pins, and clock gates are found by their master.
set tile_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        lappend tile_pins $iterm
    } elseif {[string match $::env(CLOCK_GATE_MASTERS) [$master getName]]} {
        lappend gate_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
puts "clock: [llength $tile_pins] tile pins, [llength $gate_pins] clock gates, [llength $register_pins] registers on clk"

# Find the tile columns
# The two tiles of a pair share a column. Each column keeps the x range of
# its tiles and the midpoint of their clock pins, which lies in the spine.
set columns [dict create]
foreach iterm $tile_pins {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set key [$box xMin]
    dict lappend columns $key [list $iterm $x $y [$box xMin] [$box xMax]]
}
set column_list {}
foreach key [lsort -integer [dict keys $columns]] {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach entry [dict get $columns $key] {
        lassign $entry iterm x y left right
        lappend pins $iterm
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    lappend column_list [dict create pins $pins x [expr {$sum_x / $count}] y [expr {$sum_y / $count}] \
        left $left right $right]
}
set spine_y 0
foreach column $column_list {
    set spine_y [expr {$spine_y + [dict get $column y] / [llength $column_list]}]
}

# Find the hub
# The hub is the widest gap between two columns, and the trunk ends in its
# middle on the spine.
set widest 0
for {set index 1} {$index < [llength $column_list]} {incr index} {
    set gap_left [dict get [lindex $column_list [expr {$index - 1}]] right]
    set gap_right [dict get [lindex $column_list $index] left]
    if {$gap_right - $gap_left > $widest} {
        set widest [expr {$gap_right - $gap_left}]
        set hub_left $gap_left
        set hub_right $gap_right
    }
}
set center_x [expr {($hub_left + $hub_right) / 2}]
puts [format "clock: %d columns, hub %.1f to %.1f um, spine at %.1f um" [llength $column_list] \
    [expr {$hub_left / double($dbu)}] [expr {$hub_right / double($dbu)}] [expr {$spine_y / double($dbu)}]]

# Run the trunk from the clock port to the hub
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set root_net [clock_buffer $trunk_master clock_root $port_x $port_y $clock_net]
set center_net [clock_wire $root_net [list $port_x $port_y] [list $center_x $spine_y] clock_center]

# Build the H-tree over the columns
# Each branch splits its columns in two halves and runs to the middle of
# each, so every column lies at the same depth and wire length. The last
# branch point drives the clock pins of its two pairs, 31 um to each side.
proc clock_branch {input x columns name} {
    global spine_y column_list
    if {[llength $columns] == 1} {
        set column [lindex $columns 0]
        lset column_list $column [dict replace [lindex $column_list $column] net $input]
        return
    }
    set half [expr {[llength $columns] / 2}]
    foreach part [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] side {w e} {
        set first [dict get [lindex $column_list [lindex $part 0]] x]
        set last [dict get [lindex $column_list [lindex $part end]] x]
        set middle [expr {($first + $last) / 2}]
        if {[llength $part] == 1} {
            clock_branch $input $x $part ${name}_$side
        } else {
            set net [clock_wire $input [list $x $spine_y] [list $middle $spine_y] ${name}_$side]
            clock_branch $net $middle $part ${name}_$side
        }
    }
}
set indices {}
for {set index 0} {$index < [llength $column_list]} {incr index} {
    lappend indices $index
}
clock_branch $center_net $center_x $indices clock_column

# Hang each tile pair on its column node
foreach column $column_list {
    move_pins [dict get $column pins] [dict get $column net]
}

# Sort the registers and clock gates into taps
# A sink within a column's x range belongs to that column, and any other to
# the hub.
proc tap_of {iterm} {
    global column_list
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    for {set index 0} {$index < [llength $column_list]} {incr index} {
        set column [lindex $column_list $index]
        if {$x >= [dict get $column left] && $x < [dict get $column right]} {
            return $index
        }
    }
    return hub
}
proc node_x {node} {
    global center_x column_list
    if {$node eq "hub"} {
        return $center_x
    }
    dict get [lindex $column_list $node] x
}
# Gates with a late enable
# A gate whose enable comes late, such as one behind a top input, takes
# CLOCK_GATE_LATE_MASTER, a cell with a shorter enable setup, before it is
# copied. Every pattern must match a gate.
set late_swapped [dict create]
proc swap_late_gate {gate} {
    global late_swapped
    if {![info exists ::env(CLOCK_GATE_LATE_INSTANCES)]} return
    foreach pattern $::env(CLOCK_GATE_LATE_INSTANCES) {
        if {[string match $pattern [$gate getName]]} {
            set master [[ord::get_db] findMaster $::env(CLOCK_GATE_LATE_MASTER)]
            if {$master eq "NULL"} {
                error "clock_trunk.tcl: no master $::env(CLOCK_GATE_LATE_MASTER)"
            }
            $gate swapMaster $master
            dict incr late_swapped $pattern
            return
        }
    }
}

set tap_registers [dict create]
foreach iterm $register_pins {
    dict lappend tap_registers [tap_of $iterm] $iterm
}

# Copy the clock gates for each node
# A gate whose registers spread over several nodes would drive a long tree
# of its own, and scan paths between the registers of two such gates would
# see the timer's pessimism on both trees. Each node that holds registers of
# a gate gets a copy of it instead, beside the node, with the same enable and
# test inputs, and the copies of one node share their clock path.
set copies 0
set split_gates {}
foreach iterm $gate_pins {
    set gate [$iterm getInst]
    swap_late_gate $gate
    set gated [[$gate findITerm $::env(CLOCK_GATE_OUTPUT)] getNet]
    set by_node [dict create]
    foreach sink [$gated getITerms] {
        if {[$sink isInputSignal]} {
            dict lappend by_node [tap_of $sink] $sink
        }
    }
    set nodes [lsort -command [list apply {{by_node a b} {
        expr {[llength [dict get $by_node $b]] - [llength [dict get $by_node $a]]}
    }} $by_node] [dict keys $by_node]]
    set name [$gate getName]
    foreach node $nodes {
        if {$node eq [lindex $nodes 0]} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] ${name}_copy_$node]
            foreach gate_pin [$gate getITerms] {
                set pin_name [[$gate_pin getMTerm] getName]
                if {$pin_name eq $::env(CLOCK_GATE_OUTPUT)} {
                    set net [odb::dbNet_create $block ${name}_clock_$node]
                    $net setSigType CLOCK
                    [$copy findITerm $pin_name] connect $net
                    move_pins [dict get $by_node $node] $net
                } elseif {[$gate_pin getNet] ne "NULL" && [$gate_pin isInputSignal]} {
                    [$copy findITerm $pin_name] connect [$gate_pin getNet]
                }
            }
            incr copies
        }
        $copy setLocation [expr {round([node_x $node])}] [expr {round($spine_y)}]
        $copy setPlacementStatus PLACED
        lappend split_gates [$copy findITerm $::env(CLOCK_GATE_INPUT)]
    }
}
if {[info exists ::env(CLOCK_GATE_LATE_INSTANCES)]} {
    foreach pattern $::env(CLOCK_GATE_LATE_INSTANCES) {
        if {![dict exists $late_swapped $pattern]} {
            error "clock_trunk.tcl: CLOCK_GATE_LATE_INSTANCES pattern $pattern matches no clock gate"
        }
        puts "clock: [dict get $late_swapped $pattern] gate $pattern made $::env(CLOCK_GATE_LATE_MASTER)"
    }
}
set gate_pins $split_gates
puts "clock: [llength $gate_pins] clock gates on the nodes, $copies of them copies"

# Give each node a delay line
# Taps and clock gates of one node hang on one line of delay buffers, each at
# the point that brings its registers to the target. Sinks of one node then
# share their clock path down to the line, which keeps the timer's pessimism
# off the paths between them.
set lines [dict create hub [list $center_net]]
for {set index 0} {$index < [llength $column_list]} {incr index} {
    dict set lines $index [list [dict get [lindex $column_list $index] net]]
}

# Give each tap its own buffer
# Each tap starts with one buffer on its node, whose net the tree builder
# fills.
set taps {}
dict for {node pins} $tap_registers {
    set net [clock_buffer $delay_master clock_tap_$node [node_x $node] $spine_y [lindex [dict get $lines $node] 0]]
    move_pins $pins $net
    set entry [[$block findInst clock_tap_${node}_buffer] findITerm A]
    lappend taps [dict create label "tap $node" group "tap $node" node $node point 0 net $net entry $entry \
        sinks [lmap iterm $pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
}

# Hang each clock gate on its node
# A gate drives a tree of its own below it.
foreach iterm $gate_pins {
    set node [tap_of $iterm]
    move_pins [list $iterm] [lindex [dict get $lines $node] 0]
    set inst [$iterm getInst]
    set gated [[$inst findITerm $::env(CLOCK_GATE_OUTPUT)] getNet]
    set sinks {}
    foreach sink [$gated getITerms] {
        if {[$sink isInputSignal]} {
            lappend sinks [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
        }
    }
    regexp {^[^.]+} [$inst getName] module
    lappend taps [dict create label [$inst getName] group "$module $node" node $node point 0 net $gated entry $iterm \
        sinks $sinks]
}

# Place the new buffers
detailed_placement
estimate_parasitics -placement

# Build the trees below the taps
# Every other clock gets its tree from its port.
set tree_nets {}
foreach tap $taps {
    lappend tree_nets [[dict get $tap net] getName]
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port ne "NULL" && [$port getNet] ne $clock_net} {
            lappend tree_nets [[$port getNet] getName]
        }
    }
}
set tree_options {}
if {[info exists ::env(HOOKS_DIR)] && [file exists $::env(HOOKS_DIR)/clock_tree.tcl]} {
    source $::env(HOOKS_DIR)/clock_tree.tcl
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the tile's insertion delay from its timing view
# The view gives the earliest and the latest path to the tile's registers
# for the slew at its clock pin. Their midpoint stands for the tile's
# registers.
proc tile_insertion {corner slew} {
    global tile_master_name tile_views
    set files [expr {$corner eq "SS" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
    set file [lsearch -inline -glob $files *$tile_master_name*]
    if {![dict exists $tile_views $file]} {
        set channel [open $file]
        dict set tile_views $file [read $channel]
        close $channel
    }
    set text [dict get $tile_views $file]
    set sum 0.0
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $type;\\s*cell_rise\\((\\w+)\\)\\s*\\x7b\\s*values\\(\"(\[^\"\]*)\"" $text -> template values]} {
            error "no $type in $file"
        }
        regexp "lu_table_template\\($template\\)\\s*\\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]*)\"" $text -> index
        set slews [split $index ,]
        set delays [split $values ,]
        set delay [lindex $delays end]
        for {set point 1} {$point < [llength $slews]} {incr point} {
            if {$slew <= [lindex $slews $point]} {
                set low [lindex $slews [expr {$point - 1}]]
                set high [lindex $slews $point]
                set share [expr {($slew - $low) / ($high - $low)}]
                set delay [expr {[lindex $delays [expr {$point - 1}]] * (1 - $share) + [lindex $delays $point] * $share}]
                break
            }
        }
        set sum [expr {$sum + $delay}]
    }
    expr {$sum / 2}
}
set tile_master_name [[[[lindex $tile_pins 0] getInst] getMaster] getName]
set tile_views [dict create]

# Mean arrival at the tiles' registers
proc tile_register_arrival {corner} {
    global tile_pins
    set sum 0.0
    foreach iterm $tile_pins {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max_rise]
        set sum [expr {$sum + [clock_arrival $pin $corner] + [tile_insertion $corner $slew]}]
    }
    expr {$sum / [llength $tile_pins]}
}

# Move a tap along its node's delay line
# The line grows by one buffer at a time where a tap needs more delay. A tap
# that needs less than its node gives moves up the H-tree instead.
proc move_tap {tap point} {
    global lines delay_master spine_y
    set node [dict get $tap node]
    set line [dict get $lines $node]
    while {[llength $line] <= $point} {
        set name clock_line_${node}_[llength $line]
        lappend line [clock_buffer $delay_master $name [node_x $node] $spine_y [lindex $line end]]
    }
    dict set lines $node $line
    set net [lindex $line [expr {max(0, $point)}]]
    for {set level $point} {$level < 0} {incr level} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [[[$iterm getInst] findITerm A] getNet]
                break
            }
        }
    }
    set entry [dict get $tap entry]
    $entry disconnect
    $entry connect $net
    dict replace $tap point $point
}

# Find the registers behind the data inputs
# Their hold counts from the mean arrival of all registers, so their taps
# lead the others a little. Only data and scan inputs count, because scan_en
# reaches the enable of every scan flip-flop.
set input_registers [dict create]
set leads [dict create]
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] in $::env(CLOCK_DATA_PINS)} {
        dict set input_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
foreach tap $taps {
    set lead 0
    foreach sink [dict get $tap sinks] {
        if {[dict exists $input_registers [get_full_name [get_cells -of_objects $sink]]]} {
            set lead $::env(CLOCK_INPUT_LEAD)
            break
        }
    }
    dict set leads [dict get $tap group] $lead
}
puts "clock: [dict size $input_registers] registers behind data inputs, in [llength [lsearch -all [dict values $leads] $::env(CLOCK_INPUT_LEAD)]] of [dict size $leads] tap groups"

# Balance the taps against the tiles
# Each round moves a tap by the mean of its errors at SS and FF, counted in
# delay buffers, and rounds toward zero so that taps settle. The tiles'
# registers come a little after those of the spine, because hold from the
# tiles to the collector binds harder than hold into the tiles. The gates of
# one unit on one node move together, because scan paths join their
# registers.
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    set groups [dict create]
    foreach tap $taps {
        dict lappend groups [dict get $tap group] {*}[dict get $tap sinks]
    }
    set moves [dict create]
    foreach corner {SS FF} unit $::env(CLOCK_DELAY_STEP) {
        set target [expr {[tile_register_arrival $corner] - $::env(CLOCK_TILE_LAG) * $unit / [lindex $::env(CLOCK_DELAY_STEP) 1]}]
        dict for {group sinks} $groups {
            set lead [expr {[dict get $leads $group] * $unit / [lindex $::env(CLOCK_DELAY_STEP) 1]}]
            dict lappend moves $group [expr {($target - $lead - [mean_arrival $sinks $corner]) / $unit}]
        }
    }
    set moved 0
    set updated {}
    foreach tap $taps {
        lassign [dict get $moves [dict get $tap group]] slow fast
        set point [expr {max(-$::env(CLOCK_UPSTREAM_STEPS), [dict get $tap point] + int(($slow + $fast) / 2))}]
        if {$point != [dict get $tap point]} {
            set tap [move_tap $tap $point]
            incr moved
        }
        lappend updated $tap
    }
    set taps $updated
    detailed_placement
    estimate_parasitics -placement
    puts [format "clock balance %d: tile registers at %.1f ps at SS and %.1f ps at FF, %d taps moved" \
        $round [tile_register_arrival SS] [tile_register_arrival FF] $moved]
    if {$moved == 0} break
}

# Report the taps
foreach corner {SS FF} {
    puts [format "clock taps %s: tile registers %.1f ps" $corner [tile_register_arrival $corner]]
    foreach tap $taps {
        puts [format "clock taps %s: %s on node %s after %d delay buffers, %.1f ps over %d sinks" $corner \
            [dict get $tap label] [dict get $tap node] [dict get $tap point] [mean_arrival [dict get $tap sinks] $corner] \
            [llength [dict get $tap sinks]]]
    }
}

# Keep the trunk, lines and taps as balanced
set_dont_touch [get_cells clock_*_buffer]
