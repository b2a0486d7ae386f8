# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set started [clock seconds]
set corners {SS FF}
set parasitics $::env(FLAT_PARASITICS)
proc fail {message} {
    puts "flat: FAILED: $message"
    exit 1
}
proc need {file} {
    if {$file eq "" || ![file exists $file]} {
        fail "missing file '$file'"
    }
}

# Refuse missing inputs before the long reads
if {$parasitics ni {spef none}} {
    fail "FLAT_PARASITICS must be spef or none, not '$parasitics'"
}
foreach corner $corners {
    foreach lib $::env(FLAT_LIBS_$corner) {
        need $lib
    }
    if {$parasitics eq "spef"} {
        need $::env(FLAT_TILE_SPEF_$corner)
        need $::env(FLAT_TOP_SPEF_$corner)
    }
}
need $::env(FLAT_TILE_NETLIST)
need $::env(FLAT_TOP_NETLIST)
need $::env(FLAT_SDC)

# Read both corners' libraries and both levels' netlists
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(FLAT_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
puts "flat: reading $::env(FLAT_TILE_NETLIST) and $::env(FLAT_TOP_NETLIST)"
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design attn_top
set tiles [get_cells -filter "ref_name == attn_tile" *]
puts "flat: attn_top linked with [llength $tiles] tiles as netlists"
if {[llength $tiles] != 16} {
    fail "expected 16 tiles"
}

# Read each tile's parasitics at its own instance, then the top's
if {$parasitics eq "spef"} {
    foreach corner $corners {
        set start [clock seconds]
        foreach tile $tiles {
            read_spef -corner $corner -path [get_full_name $tile] $::env(FLAT_TILE_SPEF_$corner)
        }
        read_spef -corner $corner $::env(FLAT_TOP_SPEF_$corner)
        puts "flat: $corner parasitics read in [expr {[clock seconds] - $start}] s"
    }
    set ::clock_tree_built 1
} else {
    puts "flat: NOTE no parasitics and ideal clocks, because the netlists are placed and not yet routed"
}

# Read the constraints of the mode
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(FLAT_SDC)
if {$parasitics eq "spef"} {
    set_propagated_clock [all_clocks]
}
puts "flat: mode $mode, constraints $::env(FLAT_SDC), [expr {[clock seconds] - $started}] s so far"

# Group the paths that cross a tile boundary
# The groups only sort paths for the reports below and change no slack.
set inputs [get_pins -of_objects $tiles -filter "direction == input"]
set outputs [get_pins -of_objects $tiles -filter "direction == output"]
group_path -name into_tiles -through $inputs
group_path -name out_of_tiles -through $outputs

# Report slack at each corner
set misses 0
foreach corner $corners {
    set setup_wns [worst_slack -max -scene $corner]
    set setup_tns [total_negative_slack -max -scene $corner]
    set hold_wns [worst_slack -min -scene $corner]
    set hold_tns [total_negative_slack -min -scene $corner]
    puts [format "flat: %-5s %s  setup WNS %8.1f ps TNS %10.1f ps  hold WNS %8.1f ps TNS %10.1f ps" \
        $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    if {$setup_wns < 0 || $hold_wns < 0} {
        incr misses
    }
}
puts "flat: timed in [expr {[clock seconds] - $started}] s so far"

# Show the worst paths that cross a tile boundary
set report $::env(FLAT_REPORT)
file delete $report
foreach corner $corners {
    foreach {delay side} {max setup min hold} {
        foreach {group way} {into_tiles "into a tile" out_of_tiles "out of a tile"} {
            sta::redirect_string_begin
            report_checks -path_group $group -path_delay $delay -scenes $corner -group_path_count 3 -format end
            set text [sta::redirect_string_end]
            puts "flat: $mode $corner $side, worst paths $way:"
            foreach line [split $text "\n"] {
                if {[regexp {\((MET|VIOLATED)\)$} $line]} {
                    puts "flat:   $line"
                }
            }
            sta::redirect_string_begin
            report_checks -path_group $group -path_delay $delay -scenes $corner -fields {fanout} -digits 1
            set text [sta::redirect_string_end]
            set handle [open $report a]
            puts $handle "# $mode $corner $side, worst path $way\n$text"
            close $handle
        }
    }
}
# Show the worst endpoints of every path group, the top's and the tiles' own included
foreach corner $corners {
    foreach {delay side} {max setup min hold} {
        sta::redirect_string_begin
        report_checks -path_delay $delay -scenes $corner -group_path_count 4 -endpoint_path_count 1 -format end
        set text [sta::redirect_string_end]
        puts "flat: $mode $corner $side, worst endpoints of each group:"
        foreach line [split $text "\n"] {
            if {[regexp {\((MET|VIOLATED)\)$} $line]} {
                puts "flat:   $line"
            }
        }
    }
}
puts "flat: full paths in $report, [expr {[clock seconds] - $started}] s in all"

if {$misses} {
    fail "negative slack in mode $mode"
}
puts "flat: mode $mode meets setup and hold at SS and FF"
