# Early capacitance of the top's inputs

source $::env(FLOW_DIR)/settings.tcl
set view_mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set step $::env(EARLY_LOADS_STEP)
set table $::env(EARLY_LOADS_TABLE)
if {$view_mode ni {func shift}} {
    error "early loads are fitted for mode func or shift, not '$view_mode'"
}
if {$step ni {detail fit}} {
    error "EARLY_LOADS_STEP must be detail or fit, not '$step'"
}
foreach file $::env(VIEW_LIB_FILES) {
    read_liberty $file
}

# Read the mode's constraints with the constraints' own port drivers
# The port delays count from the clock port, on both sides, because the
# wrapper has no register for a reference pin. The constraints set globals
# such as mode, so this script's own names differ from theirs.
proc read_mode_constraints {} {
    set ::env(SIGNOFF_MODE) $::view_mode
    foreach file [list $::env(VIEW_SDC) $::env(VIEW_DRIVERS)] {
        set ::env(SDC_FILE) $file
        source $::env(FLOW_COMMON)/read_constraints.tcl
    }
    set_propagated_clock [all_clocks]
}

# Worst hold slack of one transition at an input, or "" where none is timed
proc hold_slack {port transition} {
    set ends [find_timing_paths -${transition}_from [get_ports $port] -path_delay min]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

# Time the routed wires
# Each input's worst hold slack of each transition is what the view must give
# again. Clock ports and inputs without a hold check are left out.
if {$step eq "detail"} {
    read_db $::env(VIEW_DB)
    read_mode_constraints
    read_spef $::env(VIEW_SPEF)
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set handle [open $table.part w]
    puts $handle "# mode $view_mode"
    puts $handle "# corner $corner"
    set count 0
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        foreach transition {rise fall} {
            set slack [hold_slack $name $transition]
            if {$slack ne ""} {
                puts $handle [format "%s\t%s\t%.4f" $name $transition $slack]
                incr count
            }
        }
    }
    close $handle
    if {!$count} {
        error "no input of attn_top has a hold check in mode $view_mode"
    }
    file rename -force $table.part $table
    puts "views: $count hold slacks of attn_top $view_mode $corner timed on the routed wires"
    exit 0
}

