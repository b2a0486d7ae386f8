# SRAM clock and hub measurements

# Clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Mean clock arrival over a list of pins
proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin $corner]}]
    }
    expr {$sum / [llength $pins]}
}

set block [ord::get_db_block]

# Find the SRAMs and the hub registers that drive them
set srams [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *]
set sram_clock_pins {}
set sram_data_pins {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq $::env(SRAM_CLOCK_PIN)} {
        lappend sram_clock_pins $pin
    } else {
        lappend sram_data_pins $pin
    }
}
set hub_registers [get_fanin -to $sram_data_pins -startpoints_only -only_cells -flat]
set hub_clock_pins [get_pins -of_objects $hub_registers -filter "is_register_clock == 1"]
puts "clock: [llength $srams] SRAMs with [llength $sram_data_pins] inputs, driven by [llength $hub_registers] hub registers"

# Report the SRAM clock's lead and the hold slack at the SRAM inputs
proc report_sram_clock {when} {
    global hub_clock_pins sram_clock_pins sram_data_pins
    foreach corner {SS FF} {
        set hub [mean_arrival $hub_clock_pins $corner]
        set sram [mean_arrival $sram_clock_pins $corner]
        with_output_to_variable text {
            report_checks -path_delay min -scene $corner -to $sram_data_pins -format end -group_path_count 1
        }
        set hold ""
        regexp {\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $text -> hold
        puts [format "clock %s %s: hub registers %.1f ps, SRAM clock pins %.1f ps, %.1f ps ahead; SRAM input hold slack %s ps" \
            $when $corner $hub $sram [expr {$hub - $sram}] $hold]
    }
}

# Count the new cells, and those in the hub
# The hub lies between the tile columns 3 and 4.
proc count_new {before label} {
    global block
    set hub_left [[[$block findInst u_tile_03] getBBox] xMax]
    set hub_right [[[$block findInst u_tile_04] getBBox] xMin]
    set added 0
    set in_hub 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        incr added
        set box [$inst getBBox]
        if {[$box xMin] >= $hub_left && [$box xMax] <= $hub_right} {
            incr in_hub
        }
    }
    puts "hub: $label added $added cells, $in_hub of them in the hub"
}

# Names of all instances
proc instance_names {} {
    global block
    set names [dict create]
    foreach inst [$block getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}
