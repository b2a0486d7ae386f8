# Slack at the tile ports, from the tile's timing view or its netlist

set corner $::env(PORT_CORNER)
set analysis $::env(PORT_ANALYSIS)
proc fail {message} {
    puts "ports: FAILED: $message"
    exit 1
}
if {$analysis ni {view flat}} {
    fail "PORT_ANALYSIS must be view or flat, not '$analysis'"
}
set inputs [concat $::env(PORT_LIBS) $::env(PORT_TOP_NETLIST) $::env(PORT_TOP_SPEF) $::env(PORT_SDC)]
if {$analysis eq "view"} {
    lappend inputs $::env(PORT_TILE_LIB)
} else {
    lappend inputs $::env(PORT_TILE_NETLIST) $::env(PORT_TILE_SPEF)
}
foreach file $inputs {
    if {![file exists $file]} {
        fail "missing file '$file'"
    }
}

# Read one corner, with the tiles as views or as netlists
foreach lib $::env(PORT_LIBS) {
    read_liberty $lib
}
if {$analysis eq "view"} {
    read_liberty $::env(PORT_TILE_LIB)
} else {
    read_verilog $::env(PORT_TILE_NETLIST)
}
read_verilog $::env(PORT_TOP_NETLIST)
link_design attn_top
set tiles [get_cells -filter "ref_name == attn_tile" *]
if {[llength $tiles] != 16} {
    fail "expected 16 tiles, found [llength $tiles]"
}
if {$analysis eq "flat"} {
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(PORT_TILE_SPEF)
    }
}
read_spef $::env(PORT_TOP_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
puts "ports: $analysis $corner, [llength $tiles] tiles read"

# Write the worst setup and hold slack through each tile pin
# A pin on no timed path (clock, supply, a constant input) is written as
# none. Each slack names whether its path starts or ends at a top-level
# port, whose budget counts from a reference register that differs between
# the two analyses.
set handle [open $::env(PORT_OUTPUT) w]
puts $handle "pin\tdirection\tsetup_ps\tsetup_through\thold_ps\thold_through"
set timed 0
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
        set fields [list [get_full_name $pin] [get_property $pin direction]]
        set found 0
        foreach delay {max min} {
            set path [lindex [find_timing_paths -through $pin -path_delay $delay] 0]
            if {$path eq ""} {
                lappend fields none none
                continue
            }
            set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            set through registers
            foreach end $ends {
                if {[string first / $end] < 0} {
                    set through port
                }
            }
            lappend fields [format %.2f [get_property $path slack]] $through
            set found 1
        }
        incr timed $found
        puts $handle [join $fields \t]
    }
}
close $handle
puts "ports: $analysis $corner, $timed timed tile pins written to $::env(PORT_OUTPUT)"