# Read the detailed slacks
set handle [open $table]
set targets {}
set header {}
while {[gets $handle line] >= 0} {
    if {[regexp {^# (\w+) (\S+)$} $line -> key value]} {
        dict set header $key $value
        continue
    }
    lassign [split $line \t] port transition slack
    if {$transition ni {rise fall} || ![string is double -strict $slack]} {
        error "$table: unreadable row '$line'"
    }
    dict set targets $port $transition $slack
}
close $handle
if {![dict exists $header mode] || [dict get $header mode] ne $view_mode
    || ![dict exists $header corner] || [dict get $header corner] ne $corner} {
    error "$table is not the table of mode $view_mode at $corner"
}
if {![dict size $targets]} {
    error "$table holds no slacks"
}

# Read the written view
set lumped $::env(VIEW_LUMPED)
set handle [open $lumped]
set lines [split [read $handle] \n]
close $handle

# Capacitance ranges of the timed inputs
# A range gives the early analysis its first value and the late analysis its
# second. The first is set to zero in a copy of the view, and stands as a
# port load while it is fitted.
set range_pattern {^(\s*)(rise|fall)_capacitance_range\s*\(\s*([-0-9.eE+]+)\s*,\s*([-0-9.eE+]+)\s*\)\s*;}
set ranges {}
set directions {}
set zeroed {}
set pin ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
        dict set directions $pin ""
    } elseif {[regexp {^\s*bus\(} $line]} {
        set pin ""
    } elseif {$pin ne "" && [dict get $directions $pin] eq ""
              && [regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
        dict set directions $pin $direction
    }
    if {[regexp $range_pattern $line -> indent transition early late] && [dict exists $targets $pin $transition]} {
        dict set ranges $pin $transition $late
        set line "${indent}${transition}_capacitance_range (0, $late);"
    }
    lappend zeroed $line
}
dict for {port transitions} $targets {
    foreach transition [dict keys $transitions] {
        if {![dict exists $ranges $port $transition]} {
            error "$lumped has no ${transition}_capacitance_range on pin $port"
        }
    }
}
set stem [file rootname $table]
set handle [open ${stem}_zero.lib w]
puts -nonewline $handle [join $zeroed \n]
close $handle

# Wrap the view in ports of its own names
# The bits of a bus become one vector port, so that the wrapper connects to
# the view's bus pins.
set groups {}
set group_directions {}
dict for {name direction} $directions {
    if {$direction eq ""} {
        error "$lumped: pin $name has no direction"
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend groups $base $bit
        dict set group_directions $base $direction
    } else {
        dict set groups $name {}
        dict set group_directions $name $direction
    }
}
set declarations {}
set connections {}
dict for {name bits} $groups {
    set direction [dict get $group_directions $name]
    if {[llength $bits]} {
        set bits [lsort -integer $bits]
        lappend declarations "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $name;"
    } else {
        lappend declarations "  $direction $name;"
    }
    lappend connections "    .$name\($name\)"
}
set handle [open ${stem}_wrapper.v w]
puts $handle "module attn_top_fit ([join [dict keys $groups] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  attn_top u_view (\n[join $connections ,\n]);"
puts $handle "endmodule"
close $handle

# Time the view in the wrapper
read_liberty ${stem}_zero.lib
read_verilog ${stem}_wrapper.v
link_design attn_top_fit
read_mode_constraints

# Slack of every fitted transition at one set of early loads
proc view_slacks {loads} {
    dict for {port transitions} $loads {
        dict for {transition load} $transitions {
            set_load -min -$transition $load [get_ports $port]
        }
    }
    set slacks {}
    dict for {port transitions} $loads {
        foreach transition [dict keys $transitions] {
            set slack [hold_slack $port $transition]
            if {$slack eq ""} {
                error "$port has a $transition hold check on the routed wires but none in the view"
            }
            dict set slacks $port $transition $slack
        }
    }
    return $slacks
}

# Bracket each early load between zero and the late capacitance
# The view's hold slack grows with the load, because the driver and the
# input's slew both slow down. A view that is not optimistic at the late
# value keeps its range, and one optimistic at zero can't be mended by a load.
set low {}
set high {}
dict for {port transitions} $ranges {
    dict for {transition late} $transitions {
        dict set low $port $transition 0.0
        dict set high $port $transition $late
    }
}
set at_low [view_slacks $low]
set at_high [view_slacks $high]
set fitted {}
set kept 0
set short {}
dict for {port transitions} $ranges {
    foreach transition [dict keys $transitions] {
        set target [dict get $targets $port $transition]
        if {[dict get $at_high $port $transition] <= $target} {
            incr kept
            dict unset low $port $transition
        } elseif {[dict get $at_low $port $transition] > $target} {
            lappend short [list $port $transition [expr {[dict get $at_low $port $transition] - $target}]]
            dict set fitted $port $transition 0.0
            dict unset low $port $transition
        }
    }
}

# Halve the brackets
# The lower end always gives a slack no larger than the routed wires, so the
# fitted load never makes the view optimistic. Fourteen rounds leave less
# than 0.01 fF.
for {set round 0} {$round < 14} {incr round} {
    set middle {}
    dict for {port transitions} $low {
        dict for {transition load} $transitions {
            dict set middle $port $transition [expr {($load + [dict get $high $port $transition]) / 2.0}]
        }
    }
    if {![dict size $middle]} {
        break
    }
    set slacks [view_slacks $middle]
    dict for {port transitions} $middle {
        dict for {transition load} $transitions {
            if {[dict get $slacks $port $transition] <= [dict get $targets $port $transition]} {
                dict set low $port $transition $load
            } else {
                dict set high $port $transition $load
            }
        }
    }
}
dict for {port transitions} $low {
    dict for {transition load} $transitions {
        dict set fitted $port $transition $load
    }
}

# Write the view with the fitted early capacitance
set output {}
set pin ""
foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin
    if {[regexp $range_pattern $line -> indent transition early late] && [dict exists $fitted $pin $transition]} {
        set line [format "%s%s_capacitance_range (%.6f, %s);" $indent $transition \
            [dict get $fitted $pin $transition] $late]
    }
    lappend output $line
}
set handle [open $::env(VIEW_LIB).part w]
puts -nonewline $handle [join $output \n]
close $handle
file rename -force $::env(VIEW_LIB).part $::env(VIEW_LIB)
file delete ${stem}_zero.lib ${stem}_wrapper.v

# Report the fit
set smallest ""
set count 0
dict for {port transitions} $fitted {
    dict for {transition load} $transitions {
        incr count
        set late [dict get $ranges $port $transition]
        set share [expr {$load / $late}]
        if {$smallest eq "" || $share < [lindex $smallest 0]} {
            set smallest [list $share $port $transition $load $late]
        }
    }
}
puts "views: $::env(VIEW_LIB), early capacitance fitted on $count input transitions, $kept kept as written"
if {$smallest ne ""} {
    lassign $smallest share port transition load late
    puts [format "views: smallest share %.0f%% on %s %s, %.2f of %.2f fF" [expr {100 * $share}] $port $transition $load $late]
}
foreach entry $short {
    lassign $entry port transition excess
    puts [format "views: %s %s stays optimistic by %.1f ps at zero early load" $port $transition $excess]
}
