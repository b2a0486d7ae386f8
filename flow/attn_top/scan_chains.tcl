# Top scan chains

set input_stage 3_1_gpl
set clock_tree_built 0
source $::env(FLOW_DIR)/open_stage.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add the spare cells
# With SPARE_CELLS set, the spares go in ahead of stitching, so that the
# spare flip-flops join the chains like any other.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} {
    source $::env(FLOW_COMMON)/spare_cells.tcl
}

# Centre of a cell, pin or port in um
proc centre {object} {
    global dbu
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Remove cells left driving nothing
# Stitching takes loads off the tie cells and port buffers that held the
# scan pins. Whatever then drives no load is removed, back along its inputs.
proc remove_unloaded {names} {
    global block
    set removed 0
    while {[llength $names] > 0} {
        set net [$block findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0} continue
        foreach driver $drivers {
            if {[llength [$driver getITerms]] > 4 || [[$driver getMaster] isSequential]} continue
            foreach iterm [$driver getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
                    lappend names [[$iterm getNet] getName]
                }
            }
            odb::dbInst_destroy $driver
            incr removed
        }
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $removed
}

# Output net of a flip-flop, made if the flip-flop has none
proc output_net {flop} {
    global block
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
        $output connect $net
    }
    return $net
}

# Sort the scan flip-flops by clock
# Synchronizer stages stay plain flip-flops and so join no chain.
set core_flops {}
set apb_flops {}
set core_cells [all_registers -cells -clock clk]
set apb_cells [all_registers -cells -clock pclk]
foreach cell $core_cells {
    set inst [$block findInst [get_full_name $cell]]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend core_flops $inst
}
foreach cell $apb_cells {
    set inst [$block findInst [get_full_name $cell]]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {$inst in $core_flops} {
        error "[$inst getName] is clocked by both clk and pclk"
    }
    lappend apb_flops $inst
}
set scan_total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_total
    }
}
if {$scan_total != [llength $core_flops] + [llength $apb_flops]} {
    error "$scan_total scan flip-flops, but [llength $core_flops] on clk and [llength $apb_flops] on pclk"
}

# Cut the clk flip-flops into sixteen segments
# The flip-flops are sorted from west to east into eight columns, one for
# each tile pair, and each column is split at its median height. Chain c
# takes the south half of column c and chain c + 8 the north half, so every
# segment lies on the side of its own tile. Segment sizes differ by one at
# most.
set count [llength $core_flops]
set located {}
foreach inst $core_flops {
    lappend located [list $inst {*}[centre $inst]]
}
set located [lsort -real -index 1 $located]
set segments [dict create]
set first 0
for {set column 0} {$column < 8} {incr column} {
    set south_size [expr {($count + 15 - $column) / 16}]
    set north_size [expr {($count + 15 - $column - 8) / 16}]
    set members [lsort -real -index 2 [lrange $located $first [expr {$first + $south_size + $north_size - 1}]]]
    dict set segments $column [lrange $members 0 [expr {$south_size - 1}]]
    dict set segments [expr {$column + 8}] [lrange $members $south_size end]
    incr first [expr {$south_size + $north_size}]
}

# Order a segment from the chain's input port
# Each step goes to the nearest flip-flop not yet in the chain.
proc order_segment {members start} {
    set ordered {}
    lassign $start x y
    while {[llength $members] > 0} {
        set best 0
        set best_distance Inf
        set index 0
        foreach member $members {
            set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set member [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend ordered [lindex $member 0]
        lassign [lrange $member 1 2] x y
    }
    return $ordered
}

# Stitch the chains
# Chain c runs from scan_in[c] through its segment into tile c, through the
# tile's four chains in order, and out of the tile's last chain to
# scan_out[c]. Chain 16 runs through the pclk flip-flops alone. Every SI pin
# moves from the flip-flop's own D net to the output of the element before.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains of attn_top, written by flow/attn_top/scan_chains.tcl after global placement"
puts $report "# chain position element"
set freed {}
set lengths {}
for {set chain 0} {$chain <= 16} {incr chain} {
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set output_net [$output_port getNet]
    if {$chain < 16} {
        set members [dict get $segments $chain]
    } else {
        set members {}
        foreach inst $apb_flops {
            lappend members [list $inst {*}[centre $inst]]
        }
    }
    set flops [order_segment $members [centre $input_port]]
    lappend lengths [llength $flops]

    set position 0
    puts $report "$chain $position [$input_port getName]"
    set previous [$input_port getNet]
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        lappend freed [[$scan_input getNet] getName]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $flop]
        puts $report "$chain [incr position] [$flop getName]"
    }

    # Free the output port from its tie
    foreach iterm [$output_net getITerms] {
        if {![$iterm isOutputSignal]} {
            error "[$output_net getName] of [$output_port getName] has loads"
        }
        set driver [$iterm getInst]
        foreach pin [$driver getITerms] {
            if {[$pin getNet] ne "NULL" && [$pin isInputSignal]} {
                lappend freed [[$pin getNet] getName]
            }
        }
        odb::dbInst_destroy $driver
    }

    if {$chain < 16} {
        set tile [$block findInst [format "u_tile_%02d" $chain]]
        for {set tile_chain 0} {$tile_chain < 4} {incr tile_chain} {
            set tile_input [$tile findITerm "scan_in\[$tile_chain\]"]
            lappend freed [[$tile_input getNet] getName]
            $tile_input disconnect
            $tile_input connect $previous
            set tile_output [$tile findITerm "scan_out\[$tile_chain\]"]
            set previous [$tile_output getNet]
            puts $report "$chain [incr position] [$tile getName]/scan_in\[$tile_chain\]"
            puts $report "$chain [incr position] [$tile getName]/scan_out\[$tile_chain\]"
        }
        # Drive the port from the tile's last chain
        set tile_output [$tile findITerm "scan_out\[3\]"]
        set unused [$tile_output getNet]
        $tile_output disconnect
        $tile_output connect $output_net
        if {[llength [$unused getITerms]] == 0 && [llength [$unused getBTerms]] == 0} {
            odb::dbNet_destroy $unused
        }
    } else {
        # Drive the port from the last pclk flip-flop
        $output_port disconnect
        if {[llength [$output_net getITerms]] == 0} {
            odb::dbNet_destroy $output_net
        }
        $output_port connect $previous
    }
    puts $report "$chain [incr position] [$output_port getName]"
}
close $report

set removed [remove_unloaded [lsort -unique $freed]]
puts [format "scan chains: 17 chains, clk segments of %d to %d flip-flops, %d pclk flip-flops, %d tie and port cells removed" \
    [tcl::mathfunc::min {*}[lrange $lengths 0 15]] [tcl::mathfunc::max {*}[lrange $lengths 0 15]] [lindex $lengths 16] $removed]

set stage 3_2_chains
source $::env(FLOW_COMMON)/save_stage.tcl
