# ECO top timing view

source $::env(FLOW_DIR)/settings.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
if {$mode ni {func shift}} {
    error "timing views are written for mode func or shift, not '$mode'"
}
if {$mode eq "func"} {
    set library attn_top_$corner
} else {
    set library attn_top_${mode}_$corner
}

# Load one corner alone
foreach file $::env(VIEW_LIB_FILES) {
    read_liberty $file
}
read_db $::env(VIEW_DB)

# Read the mode's constraints without port drivers
# A timing model counts a port driver's delay into every arc, so the views
# read a copy of the constraints without set_driving_cell.
set ::env(SIGNOFF_MODE) $mode
set ::env(SDC_FILE) $::env(VIEW_SDC)
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/read_constraints.tcl
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Find the inputs that end under a bound
# The model's setup arc credits the capturing register's clock latency, even
# where the constraints bound the path with -ignore_clock_latency. Those
# arcs are written again below without that credit.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set bounded {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 20 -endpoint_path_count 1] {
        if {[$end is_path_delay] && $name ni $bounded} {
            lappend bounded $name
        }
    }
}
puts "views: $library, inputs under a bound: [join $bounded {, }]"

write_timing_model -library_name $library $::env(VIEW_LIB)

# Drive the other inputs as the constraints do
# Detailed timing keeps the worst slew at each pin, so an input that meets a
# bounded input's path at a gate can set the slew along the rest of that
# path through its own port driver. The bounded arcs are therefore measured
# with the constraints' driver on every input but the clock ports and the
# bounded inputs, whose slews index the tables.
# Releases 1.1 and 1.2 keep their views as released, so only a set that
# asks for it (VIEW_RESET_DRIVERS) is measured so.
if {[info exists ::env(VIEW_RESET_DRIVERS)] && $::env(VIEW_RESET_DRIVERS) ne ""} {
    set handle [open $::env(VIEW_DRIVERS)]
    set driver_text [string trim [read $handle]]
    close $handle
    if {![regexp {^set_driving_cell\s+(.*\S)\s+\[all_inputs\]$} $driver_text -> driver_options]} {
        error "$::env(VIEW_DRIVERS) holds no single set_driving_cell on all inputs"
    }
    set driven {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name ni $clock_ports && $name ni $bounded} {
            lappend driven $port
        }
    }
    set_driving_cell {*}$driver_options $driven
    puts "views: [llength $driven] other inputs driven by set_driving_cell $driver_options"
}

# Data path and check of a bounded input, without clock latency
# Every bounded end of the input counts, at the clock and data slews given,
# with the derates of the constraints, which the model's checks keep too.
# All the ends must share one bound, or the worst slack would not pick the
# worst sum.
proc bounded_margin {port transition clock_port clock_slew data_slew} {
    set_input_transition $clock_slew [get_ports $clock_port]
    set_input_transition $data_slew [get_ports $port]
    set ends [find_timing_paths -${transition}_from [get_ports $port] -path_delay max \
        -group_path_count 20 -endpoint_path_count 1]
    set worst ""
    set bounds {}
    foreach end $ends {
        if {![$end is_path_delay]} {
            continue
        }
        set clock [get_property $end endpoint_clock]
        if {$clock eq "" || $clock_port ni [lmap source [get_property $clock sources] {get_full_name $source}]} {
            continue
        }
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set margin [sta::time_sta_ui [$end margin]]
        set required [sta::time_sta_ui [$end data_required_time]]
        lappend bounds [format %.2f [expr {$required + $margin - $start}]]
        set sum [expr {$arrival - $start + $margin}]
        if {$worst eq "" || $sum > $worst} {
            set worst $sum
        }
    }
    if {[llength [lsort -unique $bounds]] > 1} {
        error "$port ends under several bounds ([join [lsort -unique $bounds] {, }] ps) at $clock_port"
    }
    return $worst
}

# Values of one bounded table
# Each cell keeps the written value where that is larger, so an ordinary
# check that binds harder stays in the arc.
proc bounded_values {port transition clock_port template written} {
    set slews {}
    foreach key {variable_1 variable_2} index {index_1 index_2} {
        if {![dict exists $template $key]} {
            continue
        }
        switch [dict get $template $key] {
            related_pin_transition {dict set slews clock [dict get $template $index]}
            constrained_pin_transition {dict set slews data [dict get $template $index]}
            default {error "$port: unexpected table variable [dict get $template $key]"}
        }
    }
    if {![dict exists $slews clock] || ![dict exists $slews data]} {
        error "$port: the setup table is not indexed by both slews"
    }
    set first [dict get $template variable_1]
    set rows {}
    set raised {}
    set cell 0
    foreach row [dict get $template index_1] {
        set values {}
        foreach column [dict get $template index_2] {
            if {$first eq "related_pin_transition"} {
                set margin [bounded_margin $port $transition $clock_port $row $column]
            } else {
                set margin [bounded_margin $port $transition $clock_port $column $row]
            }
            if {$margin eq ""} {
                error "$port: no bounded path to $clock_port"
            }
            set old [lindex $written $cell]
            set new [expr {max($margin, $old)}]
            lappend values [format %.2f $new]
            lappend raised [expr {$new - $old}]
            incr cell
        }
        lappend rows "\"[join $values ,]\""
    }
    if {$cell != [llength $written]} {
        error "$port: the written table holds [llength $written] values, its template $cell"
    }
    return [list $rows [tcl::mathfunc::min {*}$raised] [tcl::mathfunc::max {*}$raised]]
}

# Read the written view
set handle [open $::env(VIEW_LIB)]
set lines [split [read $handle] \n]
close $handle

# Read the table templates
set templates {}
foreach line $lines {
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> name]} {
        set template $name
    } elseif {[info exists template] && [regexp {^\s*(variable_\d|index_\d)\s*[:(]\s*"?([^";)]*)"?} $line -> key value]} {
        dict set templates $template $key [string map {, " "} [string trim $value]]
    } elseif {[regexp {^\s*\}} $line]} {
        unset -nocomplain template
    }
}

# Write the bounded inputs' setup tables again
set output {}
set pin ""
set timing_type ""
set related ""
set rewritten {}
set count [llength $lines]
for {set index 0} {$index < $count} {incr index} {
    set line [lindex $lines $index]
    lappend output $line
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin] || [regexp {^\s*timing\(\)\s*\{} $line]} {
        set timing_type ""
        set related ""
    }
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> timing_type
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
    if {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> transition table]
        && $pin in $bounded && $timing_type in {setup_rising setup_falling}} {

        # Gather the written values, which run over several lines
        set block ""
        while {[incr index] < $count} {
            append block [lindex $lines $index]
            if {[string match {*);*} [lindex $lines $index]]} {
                break
            }
        }
        if {![regexp {values\((.*)\)\s*;} $block -> numbers]} {
            error "$pin: no values after its $transition constraint"
        }
        set written [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $numbers]
        lassign [bounded_values $pin $transition $related [dict get $templates $table] $written] rows low high
        lappend output " values([join $rows ",\\\n "]);"
        dict lappend rewritten $pin [format "%s %.1f to %.1f ps" $transition $low $high]
    }
}

# Every bounded input must have had its arcs written again
foreach port $bounded {
    if {![dict exists $rewritten $port]} {
        error "$port ends under a bound, but the view holds no setup arc of it"
    }
    puts "views: $port setup arcs raised by [join [dict get $rewritten $port] {, }]"
}
set handle [open $::env(VIEW_LIB).part w]
puts -nonewline $handle [join $output \n]
close $handle
file rename -force $::env(VIEW_LIB).part $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB) with [dict size $rewritten] bounded inputs"
