# Hand-off constraints of one mode

source $::env(FLOW_DIR)/settings.tcl
set design $::env(DESIGN_NAME)
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} {
    error "hand-off constraints are written for func or shift, not '$mode'"
}
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
read_spef $::env(VIEW_SPEF)

# Statements of a written SDC, one a line, without comments
proc read_statements {file} {
    set handle [open $file]
    set statements {}
    set statement ""
    while {[gets $handle line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        if {[string index $line end] eq "\\"} {
            append statement [string range $line 0 end-1] " "
            continue
        }
        append statement $line
        lappend statements [regsub -all {\s+} [string trim $statement] " "]
        set statement ""
    }
    close $handle
    return $statements
}

# Check a written file
# A fresh session reads the file and writes it out again, which must give
# the statements of the source constraints, one for one.
set resolved $::env(VIEW_SDC).resolved
if {[info exists ::env(VIEW_SDC_CHECK)]} {
    set ::env(SDC_FILE) $::env(VIEW_SDC)
    source $::env(FLOW_COMMON)/read_constraints.tcl
    write_sdc -no_timestamp $::env(VIEW_SDC).reread
    set counts {}
    foreach statement [read_statements $resolved] {
        dict incr counts $statement
    }
    set expected [dict size $counts]
    foreach statement [read_statements $::env(VIEW_SDC).reread] {
        dict incr counts $statement -1
    }
    set missing {}
    set extra {}
    dict for {statement count} $counts {
        if {$count > 0} {
            lappend missing $statement
        } elseif {$count < 0} {
            lappend extra $statement
        }
    }
    if {[llength $missing] || [llength $extra]} {
        puts "FAILED: $::env(VIEW_SDC) gives [llength $missing] statements less and [llength $extra] more than the constraints"
        foreach statement [lrange [concat $missing $extra] 0 9] {
            puts "  $statement"
        }
        exit 1
    }
    file delete $resolved $::env(VIEW_SDC).reread
    puts "timing constraints: $::env(VIEW_SDC) reads back as the $expected statements of mode $mode"
    exit 0
}

# Resolve the mode on the built tree
# The port delays are written against the register clock pin that the mean
# clock arrival picks, so the file stands alone.
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/read_constraints.tcl
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $resolved
set statements [read_statements $resolved]

# Count the bits of each bus port
set widths {}
foreach port [get_ports *] {
    if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> bus]} {
        dict incr widths $bus
    }
}

# Gather the statements that differ only in their port
# Each keeps the place of its first port, so the order of the statements
# for one port stays as written.
set sections {
    clocks {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
        set_clock_transition set_propagated_clock set_clock_groups}
    "case analysis" {set_case_analysis}
    "on-chip variation" {set_timing_derate}
    "port drivers and loads" {set_driving_cell set_load set_max_transition set_max_capacitance set_max_fanout
        set_input_transition}
    "port budgets" {set_input_delay set_output_delay}
    exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing}
}
set order {}
set ports {}
foreach statement $statements {
    if {[regexp {^(.*) \[get_ports \{([^\{\}\s]+)\}\]$} $statement -> head port]} {
        if {![dict exists $ports $head]} {
            lappend order $head
        }
        dict lappend ports $head $port
    } else {
        lappend order $statement
    }
}

# Name whole buses by their wildcard
proc port_list {names widths} {
    set buses {}
    set singles {}
    foreach name $names {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend buses $bus $bit
        } else {
            lappend singles $name
        }
    }
    set patterns [lsort $singles]
    foreach bus [lsort [dict keys $buses]] {
        set bits [lsort -integer -unique [dict get $buses $bus]]
        if {[llength $bits] == [dict get $widths $bus]} {
            lappend patterns "$bus\[*\]"
        } else {
            foreach bit $bits {
                lappend patterns "$bus\[$bit\]"
            }
        }
    }
    return $patterns
}

# Sort the statements into sections
set sorted {}
foreach statement $order {
    set text $statement
    if {[dict exists $ports $statement]} {
        set patterns [port_list [dict get $ports $statement] $widths]
        set text "$statement \[get_ports {[join $patterns { }]}\]"

        # Break a long statement before its reference pin and its ports
        if {[string length $text] > 110} {
            set lines {}
            set line ""
            foreach pattern $patterns {
                if {$line ne "" && [string length "$line $pattern"] > 90} {
                    lappend lines $line
                    set line ""
                }
                append line [expr {$line eq "" ? "" : " "}] $pattern
            }
            lappend lines $line
            set head [string map [list " -reference_pin " " \\\n    -reference_pin "] $statement]
            set text "$head \\\n    \[get_ports {[join $lines " \\\n        "]}\]"
        }
    }
    set command [lindex [split $statement] 0]
    set found other
    dict for {section commands} $sections {
        if {$command in $commands} {
            set found $section
            break
        }
    }
    if {$command eq "current_design"} {
        set found design
    }
    dict lappend sorted $found $text
}

# Write the file
# Port budgets after the tree count from the mean clock arrival, here as the
# arrival at the register clock pin named by -reference_pin.
set handle [open $::env(VIEW_SDC) w]
puts $handle "# $design constraints, mode $mode"
puts $handle "# Written by flow/common/handoff_sdc.tcl from $::env(SDC_FILE) on $::env(VIEW_STAGE) of $design."
puts $handle "# Times in ps, capacitance in fF. Port budgets count from the clock pin named"
puts $handle "# by -reference_pin, the register whose clock arrival is closest to the mean."
foreach section [concat design [dict keys $sections] other] {
    if {![dict exists $sorted $section]} {
        continue
    }
    puts $handle ""
    if {$section ne "design"} {
        puts $handle "# [string toupper [string index $section 0]][string range $section 1 end]"
    }
    puts $handle [join [dict get $sorted $section] \n]
    if {$section eq "design"} {
        puts $handle "set_units -time ps -capacitance fF"
    }
}
close $handle
puts "timing constraints: $::env(VIEW_SDC), mode $mode, [llength $statements] statements"
