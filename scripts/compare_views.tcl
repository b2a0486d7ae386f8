# Views against detailed timing at the ports

set folder $::env(COMPARE_DIR)
set levels $::env(COMPARE_LEVELS)
set modes $::env(COMPARE_MODES)
set corners $::env(COMPARE_CORNERS)
set report $::env(COMPARE_REPORT)
set driver ""
if {[info exists ::env(COMPARE_DRIVER)]} {
    set driver $::env(COMPARE_DRIVER)
}
file delete $report $report.failed

proc fail {message} {
    puts "compare: FAILED: $message"
    exit 1
}

# Read one side's table
# Each row holds a port bit, its direction, a figure, its value in ps (or -
# where no path is timed) and the macros that the detailed path passes.
proc read_table {level mode corner side} {
    set file [file join $::folder ${level}_${mode}_${corner}_$side.tsv]
    if {![file exists $file] || [file size $file] == 0} {
        fail "missing file '$file'"
    }
    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set header {}
    set rows {}
    foreach line $lines {
        if {[regexp {^# (\w+) (\S+)$} $line -> key value]} {
            dict set header $key $value
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 5} {
            fail "$file: unreadable row '$line'"
        }
        lassign $fields port direction figure value marks
        if {$value ne "-" && ![string is double -strict $value]} {
            fail "$file: unreadable value in '$line'"
        }
        dict set rows $port $figure [list $direction $value $marks]
    }
    set expected [dict create level $level mode $mode corner $corner side $side]
    dict for {key value} $expected {
        if {![dict exists $header $key] || [dict get $header $key] ne $value} {
            fail "$mode at $corner was not read: $file is not the $side table of $level in mode $mode at $corner"
        }
    }

    # Refuse a table measured with another port driver
    set measured ""
    if {[dict exists $header driver]} {
        set measured [dict get $header driver]
    }
    if {$measured ne $::driver} {
        set found [expr {$measured eq "" ? "the constraints' driver" : $measured}]
        set named [expr {$::driver eq "" ? "the constraints' driver" : $::driver}]
        fail "$file was measured with $found, not $named"
    }
    if {![dict size $rows]} {
        fail "$file holds no ports"
    }
    return $rows
}

# Port group of a port bit
proc group_of {port} {
    regsub {\[\d+\]$} $port {} group
    return $group
}

set figure_names {
    late "clock to output, late"
    early "clock to output, early"
    setup "setup requirement"
    hold "hold requirement"
}
set estimate_cells $::env(COMPARE_ESTIMATE_CELLS)

# Optimism that a view may keep
# Each entry names a level, a figure and the largest optimism in ps, and
# the first entry that matches a figure holds for it. A view that is more
# optimistic than that fails the comparison.
set limits $::env(COMPARE_LIMITS)
if {[llength $limits] % 3 || ![llength $limits]} {
    fail "COMPARE_LIMITS must hold level, figure and ps in threes, not '$limits'"
}
proc limit_of {level figure} {
    foreach {pattern name ps} $::limits {
        if {[string match $pattern $level] && [string match $name $figure]} {
            return $ps
        }
    }
    fail "no limit of optimism is given for $level $figure"
}

# Optimism of a difference
# A view is optimistic where it gives a smaller requirement, or a late
# output earlier or an early output later than detailed timing does.
proc optimism {figure difference} {
    if {$figure eq "early"} {
        return $difference
    }
    return [expr {-$difference}]
}

set body {}
set summary {}
set estimates {}
set refusals {}
set worst_lines {}

foreach level $levels {
    foreach mode $modes {
        foreach corner $corners {
            set detail [read_table $level $mode $corner detail]
            set view [read_table $level $mode $corner view]

            # Match every port and figure of the two sides
            foreach port [dict keys $detail] {
                if {![dict exists $view $port]} {
                    fail "unmatched port: $level $port is in the netlist's table only"
                }
            }
            foreach port [dict keys $view] {
                if {![dict exists $detail $port]} {
                    fail "unmatched port: $level $port is in the view's table only"
                }
            }

            # Collect the differences by group and figure
            set groups {}
            set timed 0
            dict for {port figures} $detail {
                dict for {figure entry} $figures {
                    if {$figure eq "clock"} {
                        continue
                    }
                    if {![dict exists $view $port $figure]} {
                        fail "unmatched port: $level $port has no $figure figure in the view's table"
                    }
                    lassign $entry direction detailed marks
                    set viewed [lindex [dict get $view $port $figure] 1]
                    if {($detailed eq "-") != ($viewed eq "-")} {
                        set timed_side [expr {$detailed eq "-" ? "view" : "netlist"}]
                        fail "unmatched port: $level $mode $corner $port has a $figure path in the $timed_side only"
                    }
                    if {$detailed eq "-"} {
                        continue
                    }
                    incr timed
                    dict lappend groups [list [group_of $port] $figure] \
                        [list $port $detailed $viewed [expr {$viewed - $detailed}] $marks]
                }
            }
            if {!$timed} {
                fail "$level $mode $corner: no port is timed"
            }

            # Tabulate each group
            # The worst detailed and view figures are the latest clock to output,
            # the earliest for the early figure, and the largest requirements.
            append body "\n$level in mode $mode at $corner\n\n"
            append body [format "%-20s %-24s %5s %10s %10s %9s %9s  %s\n" \
                group figure bits detailed view "diff min" "diff max" "paths pass"]
            set largest {}
            foreach key [lsort [dict keys $groups]] {
                lassign $key group figure
                set rows [dict get $groups $key]
                set pick [expr {$figure eq "early" ? "min" : "max"}]
                set detailed [tcl::mathfunc::$pick {*}[lmap row $rows {lindex $row 1}]]
                set viewed [tcl::mathfunc::$pick {*}[lmap row $rows {lindex $row 2}]]
                set sorted [lsort -real -index 3 $rows]
                set low [lindex $sorted 0]
                set high [lindex $sorted end]
                set passes {}
                foreach row $rows {
                    foreach mark [split [lindex $row 4] ,] {
                        if {$mark ne "-" && $mark ni $passes} {
                            lappend passes $mark
                        }
                    }
                }
                set note [join $passes ", "]
                foreach cell $estimate_cells {
                    if {$cell in $passes} {
                        append note " (estimate)"
                        lappend estimates "$level $mode $corner $group [dict get $figure_names $figure]"
                        break
                    }
                }
                append body [format "%-20s %-24s %5d %10.1f %10.1f %+9.1f %+9.1f  %s\n" \
                    $group [dict get $figure_names $figure] [llength $rows] $detailed $viewed \
                    [lindex $low 3] [lindex $high 3] $note]
                if {![dict exists $largest $figure low] || [lindex $low 3] < [lindex [dict get $largest $figure low] 3]} {
                    dict set largest $figure low $low
                }
                if {![dict exists $largest $figure high] || [lindex $high 3] > [lindex [dict get $largest $figure high] 3]} {
                    dict set largest $figure high $high
                }
            }

            # Hold the largest optimism of each figure to its limit
            foreach figure {late early setup hold} {
                if {![dict exists $largest $figure]} {
                    continue
                }
                set limit [limit_of $level $figure]
                set low [dict get $largest $figure low]
                set high [dict get $largest $figure high]
                set worst [expr {$figure eq "early" ? $high : $low}]
                set excess [optimism $figure [lindex $worst 3]]
                lappend worst_lines [format "%-10s %-6s %-6s %-24s %9.1f %-24s %8.1f" $level $mode $corner \
                    [dict get $figure_names $figure] $excess [lindex $worst 0] $limit]
                if {$excess > $limit} {
                    lappend refusals [format "view optimistic: %s %s %s %s %s by %.1f ps, limit %.1f ps" \
                        $level $mode $corner [lindex $worst 0] [dict get $figure_names $figure] $excess $limit]
                }
            }

            # Name the smallest and largest difference of each figure
            puts "compare: $level $mode $corner, $timed figures matched"
            foreach figure {late early setup hold} {
                if {![dict exists $largest $figure]} {
                    continue
                }
                set low [dict get $largest $figure low]
                set high [dict get $largest $figure high]
                set line [format "%-10s %-6s %-6s %-24s %+9.1f %-24s %+9.1f %s" $level $mode $corner \
                    [dict get $figure_names $figure] [lindex $low 3] [lindex $low 0] [lindex $high 3] [lindex $high 0]]
                lappend summary $line
                puts "compare:   $line"
            }
        }
    }
}

# Write the report
set handle [open $report.part w]
puts $handle "Liberty views against detailed timing at the ports"
puts $handle ""
puts $handle "Each level's netlist with its SPEF, and a wrapper around its Liberty view,"
puts $handle "are timed in sessions of their own, one mode and corner each, under the"
puts $handle "level's constraints of that mode. Port budgets count from the clock port"
puts $handle "on both sides, and input figures from the input of the port driver, where"
puts $handle "the budget stands. Differences are the view minus the detailed figure, in"
puts $handle "ps. A positive difference on a late clock to output or a requirement means"
puts $handle "that the view is pessimistic, and on an early clock to output that it is"
puts $handle "optimistic for hold at the receiving register."
if {$driver ne ""} {
    puts $handle ""
    puts $handle "Every port driver of the constraints is replaced by $driver on both sides,"
    puts $handle "so input figures count from the input of that cell."
}
puts $handle ""
puts $handle "Largest optimism of each figure in ps, with its port bit and the limit it is"
puts $handle "held to. A negative optimism is pessimism."
puts $handle ""
puts $handle [format "%-10s %-6s %-6s %-24s %9s %-24s %8s" level mode corner figure optimism port limit]
puts $handle [join $worst_lines \n]
puts $handle ""
puts $handle "Smallest and largest difference of each figure, with their port bits"
puts $handle ""
puts $handle [format "%-10s %-6s %-6s %-24s %9s %-24s %9s %s" level mode corner figure "diff min" "port" "diff max" "port"]
puts $handle [join $summary \n]
puts -nonewline $handle $body
puts $handle ""
if {[llength $estimates]} {
    puts $handle "Figures whose detailed paths pass a typical-only view ([join $estimate_cells {, }]) are estimates:"
    foreach estimate $estimates {
        puts $handle "  $estimate"
    }
} else {
    puts $handle "No worst detailed path of a port figure passes a typical-only view"
    puts $handle "([join $estimate_cells {, }]), so none of these figures is an estimate on that account."
}
if {[llength $refusals]} {
    puts $handle ""
    puts $handle "Refused:"
    foreach refusal $refusals {
        puts $handle "  $refusal"
    }
}
close $handle

# Refuse a view beyond its limit
# The report then stands under another name, so that no refused comparison
# passes for a finished one.
if {[llength $refusals]} {
    file rename -force $report.part $report.failed
    foreach refusal $refusals {
        puts "compare: FAILED: $refusal"
    }
    puts "compare: report in $report.failed"
    exit 1
}
file rename -force $report.part $report
puts "compare: report in $report"
