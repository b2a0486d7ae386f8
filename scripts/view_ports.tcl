# Port timing of one level in one mode at one corner

set level $::env(COMPARE_LEVEL)
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set side $::env(COMPARE_SIDE)
set table $::env(COMPARE_TABLE)
set started [clock seconds]
file delete $table

proc fail {message} {
    puts "compare: FAILED: $message"
    exit 1
}

if {$corner ni {SS TT FF}} {
    fail "unknown corner '$corner'"
}
if {$side ni {detail view}} {
    fail "COMPARE_SIDE must be detail or view, not '$side'"
}
if {$mode ni {func shift}} {
    fail "unknown mode '$mode'"
}

# Refuse missing inputs before the long reads
set libraries $::env(COMPARE_LIBS)
set inputs [concat $libraries [list $::env(COMPARE_SDC) $::env(COMPARE_NETLIST)]]
if {$side eq "detail"} {
    lappend inputs $::env(COMPARE_SPEF)
} else {
    lappend inputs $::env(COMPARE_VIEW)
}
foreach file $inputs {
    if {$file eq "" || ![file exists $file] || [file size $file] == 0} {
        fail "missing file '$file'"
    }
}

# Read the operating point at the head of a Liberty file
proc operating_point {file} {
    set handle [open $file rb]
    if {[string match *.gz $file]} {
        zlib push gunzip $handle
    }
    set head [read $handle 20000]
    close $handle
    set name ""
    set voltage ""
    set temperature ""
    regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $head -> name
    regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage
    regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $head -> temperature
    if {$voltage eq "" || $temperature eq ""} {
        return [list $name ""]
    }
    return [list $name [format "%.2f V, %.0f C" $voltage $temperature]]
}

# Check that every library belongs to the corner
# A kit library names its corner in the file name, and every other library
# must share its operating point. A typical-only macro view serves every
# corner and is named in COMPARE_TYPICAL_ONLY.
set typical_only $::env(COMPARE_TYPICAL_ONLY)
set point ""
foreach file $libraries {
    if {[regexp {_(SS|TT|FF)_} [file tail $file] -> named]} {
        if {$named ne $corner} {
            fail "corner $corner was not read: $file is a $named library"
        }
        set point [lindex [operating_point $file] 1]
        break
    }
}
if {$point eq ""} {
    fail "corner $corner was not read: no kit library of that corner in COMPARE_LIBS"
}
set checked $libraries
if {$side eq "view"} {
    lappend checked $::env(COMPARE_VIEW)
}
foreach file $checked {
    if {$file in $typical_only} {
        continue
    }
    lassign [operating_point $file] name found
    if {$found ne $point} {
        fail "corner $corner was not read: $file ($name) is at '$found', the corner at '$point'"
    }
}
if {$side eq "view"} {
    set name [lindex [operating_point $::env(COMPARE_VIEW)] 0]
    set expected ${level}_$corner
    if {[info exists ::env(COMPARE_VIEW_LIBRARY)] && $::env(COMPARE_VIEW_LIBRARY) ne ""} {
        set expected $::env(COMPARE_VIEW_LIBRARY)
    }
    if {$name ne $expected} {
        fail "corner $corner was not read: the view $::env(COMPARE_VIEW) is library '$name', not '$expected'"
    }
}

# Refuse the constraints of another mode
# The hand-off constraints name their mode in their first line.
set handle [open $::env(COMPARE_SDC)]
set head [gets $handle]
close $handle
if {![regexp {constraints, mode (\w+)$} $head -> sdc_mode] || $sdc_mode ne $mode} {
    fail "mode $mode was not read: $::env(COMPARE_SDC) begins '$head'"
}
puts "compare: $level $mode $corner $side, libraries at $point"

