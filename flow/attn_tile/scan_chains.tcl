# Tile scan chains

set input_stage 3_1_gpl
source $::env(FLOW_COMMON)/open_stage.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# Add the spare cells
# With SPARE_CELLS set, the spares go in ahead of stitching, so that the
# spare flip-flops join the chains like any other.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} {
    source $::env(FLOW_COMMON)/spare_cells.tcl
}

# Find the scan flip-flops
set flops {}
foreach inst [$block getInsts] {
    if {![regexp $::env(SCAN_FLOP_PATTERN) [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count < $chains} {
    error "only $count scan flip-flops for $chains chains"
}

# Order each chain by location
# The flops are cut by x into one column a chain, with counts that differ by
# at most one. A chain runs down the west half of its column and back up the
# east half, so that both its ends lie near the pin edge. Each half is walked
# in slabs of SCAN_SLAB_HEIGHT, west to east and east to west by turns.
proc snake {flops slab direction} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int(floor($y / $slab))}]
        set step [expr {$direction eq "down" ? -$row : $row}]
        set across [expr {($step % 2 == 0) ? $x : -$x}]
        lappend keyed [list $step $across $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

set by_x [lsort -real -index 1 $flops]
set orders {}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    set column [lrange $by_x $first [expr {$first + $length - 1}]]
    incr first $length
    set half [expr {$length / 2}]
    set west [lrange $column 0 [expr {$half - 1}]]
    set east [lrange $column $half end]
    set ordered [concat [snake $west $::env(SCAN_SLAB_HEIGHT) down] [snake $east $::env(SCAN_SLAB_HEIGHT) up]]
    lappend orders [lmap flop $ordered {lindex $flop 0}]
}

# Stitch the chains
# ASAP7's scan flip-flop has only QN, so every stage inverts the shifted bit.
# The first SI hangs on scan_in, each later SI on the QN net before it, and
# the last QN drives scan_out in place of the RTL's constant.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
        $pin connect $net
    }
    return $net
}

set removed 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [port_net $block "$::env(SCAN_IN_PORT)\[$chain\]"]
    foreach inst [lindex $orders $chain] {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $net
        set net [output_net $block $inst]
    }

    # Drop the constant behind scan_out
    set bterm [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    set old_net [$bterm getNet]
    $bterm connect $net
    if {$old_net ne "NULL"} {
        set drivers {}
        foreach pin [$old_net getITerms] {
            if {![$pin isOutputSignal]} {
                error "[$old_net getName] feeds [[$pin getInst] getName] as well as the port"
            }
            lappend drivers [$pin getInst]
        }
        foreach driver $drivers {
            odb::dbInst_destroy $driver
            incr removed
        }
        odb::dbNet_destroy $old_net
    }
}

# Trace every chain from its port
# Each net on a chain must feed exactly one SI, and every scan flip-flop must
# be passed once.
set seen [dict create]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"] getNet]
    set out_bterm [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    set length 0
    while {1} {
        set scan_pins {}
        foreach pin [$net getITerms] {
            if {[[$pin getMTerm] getName] eq "SI"} {
                lappend scan_pins $pin
            }
        }
        if {[llength $scan_pins] == 0} break
        if {[llength $scan_pins] > 1} {
            error "chain $chain: net [$net getName] feeds [llength $scan_pins] SI pins"
        }
        set inst [[lindex $scan_pins 0] getInst]
        set name [$inst getName]
        if {[dict exists $seen $name]} {
            error "chain $chain passes $name twice"
        }
        dict set seen $name $chain
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {[lsearch -exact [$net getBTerms] $out_bterm] < 0} {
        error "chain $chain does not end on [$out_bterm getName]"
    }
    lappend lengths $length
}
set missing 0
foreach flop $flops {
    if {![dict exists $seen [[lindex $flop 0] getName]]} {
        incr missing
    }
}
if {$missing > 0 || [dict size $seen] != $count} {
    error "$missing of $count scan flip-flops are on no chain"
}

# Write the chain order
# One line a flip-flop, from scan_in to scan_out. The scan shift simulation
# reads it.
set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "chain\tposition\tinstance"
for {set chain 0} {$chain < $chains} {incr chain} {
    set position 0
    foreach inst [lindex $orders $chain] {
        puts $file "$chain\t$position\t[$inst getName]"
        incr position
    }
}
close $file

# Measure the chain wires
set length_um 0.0
foreach order $orders {
    for {set index 1} {$index < [llength $order]} {incr index} {
        set a [[lindex $order [expr {$index - 1}]] getBBox]
        set b [[lindex $order $index] getBBox]
        set length_um [expr {$length_um + (abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / double($micron)}]
    }
}
puts [format "scan chains: %d chains of %s flip-flops, %d passed once each, %.0f um between flops, %d tie buffers removed" \
    $chains [join $lengths /] [dict size $seen] $length_um $removed]

set stage 3_2_chains
source $::env(FLOW_COMMON)/save_stage.tcl
