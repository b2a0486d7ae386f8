# Top ECO: cells, scan and clock

source $::env(FLOW_DIR)/settings.tcl
define_corners SS FF
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner SS $file
}
foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner FF $file
}
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/read_constraints.tcl
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
    source $::env(STAGE_HOOK)
}
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)

proc fail {message} {
    puts "FAILED: $message"
    exit 1
}

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        fail "no master $name"
    }
    return $master
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc find_term {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        fail "no pin $pin on [$inst getName]"
    }
    return $term
}

# Nets that the patch names, made where they are new
set new_nets {}
proc patch_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        lappend ::new_nets $name
    }
    return $net
}

# Create the cells
# Every pin of a new cell is connected now; where it goes comes later.
set changed_nets {}
proc connect {inst pin net_name} {
    set term [find_term $inst $pin]
    set old [$term getNet]
    if {$old ne "NULL"} {
        lappend ::changed_nets [$old getName]
        $term disconnect
    }
    set net [patch_net $net_name]
    $term connect $net
    lappend ::changed_nets $net_name
}

set added {}
foreach register [dict get $patch registers] {
    set inst [odb::dbInst_create $block [find_master [dict get $register master]] [dict get $register name]]
    lappend added $inst
    dict for {pin net} [dict get $register pins] {
        connect $inst $pin $net
    }
}
foreach cell [dict get $patch cells] {
    set inst [odb::dbInst_create $block [find_master [dict get $cell master]] [dict get $cell name]]
    lappend added $inst
    dict for {pin net} [dict get $cell pins] {
        connect $inst $pin $net
    }
}
foreach buffer [dict get $patch port_buffers] {
    set inst [odb::dbInst_create $block [find_master [dict get $buffer master]] [dict get $buffer name]]
    lappend added $inst
    set port [$block findBTerm [dict get $buffer port]]
    if {$port eq "NULL"} {
        fail "no port [dict get $buffer port]"
    }
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block [dict get $buffer port]]
        $port connect $port_net
    }
    connect $inst A [$port_net getName]
    connect $inst Y [dict get $buffer net]
}

# Move the changed register inputs to their new drivers
foreach rewire [dict get $patch rewires] {
    set term [find_term [find_inst [dict get $rewire instance]] [dict get $rewire pin]]
    if {[[$term getNet] getName] ne [dict get $rewire old_net]} {
        fail "[dict get $rewire instance]/[dict get $rewire pin] is not on [dict get $rewire old_net]"
    }
    connect [$term getInst] [dict get $rewire pin] [dict get $rewire net]
}

