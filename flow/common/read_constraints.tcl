# Read the constraints

# Refuse a name that matches nothing
# OpenSTA only warns when a pattern finds nothing, and the constraint then
# silently covers less. Each query checks its patterns one by one for the
# length of read_sdc.
namespace eval ::strict_query {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::strict_query::$query
    proc ::$query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects -hsc}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" ni $options && "-of_objects" ni $options} {
            foreach pattern $patterns {
                if {[llength [::strict_query::QUERY {*}$options $pattern]] == 0} {
                    error "constraint matches nothing: QUERY $pattern"
                }
            }
        }
        set found [::strict_query::QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $options} {
            error "constraint matches nothing: QUERY $args"
        }
        return $found
    }]
}

set failed [catch {read_sdc $::env(SDC_FILE)} message]

# Restore the queries
foreach query $queries {
    rename ::$query {}
    rename ::strict_query::$query ::$query
}
if {$failed} {
    error "reading $::env(SDC_FILE): $message"
}
