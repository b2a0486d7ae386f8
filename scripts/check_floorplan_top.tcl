# Top floorplan check

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Print one result
proc result {name passed text} {
    global failures
    if {$passed} {
        puts "check: PASS $name: $text"
    } else {
        puts "check: FAIL $name: $text"
        incr failures
    }
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Find the tiles and SRAMs
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_tile_([0-9]{2})$} $name -> number]} {
        dict set tiles [scan $number %d] $inst
    } elseif {[regexp {^u_sram_([kv][0-3])[./]u_macro$} $name -> slot]} {
        dict set srams $slot $inst
    }
}
result instances [expr {[dict size $tiles] == 16 && [dict size $srams] == 8}] \
    "[dict size $tiles] tiles and [dict size $srams] SRAMs"

# Outline
# The block is about twice as wide as tall.
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
result aspect_ratio [expr {$aspect >= 1.8 && $aspect <= 2.2}] \
    [format "die %.3f x %.3f um, width over height %.2f (1.8 to 2.2)" [microns [$die dx]] [microns [$die dy]] $aspect]

# Region utilization
# The top's standard cells and the SRAMs over the core less the tile
# footprints must come to the specification's 52%, within two points.
set cell_area 0.0
set sram_area 0.0
set tile_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        if {[string match u_tile_* [$inst getName]]} {
            set tile_area [expr {$tile_area + $area}]
        } else {
            set sram_area [expr {$sram_area + $area}]
        }
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set region [expr {[microns [$core dx]] * [microns [$core dy]] - $tile_area}]
set utilization [expr {100 * ($cell_area + $sram_area) / $region}]
result region_utilization [expr {abs($utilization - 52) <= 2}] \
    [format "%.1f%% (cells %.0f um2, SRAMs %.0f um2, region %.0f um2; 50 to 54%%)" \
        $utilization $cell_area $sram_area $region]

# Tile array
# Tile c stands in column c of the south row (R0) and tile c + 8 above it
# (MX), with columns 0 to 3 west of the hub and 4 to 7 east of it.
set ok 1
set text "two rows of eight, columns in order"
for {set column 0} {$column < 8} {incr column} {
    set south [dict get $tiles $column]
    set north [dict get $tiles [expr {$column + 8}]]
    set south_box [$south getBBox]
    set north_box [$north getBBox]
    if {[$south getOrient] ne "R0" || [$north getOrient] ne "MX"} {
        set ok 0
        set text "u_tile_[format %02d $column] is [$south getOrient] and its north neighbour [$north getOrient]"
    }
    if {[$south_box xMin] != [$north_box xMin] || [$south_box yMax] > [$north_box yMin]} {
        set ok 0
        set text "u_tile_[format %02d $column] and u_tile_[format %02d [expr {$column + 8}]] do not share a column"
    }
    if {$column > 0} {
        set west [[dict get $tiles [expr {$column - 1}]] getBBox]
        if {[$west xMax] > [$south_box xMin]} {
            set ok 0
            set text "u_tile_[format %02d $column] is not east of its west neighbour"
        }
    }
}
result tile_array $ok $text

# Channels between tiles
# Every gap between neighbouring tiles of a row, and the spine between the
# rows, is at most 12 um. The hub between columns 3 and 4 is no channel.
set widest 0.0
set widest_name ""
foreach row {0 8} {
    for {set column 1} {$column < 8} {incr column} {
        if {$column == 4} continue
        set west [[dict get $tiles [expr {$row + $column - 1}]] getBBox]
        set east [[dict get $tiles [expr {$row + $column}]] getBBox]
        set gap [microns [expr {[$east xMin] - [$west xMax]}]]
        if {$gap > $widest} {
            set widest $gap
            set widest_name "u_tile_[format %02d [expr {$row + $column - 1}]] to u_tile_[format %02d [expr {$row + $column}]]"
        }
    }
}
set spine 0.0
for {set column 0} {$column < 8} {incr column} {
    set south [[dict get $tiles $column] getBBox]
    set north [[dict get $tiles [expr {$column + 8}]] getBBox]
    set spine [expr {max($spine, [microns [expr {[$north yMin] - [$south yMax]}]])}]
}
result channels [expr {$widest <= 12.0 && $spine <= 12.0}] \
    [format "widest gap in a row %.3f um%s, spine %.3f um (12 um at most)" $widest \
        [expr {$widest_name eq "" ? "" : " ($widest_name)"}] $spine]

