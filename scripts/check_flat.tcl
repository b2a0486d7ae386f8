# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set started [clock seconds]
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
if {$corner ni {SS FF}} {
    fail "FLAT_CORNER must be SS or FF, not '$corner'"
}
foreach lib $::env(FLAT_LIBS) {
    need $lib
}
if {$parasitics eq "spef"} {
    need $::env(FLAT_TILE_SPEF)
    need $::env(FLAT_TOP_SPEF)
}
need $::env(FLAT_TILE_NETLIST)
need $::env(FLAT_TOP_NETLIST)
need $::env(FLAT_SDC)

# Read one corner's libraries and both levels' netlists
# Each corner is timed in a session of its own, as sign-off does, so that no
# delay or parasitic of one corner can stand in for the other's.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
puts "flat: $corner, reading $::env(FLAT_TILE_NETLIST) and $::env(FLAT_TOP_NETLIST)"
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
    set start [clock seconds]
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
    }
    read_spef $::env(FLAT_TOP_SPEF)
    puts "flat: $corner parasitics read in [expr {[clock seconds] - $start}] s"
    set ::clock_tree_built 1
} else {
    puts "flat: NOTE no parasitics and ideal clocks, because the netlists are placed and not yet routed"
}

# Count the drivers without parasitics, level by level
# A driver whose net has no load (a full adder's unused output) carries no
# parasitics in the extraction, and is counted apart. Any other driver
# without them means that a SPEF did not attach, and fails the check.
if {$parasitics eq "spef"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set found ""
    set unloaded [dict create]
    set missing [dict create]
    set examples {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            set found $count
            continue
        }
        if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
            continue
        }
        if {[dict size $missing] > 0 && [tcl::mathop::+ {*}[dict values $missing]] >= 2000} {
            continue
        }
        # A driver is a cell pin or a top input port
        set pin [get_pins -quiet $line]
        if {$pin eq ""} {
            set pin [get_ports -quiet $line]
        }
        if {$pin eq ""} {
            fail "unparsed line in the parasitic annotation report: '$line'"
        }
        if {[regexp {^(u_tile_\d+)/} $line -> level] == 0} {
            set level attn_top
        }
        set net [get_nets -quiet -of_objects $pin]
        set loads {}
        if {$net ne ""} {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        }
        if {[llength $loads] == 0} {
            dict incr unloaded $level
        } else {
            dict incr missing $level
            if {[llength $examples] < 5} {
                lappend examples $line
            }
        }
    }
    if {$found eq "" || ![info exists partial]} {
        fail "the parasitic annotation report has no totals"
    }
    # Past 2,000 such drivers only the report's totals are read
    foreach level [concat attn_top [lmap tile $tiles {get_full_name $tile}]] {
        set none [expr {[dict exists $unloaded $level] ? [dict get $unloaded $level] : 0}]
        set absent [expr {[dict exists $missing $level] ? [dict get $missing $level] : 0}]
        puts [format "flat: %s parasitics %-9s %6d drivers without a load and none, %6d with loads and none" \
            $corner $level $none $absent]
    }
    puts "flat: $corner $found drivers unannotated, $partial partially"
    if {[dict size $missing] > 0} {
        fail "drivers with loads have no parasitics at $corner, such as [join $examples {, }]"
    }
    if {$partial > 0} {
        fail "$partial drivers are only partly annotated"
    }
}

# Take the top's port references from its sign-off run
# The port budgets count from the top's own registers. Over the flat netlist
# the constraints' mean clock arrival would take in the tiles' registers, so
# the check gives them the reference pin of each clock that the top's
# sign-off chose in this mode at this corner.
if {[info exists ::env(FLAT_TOP_SIGNOFF)] && $::env(FLAT_TOP_SIGNOFF) ne ""} {
    set effective $::env(FLAT_TOP_SIGNOFF)/timing/$mode/$corner/effective.sdc
    need $effective
    set references [dict create]
    set file [open $effective]
    foreach line [split [read $file] "\n"] {
        if {![string match "set_input_delay *" $line] && ![string match "set_output_delay *" $line]} continue
        if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference]} continue
        if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
            fail "unparsed line in $effective: '$line'"
        }
        if {[dict exists $references $clock] && [dict get $references $clock] ne $reference} {
            fail "$effective gives clock $clock two reference pins"
        }
        dict set references $clock $reference
    }
    close $file
    if {[dict size $references] == 0} {
        fail "$effective gives no port reference pin"
    }
    set ::env(PORT_REFERENCE_PINS) $references
    dict for {clock reference} $references {
        puts "flat: $mode $corner port budgets of $clock count from $reference, as the top's sign-off"
    }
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