# Ports of the level, from its netlist
# write_verilog declares each port on a line of its own before the first wire.
set handle [open $::env(COMPARE_NETLIST)]
set ports {}
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;} $line -> direction high low name]} {
        lappend ports [list $name $direction $high $low]
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line] || [regexp {^\s*[A-Za-z_]\w*\s+\S+\s*\(} $line]} {
        if {[llength $ports]} {
            break
        }
    }
}
close $handle
if {![llength $ports]} {
    fail "no ports found in $::env(COMPARE_NETLIST)"
}

# Read the design of this side
foreach file $libraries {
    read_liberty $file
}
if {$side eq "detail"} {
    read_verilog $::env(COMPARE_NETLIST)
    link_design $level

    # Refuse another design's parasitics
    set handle [open $::env(COMPARE_SPEF)]
    set head [read $handle 2000]
    close $handle
    if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> spef_design] || $spef_design ne $level} {
        fail "$::env(COMPARE_SPEF) is not a SPEF of $level"
    }
    read_spef $::env(COMPARE_SPEF)
} else {
    read_liberty $::env(COMPARE_VIEW)

    # Every pin of the view must meet a port of the level
    set view_cell [get_lib_cells $expected/$level]
    set iterator [$view_cell liberty_port_iterator]
    set view_pins {}
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {![$pin is_pwr_gnd]} {
            lappend view_pins [$pin name]
        }
    }
    $iterator finish
    set bits {}
    foreach port $ports {
        lassign $port name direction high low
        if {$high eq ""} {
            lappend bits $name
            continue
        }
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            lappend bits "$name\[$bit\]"
        }
    }
    foreach bit $bits {
        if {$bit ni $view_pins} {
            fail "unmatched port: $bit of the netlist has no pin in the view"
        }
    }
    foreach pin $view_pins {
        if {$pin ni $bits} {
            fail "unmatched port: the view's pin $pin has no port in the netlist"
        }
    }

    # Wrap the view in the level's ports
    set wrapper [file rootname $table].v
    set declarations {}
    set connections {}
    foreach port $ports {
        lassign $port name direction high low
        if {$high eq ""} {
            lappend declarations "  $direction $name;"
        } else {
            lappend declarations "  $direction \[$high:$low\] $name;"
        }
        lappend connections "    .$name\($name\)"
    }
    set handle [open $wrapper w]
    puts $handle "module ${level}_view ([join [lmap port $ports {lindex $port 0}] {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  $level u_view (\n[join $connections ,\n]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design ${level}_view
}
puts "compare: $level $mode $corner $side linked in [expr {[clock seconds] - $started}] s"

# Read the constraints of the mode
# The port budgets are counted from the clock port here, on both sides, because
# a view has none of the registers that -reference_pin names.
set handle [open $::env(COMPARE_SDC)]
set text [read $handle]
close $handle
regsub -all {\\\n\s*} $text { } text
regsub -all -line {^current_design .*$} $text {} text
set references [regsub -all {\s*-reference_pin \[get_pins \{[^\}]*\}\]} $text {} text]

# Replace the port driver on request
# The top's early input loads are fitted for the constraints' own driver.
# COMPARE_DRIVER puts another cell in every set_driving_cell, so that both
# sides measure what the views give with that driver.
set driver ""
if {[info exists ::env(COMPARE_DRIVER)]} {
    set driver $::env(COMPARE_DRIVER)
}
if {$driver ne ""} {
    if {![llength [get_lib_cells -quiet */$driver]]} {
        fail "driver $driver is in none of the libraries read"
    }
    set replaced [regsub -all -line {^(set_driving_cell .*-lib_cell )\S+} $text "\\1$driver" text]
    if {!$replaced} {
        fail "no set_driving_cell in $::env(COMPARE_SDC) to replace by $driver"
    }
    puts "compare: $level $mode $corner $side, port drivers replaced by $driver in $replaced set_driving_cell"
}
set constraints [file rootname $table].sdc
set handle [open $constraints w]
puts -nonewline $handle $text
close $handle
set ::env(SDC_FILE) $constraints