# SRAM orientations and pin edges
# The SRAM pins lie on the left edge of the macro, which MY and R180 turn to
# the right. Each pair faces its pins into a channel of about 6 um, K north
# of the spine, V south of it with its read data towards the spine.
set expected {k0 MY k1 R0 k2 MY k3 R0 v0 R180 v1 MX v2 R180 v3 MX}
set ok 1
set text ""
dict for {slot orient} $expected {
    set inst [dict get $srams $slot]
    if {[$inst getOrient] ne $orient} {
        set ok 0
        append text "$slot is [$inst getOrient], not $orient; "
    }
}
set spine_y [expr {([[[dict get $tiles 0] getBBox] yMax] + [[[dict get $tiles 8] getBBox] yMin]) / 2}]
foreach group {k v} {
    foreach {west east} {0 1 2 3} {
        set west_box [[dict get $srams $group$west] getBBox]
        set east_box [[dict get $srams $group$east] getBBox]
        set channel [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
        if {$channel < 5.0 || $channel > 7.0} {
            set ok 0
            append text [format "%s%s-%s channel %.3f um; " $group $west $east $channel]
        }
        set above [expr {[$west_box yMin] > $spine_y}]
        if {$above != ($group eq "k")} {
            set ok 0
            append text "$group$west is on the wrong side of the spine; "
        }
    }
}
result sram_orientation $ok [expr {$ok ? "pairs face their channels, K north and V south" : $text}]

# Keep-outs
# No standard cell may stand in an SRAM channel.
set channel_boxes {}
foreach group {k v} {
    foreach {west east} {0 1 2 3} {
        set west_box [[dict get $srams $group$west] getBBox]
        set east_box [[dict get $srams $group$east] getBBox]
        lappend channel_boxes [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach channel $channel_boxes {
        lassign $channel x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            incr intruders
        }
    }
}
result channel_keepout [expr {$intruders == 0}] "$intruders cells in the SRAM channels"

# Pin sides
# Clock, resets, APB, load and scan on the west edge, P/dS and the interrupt
# on the east, writeback in on the middle half of the south edge and out on
# the middle half of the north edge. A pin's centre lies within 1 um of its
# edge.
set die_width [$die dx]
set misplaced {}
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set wrong_layer {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend misplaced "$name (unplaced)"
        continue
    }
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] ni $signal_layers} {
                lappend wrong_layer $name
            }
        }
    }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set near $dbu
    if {[regexp {^(m_axis_pds_|irq_done)} $name]} {
        set good [expr {$x >= [$die xMax] - $near}]
    } elseif {[regexp {^wb_s_} $name]} {
        set good [expr {$y <= [$die yMin] + $near && $x >= $die_width / 4 && $x <= 3 * $die_width / 4}]
    } elseif {[regexp {^wb_n_} $name]} {
        set good [expr {$y >= [$die yMax] - $near && $x >= $die_width / 4 && $x <= 3 * $die_width / 4}]
    } else {
        set good [expr {$x <= [$die xMin] + $near}]
    }
    if {!$good} {
        lappend misplaced $name
    }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] == 0 ? "every port on its edge" : "[llength $misplaced] off their edge, such as [lrange $misplaced 0 4]"}]

# Routing layers
# Signals use M1 to M7. M8 and M9 carry only the power mesh, which must
# exist on both for VDD and VSS.
set signal_wires {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getName] ni $signal_layers} {
            lappend signal_wires [$net getName]
            break
        }
    }
}
set mesh {}
foreach net_name {VDD VSS} {
    set layers {}
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    dict set layers [[$shape getTechLayer] getName] 1
                }
            }
        }
    }
    if {![dict exists $layers M8] || ![dict exists $layers M9]} {
        lappend mesh $net_name
    }
}
result routing_layers [expr {[llength $signal_wires] == 0 && [llength $wrong_layer] == 0 && [llength $mesh] == 0}] \
    "[llength $signal_wires] signal nets and [llength $wrong_layer] pins above M7, [llength $mesh] supplies without M8 and M9 straps"