# Registers of each tile
set tile_registers [dict create]
foreach tile $tiles {
    set name [get_full_name $tile]
    dict set tile_registers $name [get_cells $name/* -filter "is_sequential == 1"]
}

# Take the timer's readings
# The timer's hook, where the timer has one, names each reading and the
# commands that set it up. The router's timer delays a gate whose inputs carry
# one signal and switch together, which the sign-off command's timer does not,
# so its hook gives a reading as sign-off times and one with that delay.
# Without a hook there is one reading, the timer's own.
set readings {own {}}
if {[info exists ::env(HOOKS_DIR)] && [file exists $::env(HOOKS_DIR)/flat_timing.tcl]} {
    source $::env(HOOKS_DIR)/flat_timing.tcl
    set readings $flat_readings
}
set report $::env(FLAT_REPORT)
file delete $report
set failed_readings {}
foreach {reading setup_commands} $readings {
    eval $setup_commands

    # Report slack
    set setup_wns [worst_slack -max]
    set setup_tns [total_negative_slack -max]
    set hold_wns [worst_slack -min]
    set hold_tns [total_negative_slack -min]
    puts [format "flat: %-5s %s %-7s setup WNS %8.1f ps TNS %10.1f ps  hold WNS %8.1f ps TNS %10.1f ps" \
        $mode $corner $reading $setup_wns $setup_tns $hold_wns $hold_tns]
    if {$setup_wns < 0 || $hold_wns < 0} {
        lappend failed_readings $reading
    }

    # Find the worst instance of the tile
    # Its figure compares with the tile's own sign-off, which times the same
    # registers alone.
    foreach {delay side} {max setup min hold} {
        set worst ""
        foreach {name registers} $tile_registers {
            foreach path [sta::find_timing_paths -path_delay $delay -to $registers \
                -group_path_count 1 -endpoint_path_count 1] {
                set slack [expr {[$path slack] * 1e12}]
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name [$path pin]]]
                }
            }
        }
        if {$worst eq ""} {
            fail "no $side path ends in a tile"
        }
        puts [format "flat: %-5s %s %-7s %s inside the tiles %8.1f ps at %s" \
            $mode $corner $reading $side {*}$worst]
    }

    # Show the worst paths that cross a tile boundary
    foreach {delay side} {max setup min hold} {
        foreach {group way} {into_tiles "into a tile" out_of_tiles "out of a tile"} {
            sta::redirect_string_begin
            report_checks -path_group $group -path_delay $delay -group_path_count 3 -format end
            set text [sta::redirect_string_end]
            puts "flat: $mode $corner $reading $side, worst paths $way:"
            foreach line [split $text "\n"] {
                if {[regexp {\((MET|VIOLATED)\)$} $line]} {
                    puts "flat:   $line"
                }
            }
            sta::redirect_string_begin
            report_checks -path_group $group -path_delay $delay -fields {fanout} -digits 1
            set text [sta::redirect_string_end]
            set handle [open $report a]
            puts $handle "# $mode $corner $reading $side, worst path $way\n$text"
            close $handle
        }
    }

    # Show the worst endpoints of every path group, the top's and the tiles' own included
    foreach {delay side} {max setup min hold} {
        sta::redirect_string_begin
        report_checks -path_delay $delay -group_path_count 4 -endpoint_path_count 1 -format end
        set text [sta::redirect_string_end]
        puts "flat: $mode $corner $reading $side, worst endpoints of each group:"
        foreach line [split $text "\n"] {
            if {[regexp {\((MET|VIOLATED)\)$} $line]} {
                puts "flat:   $line"
            }
        }
        sta::redirect_string_begin
        report_checks -path_delay $delay -fields {slew cap input_pins} -digits 1
        set text [sta::redirect_string_end]
        set handle [open $report a]
        puts $handle "# $mode $corner $reading $side, worst path of the design\n$text"
        close $handle
    }
    puts "flat: $reading reading done, [expr {[clock seconds] - $started}] s so far"
}
puts "flat: full paths in $report, [expr {[clock seconds] - $started}] s in all"

if {[llength $failed_readings] > 0} {
    fail "negative slack in mode $mode at $corner, reading [join $failed_readings {, }]"
}
puts "flat: mode $mode meets setup and hold at $corner"