# Record the budget of every input as the constraints set it
# Input figures count from the budget, at the input of the outside driver,
# because the driver's own delay differs between the two sides. Into the
# detailed wire it sees an effective capacitance, into the view the lumped
# pin capacitance.
set budgets {}
rename ::set_input_delay ::compare_set_input_delay
proc ::set_input_delay {args} {
    set words {}
    set limits {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-clock -reference_pin}} {
            incr index
        } elseif {$word in {-max -min}} {
            lappend limits [string range $word 1 end]
        } elseif {![string match -* $word]} {
            lappend words $word
        }
    }
    if {![llength $limits]} {
        set limits {max min}
    }
    lassign $words delay ports
    if {[llength $words] != 2 || ![string is double -strict $delay]} {
        error "set_input_delay $args: no delay and port list found"
    }
    foreach port [concat {*}$ports] {
        foreach limit $limits {
            dict set ::budgets [get_full_name $port] $limit $delay
        }
    }
    ::compare_set_input_delay {*}$args
}
set failed [catch {source $::env(FLOW_COMMON)/read_constraints.tcl} message]
rename ::set_input_delay {}
rename ::compare_set_input_delay ::set_input_delay
if {$failed} {
    fail $message
}
set_propagated_clock [all_clocks]
puts "compare: $level $mode $corner $side, $references reference pins taken off $::env(COMPARE_SDC)"

# Name the macros that a path passes
proc path_marks {end} {
    if {$::side eq "view"} {
        return -
    }
    set marks {}
    set top [sta::top_instance]
    foreach point [get_property $end points] {
        set instance [[get_property $point pin] instance]
        if {$instance eq $top} {
            continue
        }
        set cell [$instance cell]
        set name [get_name $cell]
        if {$name in $::env(COMPARE_MARKED_CELLS) && $name ni $marks} {
            lappend marks $name
        }
    }
    if {![llength $marks]} {
        return -
    }
    return [join $marks ,]
}

# Measure one port
# An output gives the arrival of its latest and earliest data after the
# launching edge at the clock port. An input gives its setup requirement, the
# time before the capturing edge by which its data must arrive, and its hold
# requirement, the time after the launching edge before which its data must
# not change, both at the input of the outside driver.
proc port_figures {port direction} {
    set rows {}
    if {$direction eq "output"} {
        foreach {figure delay} {late max early min} {
            set ends [find_timing_paths -to $port -path_delay $delay]
            if {![llength $ends]} {
                lappend rows [list $figure - -]
                continue
            }
            set end [lindex $ends 0]
            set arrival [get_property [lindex [get_property $end points] end] arrival]
            lappend rows [list $figure [format %.2f $arrival] [path_marks $end]]
        }
    } else {
        foreach {figure delay} {setup max hold min} {
            set ends [find_timing_paths -from $port -path_delay $delay]
            if {![llength $ends]} {
                lappend rows [list $figure - -]
                continue
            }
            set end [lindex $ends 0]
            set name [get_full_name $port]
            if {![dict exists $::budgets $name $delay]} {
                fail "$name is timed but has no $delay input delay"
            }
            set arrival [dict get $::budgets $name $delay]
            set slack [get_property $end slack]
            if {$figure eq "setup"} {
                set period [get_property [get_property $end endpoint_clock] period]
                set requirement [expr {$period - $arrival - $slack}]
            } else {
                set requirement [expr {$arrival - $slack}]
            }
            lappend rows [list $figure [format %.2f $requirement] [path_marks $end]]
        }
    }
    return $rows
}

# Measure every port bit
set handle [open $table.part w]
puts $handle "# level $level"
puts $handle "# mode $mode"
puts $handle "# corner $corner"
puts $handle "# side $side"
if {$driver ne ""} {
    puts $handle "# driver $driver"
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
        puts $handle [join [list $name clock clock - -] \t]
        incr count
        continue
    }
    foreach row [port_figures $port $direction] {
        puts $handle [join [concat [list $name $direction] $row] \t]
    }
    incr count
}
close $handle
file rename -force $table.part $table
puts "compare: $level $mode $corner $side, $count ports measured in [expr {[clock seconds] - $started}] s, table $table"