# Scan flip-flops
# Every flip-flop but the stages of the synchronizers is a scan flip-flop.
proc synchronizer_stage {name} {
    foreach pattern $::env(SCAN_EXEMPT_INSTANCES) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
        lappend scan_flops $inst
    } elseif {[string match DFF* $master_name] && ![synchronizer_stage [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
result scan_flops [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
    "[llength $scan_flops] scan flip-flops, [llength $plain] plain ones outside the synchronizers"

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return ""
}

# Scan elements that a net feeds, through buffers and inverters
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[$master isBlock] && [string match {scan_in*} $pin]} {
                lappend found [list tile $iterm]
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Trace the scan chains
# Chain c (0 to 15) runs from scan_in[c] through clk flip-flops and the four
# chains of u_tile_c, in order, to scan_out[c]. Chain 16 holds the pclk
# flip-flops alone. Every scan flip-flop lies on exactly one chain, and the
# sixteen clk segments differ in length by one at most.
set faults {}
set seen [dict create]
set segment_lengths {}
for {set chain 0} {$chain <= 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set tile_chains {}
    set ended 0
    set want_clock [expr {$chain < 16 ? "clk" : "pclk"}]
    for {set step 0} {$step < 20000 && !$ended} {incr step} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend faults "chain $chain has [llength $loads] next elements after $flops flip-flops"
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                lappend faults "chain $chain ends on $object"
            }
            set ended 1
        } elseif {$kind eq "flop"} {
            if {[llength $tile_chains] > 0} {
                lappend faults "chain $chain returns to a flip-flop after its tile"
            }
            if {[dict exists $seen [$object getName]]} {
                lappend faults "[$object getName] lies on two chains"
                break
            }
            dict set seen [$object getName] $chain
            set clock [clock_port [[$object findITerm CLK] getNet]]
            if {$clock ne $want_clock} {
                lappend faults "chain $chain holds [$object getName] on clock '$clock'"
            }
            incr flops
            set net [[$object findITerm QN] getNet]
        } else {
            set tile [[$object getInst] getName]
            set pin [[$object getMTerm] getName]
            lappend tile_chains "$tile/$pin"
            regexp {\[([0-9])\]} $pin -> index
            set net [[[$object getInst] findITerm "scan_out\[$index\]"] getNet]
        }
        if {$net eq "NULL"} {
            lappend faults "chain $chain stops after $flops flip-flops"
            break
        }
    }
    if {!$ended} {
        lappend faults "chain $chain does not reach its scan_out port"
    }
    set expected {}
    if {$chain < 16} {
        for {set index 0} {$index < 4} {incr index} {
            lappend expected [format "u_tile_%02d/scan_in\[%d\]" $chain $index]
        }
        lappend segment_lengths $flops
    } else {
        set apb_flops $flops
    }
    if {$tile_chains ne $expected} {
        lappend faults "chain $chain passes [llength $tile_chains] tile chains, not those of its own tile in order"
    }
}
if {[dict size $seen] != [llength $scan_flops]} {
    lappend faults "[expr {[llength $scan_flops] - [dict size $seen]}] scan flip-flops lie on no chain"
}
if {[llength $segment_lengths] == 16} {
    set shortest [tcl::mathfunc::min {*}$segment_lengths]
    set longest [tcl::mathfunc::max {*}$segment_lengths]
    if {$longest - $shortest > 1} {
        lappend faults "clk segments range from $shortest to $longest flip-flops"
    }
    set text [format "17 chains, clk segments of %d to %d flip-flops with their tiles' four chains, %d pclk flip-flops in chain 16" \
        $shortest $longest $apb_flops]
} else {
    set text "chains not traced"
}
result scan_chains [expr {[llength $faults] == 0}] [expr {[llength $faults] == 0 ? $text : [join [lrange $faults 0 4] "; "]}]

# Placement
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
result placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

if {$failures > 0} {
    error "check: $failures checks failed"
}
puts "check: all passed"