# Stitch each new register into the pclk chain
# It goes behind the flip-flop that ECO_SCAN_AFTER names, takes that
# flip-flop's clock leaf and scan enable, and hands its output to the next
# flip-flop's scan input.
set after [find_inst $::env(ECO_SCAN_AFTER)]
set chains [open $::env(ECO_START_CHAINS)]
set chain_lines [split [string trimright [read $chains] \n] \n]
close $chains
set successor ""
set chain_id ""
foreach line $chain_lines {
    if {[string match #* $line]} continue
    lassign $line chain position element
    if {[string map {\\ ""} $element] eq $::env(ECO_SCAN_AFTER)} {
        set chain_id $chain
        set after_position $position
    } elseif {$chain_id ne "" && $chain eq $chain_id && $position == $after_position + 1} {
        set successor [string map {\\ ""} $element]
    }
}
if {$successor eq ""} {
    fail "$::env(ECO_SCAN_AFTER) has no successor in $::env(ECO_START_CHAINS)"
}
set next [find_inst $successor]
foreach register [dict get $patch registers] {
    set inst [find_inst [dict get $register name]]
    set scan_net [[find_term $next SI] getNet]
    connect $inst SI [$scan_net getName]
    connect $next SI [[[find_term $inst QN] getNet] getName]
    connect $inst SE [[[find_term $next SE] getNet] getName]
    connect $inst CLK [[[find_term $after CLK] getNet] getName]
    puts "scan chains: [dict get $register name] joins chain $chain_id after $::env(ECO_SCAN_AFTER),\
        clock [[[find_term $inst CLK] getNet] getName], scan enable [[[find_term $inst SE] getNet] getName]"
}

# Write the new chain order
# Lines keep their own spelling, and only the positions behind the new
# registers move.
set chains [open $::env(ECO_CHAINS) w]
foreach line $chain_lines {
    if {[string match #* $line] || ![regexp {^(\S+) (\S+) (.*)$} $line -> chain position element]} {
        puts $chains $line
        continue
    }
    if {$chain eq $chain_id && $position > $after_position} {
        incr position [llength [dict get $patch registers]]
    }
    puts $chains "$chain $position $element"
    if {$chain eq $chain_id && $position == $after_position} {
        set offset 0
        foreach register [dict get $patch registers] {
            set name [string map {[ \\[ ] \\]} [dict get $register name]]
            puts $chains "$chain [expr {$after_position + [incr offset]}] $name"
        }
    }
}
close $chains

# Index the rows
# Each row keeps the spans of its placed cells. Fill and decap cells count
# as free sites, since they hold no logic and are put back at the end.
set fill_pattern "^([join $::env(FILL_CELLS) |])$"
set rows [$block getRows]
set first_row [lindex $rows 0]
set row_height [[$first_row getSite] getHeight]
set row_bottom [[$first_row getBBox] yMin]
foreach row $rows {
    set row_bottom [expr {min($row_bottom, [[$row getBBox] yMin])}]
}
array set row_of {}
foreach row $rows {
    set row_of([expr {([[$row getBBox] yMin] - $row_bottom) / $row_height}]) $row
}
array set spans {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set fill [regexp $fill_pattern [[$inst getMaster] getName]]
    for {set index [expr {([$box yMin] - $row_bottom) / $row_height}]} \
            {$index * $row_height + $row_bottom < [$box yMax]} {incr index} {
        lappend spans($index) [list [$box xMin] [$box xMax] $fill $inst]
    }
}

# Count the low wires as busy
# A new cell must not stand under a wire of another net on the pin layer,
# its cuts or the layer above, or that net would have to move.
set busy_layers {M1 V1 M2}
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
set wire_spans 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set boxes {}
            foreach via_box [$via getBoxes] {
                lappend boxes [list [[$via_box getTechLayer] getName] [expr {$x + [$via_box xMin]}] \
                    [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
            }
        } else {
            set boxes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            if {$layer ni $busy_layers} continue
            for {set index [expr {($y0 - $row_bottom) / $row_height}]} \
                    {$index * $row_height + $row_bottom < $y1} {incr index} {
                lappend spans($index) [list $x0 $x1 0 wire]
                incr wire_spans
            }
        }
    }
}
puts "placed: $wire_spans wire shapes on [join $busy_layers {, }] count as busy"

# Find the nearest free sites for a cell
# Rows are searched outward from the target, and a position counts only if
# every cell under it is fill.
proc free_place {width x y} {
    set site_width [[$::first_row getSite] getWidth]
    set target_index [expr {int(round(($y - $::row_bottom) / double($::row_height)))}]
    set best {}
    set best_cost inf
    for {set step 0} {$step < 200} {incr step} {
        if {$step * $::row_height > $best_cost} break
        foreach index [lsort -unique [list [expr {$target_index - $step}] [expr {$target_index + $step}]]] {
            if {![info exists ::row_of($index)]} continue
            set row $::row_of($index)
            set box [$row getBBox]
            set row_y [$box yMin]
            set busy {}
            if {[info exists ::spans($index)]} {
                foreach span $::spans($index) {
                    if {![lindex $span 2]} {
                        lappend busy [lrange $span 0 1]
                    }
                }
            }
            set busy [lsort -integer -index 0 $busy]
            set start [$box xMin]
            foreach gap [concat $busy [list [list [$box xMax] [$box xMax]]]] {
                lassign $gap low high
                set padding [expr {$::env(ECO_PADDING_SITES) * $site_width}]
                set origin [$box xMin]
                set lowest [expr {$origin + (($start + $padding - $origin + $site_width - 1) / $site_width) * $site_width}]
                set highest [expr {$origin + (($low - $width - $padding - $origin) / $site_width) * $site_width}]
                if {$highest >= $lowest} {
                    set position [expr {$origin + (($x - $width / 2 - $origin) / $site_width) * $site_width}]
                    set position [expr {max($lowest, min($position, $highest))}]
                    set cost [expr {abs($position + $width / 2 - $x) + abs($row_y - $y)}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $index $position]
                    }
                }
                set start [expr {max($start, $high)}]
            }
        }
    }
    if {$best eq {}} {
        fail "no free sites for a cell of width $width near ($x, $y)"
    }
    return $best
}

# Place a new cell on free sites and take out the fill under it
set removed_fill 0
proc place_cell {inst x y} {
    set width [[$inst getMaster] getWidth]
    lassign [free_place $width $x $y] index position
    set row $::row_of($index)
    set kept {}
    foreach span $::spans($index) {
        lassign $span low high fill other
        if {$fill && $low < $position + $width && $high > $position} {
            odb::dbInst_destroy $other
            incr ::removed_fill
        } else {
            lappend kept $span
        }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $position [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend kept [list $position [expr {$position + $width}] 0 $inst]
    set ::spans($index) $kept
}

# Target of a new cell
# The mean place of the placed cells that share its nets, leaving out clock,
# scan enable and other wide nets.
proc target_of {inst} {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} continue
            set box [$cell getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {$xs eq {}} {
        fail "[$inst getName] shares no net with a placed cell"
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

foreach inst $added {
    lassign [target_of $inst] x y
    place_cell $inst $x $y
    set box [$inst getBBox]
    set micron [$block getDbUnitsPerMicron]
    puts [format "placed %s (%s) at %.3f %.3f, target %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
        [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}
puts "placed: [llength $added] cells on free sites, $removed_fill fill cells taken out"
global_connect

# Take out the wires of the changed nets
# Every other net keeps its wires. The changed nets are routed in a scratch
# session of their own, around the wires of the rest held as obstructions.
set changed_nets [lsort -unique $changed_nets]
set destroyed 0
foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "routing: [llength $changed_nets] changed nets, [llength $new_nets] of them new, $destroyed wires taken out"
set file [open $::env(ECO_CHANGED_NETS) w]
puts $file [join $changed_nets \n]
close $file

set stage 7_0_edit
source $::env(FLOW_COMMON)/save_stage.tcl
