# Leakage recovery

set block [ord::get_db_block]
set db [ord::get_db]
set setup_margin $::env(LEAKAGE_SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)

# Count the logic cells by threshold voltage
proc count_flavours {} {
    set counts {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    return $counts
}

# Leakage of the whole level at the slow corner, in uW
# design_power gives internal, switching, leakage and total power, first for
# the whole design.
proc leakage_uw {} {
    expr {[lindex [sta::design_power [sta::cmd_scene]] 2] * 1e6}
}
set leakage_corner [[sta::cmd_scene] name]

# Worst setup slack through a cell, over its outputs and the corners
proc cell_slack {inst} {
    set slack 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    return $slack
}

# Timing holds both floors
proc timing_met {} {
    global setup_floor hold_floor
    expr {[sta::worst_slack -max] >= $setup_floor && [sta::worst_slack -min] >= $hold_floor}
}

# Move a list of instances to the masters given beside them
proc swap_all {pairs} {
    foreach {inst master} $pairs {
        $inst swapMaster $master
    }
}

# Record the starting point
# The floors are the stated margins, or the slack before the stage where that
# is already less, so that no swap takes a path closer to failing than it was.
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set setup_floor [expr {min($setup_margin, $setup_before)}]
set hold_floor [expr {min($hold_margin, $hold_before)}]
set leakage_before [leakage_uw]
set counts_before [count_flavours]
puts [format "leakage: before, setup %.1f ps, hold %.1f ps, leakage %.2f uW at %s, RVT %d, LVT %d, SLVT %d" \
    $setup_before $hold_before $leakage_before $leakage_corner \
    [dict get $counts_before R] [dict get $counts_before L] [dict get $counts_before SL]]
puts [format "leakage: floors %.1f ps of setup and %.1f ps of hold" $setup_floor $hold_floor]

# Find the port paths
# Flat timing counts the port budgets from the mean clock arrival over both
# levels' registers, which differs from this level's own, so cells between a
# port and its first register keep their threshold voltage.
set port_cells [concat \
    [get_fanout -flat -only_cells -from [all_inputs -no_clocks]] \
    [get_fanin -flat -only_cells -to [all_outputs]]]
set on_port_path {}
foreach cell $port_cells {
    dict set on_port_path [get_full_name $cell] 1
}

# Find the cells that may move
# A cell on the clock network stays, because a slower buffer or gate in the
# tree moves the capture clock and costs hold. Registers stay too, since
# their clock pins load the tree. Cells marked dont_touch keep their master.
set movable {}
set kept_clock 0
set kept_marked 0
set kept_port 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base flavour]} continue
    if {[$inst isDoNotTouch]} {
        incr kept_marked
        continue
    }
    if {[dict exists $on_port_path [$inst getName]]} {
        incr kept_port
        continue
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set on_clock 1
        }
    }
    set cell [get_cells [$inst getName]]
    if {!$on_clock && ([get_property $cell is_sequential] || [get_property $cell is_clock_gate])} {
        set on_clock 1
    }
    if {!$on_clock} {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock]} {
                set on_clock 1
            }
        }
    }
    if {$on_clock} {
        incr kept_clock
        continue
    }
    lappend movable $inst
}
puts "leakage: [llength $movable] LVT and SLVT cells may move, $kept_clock on the clock network, $kept_port on port paths and $kept_marked dont_touch stay"

# Raise one step of threshold voltage
# Cells go in order of their setup slack, most first, in batches that grow
# while timing holds. A batch that breaks a floor is undone and split, and a
# single cell that breaks it keeps its master.
foreach {from to} {SL L L R} {
    set candidates {}
    foreach inst $movable {
        set master [$inst getMaster]
        if {![regexp "^(.*)_ASAP7_75t_${from}\$" [$master getName] -> base]} continue
        set twin [$db findMaster ${base}_ASAP7_75t_$to]
        if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} continue
        lappend candidates [list $inst $twin [cell_slack $inst]]
    }
    set candidates [lsort -real -decreasing -index 2 $candidates]

    set moved 0
    set refused 0
    set updates 0
    set batch 256
    set index 0
    while {$index < [llength $candidates]} {
        set pairs {}
        set undo {}
        foreach candidate [lrange $candidates $index [expr {$index + $batch - 1}]] {
            lassign $candidate inst twin
            lappend pairs $inst $twin
            lappend undo $inst [$inst getMaster]
        }
        set size [expr {[llength $pairs] / 2}]
        swap_all $pairs
        incr updates
        if {[timing_met]} {
            incr moved $size
            incr index $size
            set batch [expr {min(2 * $batch, 2048)}]
        } elseif {$size == 1} {
            swap_all $undo
            incr refused
            incr index
        } else {
            swap_all $undo
            set batch [expr {$size / 2}]
        }
    }
    puts [format "leakage: %s to %s, %d moved, %d kept by timing, %d timing updates" $from $to $moved $refused $updates]
}

# Report the result
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
if {$setup_after < $setup_floor || $hold_after < $hold_floor} {
    error [format "leakage recovery left setup %.1f ps and hold %.1f ps, below its floors" $setup_after $hold_after]
}
set leakage_after [leakage_uw]
set counts_after [count_flavours]
puts [format "leakage: after, setup %.1f ps, hold %.1f ps, leakage %.2f uW at %s, RVT %d, LVT %d, SLVT %d" \
    $setup_after $hold_after $leakage_after $leakage_corner \
    [dict get $counts_after R] [dict get $counts_after L] [dict get $counts_after SL]]
