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

# Leakage of one cell at the slow corner, in nW
proc cell_leakage_nw {inst} {
    expr {[lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 2] * 1e9}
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

# Weigh swaps against the setup they spend
# With LEAKAGE_MIN_SAVING_PER_PS set, a swap that lowers the level's worst
# setup slack must save at least that many nW at the slow corner for each ps
# it takes. A batch that lowers it is split down to single cells, so that
# each cell is weighed alone. Without the setting any swap that keeps the
# floors stands.
set weigh [info exists ::env(LEAKAGE_MIN_SAVING_PER_PS)]
if {$weigh} {
    set min_saving $::env(LEAKAGE_MIN_SAVING_PER_PS)
    set swap_report $::env(REPORTS_DIR)/5_3_leakage_swaps.txt
    set swap_file [open $swap_report w]
    puts $swap_file "# step instance master slack_ps spent_ps saving_nw verdict"
    puts [format "leakage: a swap that spends setup must save %.2f nW a ps, swaps in %s" $min_saving $swap_report]
}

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

    set step_setup [sta::worst_slack -max]
    set step_leakage [leakage_uw]
    set setup_now $step_setup
    set moved 0
    set refused 0
    set updates 0
    set spending {0 0.0 0.0}
    set declined {0 0.0 0.0}
    set batch 256
    set index 0
    while {$index < [llength $candidates]} {
        set pairs {}
        set undo {}
        foreach candidate [lrange $candidates $index [expr {$index + $batch - 1}]] {
            lassign $candidate inst twin slack
            lappend pairs $inst $twin
            lappend undo $inst [$inst getMaster]
        }
        set size [expr {[llength $pairs] / 2}]
        swap_all $pairs
        incr updates
        if {![timing_met]} {
            swap_all $undo
            if {$size == 1} {
                incr refused
                incr index
            } else {
                set batch [expr {$size / 2}]
            }
            continue
        }

        # Weigh a swap that lowers the worst setup slack
        if {$weigh} {
            set setup_after [sta::worst_slack -max]
            set spent [expr {$setup_now - $setup_after}]
            if {$spent > 0 && $size > 1} {
                swap_all $undo
                set batch [expr {$size / 2}]
                continue
            }
            if {$spent > 0} {
                # Read the cell's leakage in both masters
                # Each power query after a swap costs a new activity pass, so
                # only the cells that spend setup are read.
                set leakage_to [cell_leakage_nw $inst]
                swap_all $undo
                set saving [expr {[cell_leakage_nw $inst] - $leakage_to}]
                set verdict [expr {$saving >= $min_saving * $spent ? "moved" : "declined"}]
                puts $swap_file [format "%s-%s %s %s %.2f %.3f %.3f %s" $from $to [$inst getName] \
                    [[lindex $undo 1] getName] $slack $spent $saving $verdict]
                if {$verdict eq "declined"} {
                    lassign $declined count total_saving total_spent
                    set declined [list [incr count] [expr {$total_saving + $saving}] [expr {$total_spent + $spent}]]
                    incr index
                    continue
                }
                swap_all $pairs
                lassign $spending count total_saving total_spent
                set spending [list [incr count] [expr {$total_saving + $saving}] [expr {$total_spent + $spent}]]
            }
            set setup_now $setup_after
        }
        incr moved $size
        incr index $size
        set batch [expr {min(2 * $batch, 2048)}]
    }
    puts [format "leakage: %s to %s, %d moved, %d kept by timing, %d timing updates" $from $to $moved $refused $updates]
    puts [format "leakage: %s to %s saved %.2f uW at %s and took setup from %.1f to %.1f ps" $from $to \
        [expr {$step_leakage - [leakage_uw]}] $leakage_corner $step_setup [sta::worst_slack -max]]
    if {$weigh} {
        puts [format "leakage: %s to %s, %d moved that spent %.1f ps of setup for %.1f nW, %d declined that would have spent %.1f ps for %.1f nW" \
            $from $to [lindex $spending 0] [lindex $spending 2] [lindex $spending 1] \
            [lindex $declined 0] [lindex $declined 2] [lindex $declined 1]]
    }
}
if {$weigh} {
    close $swap_file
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
