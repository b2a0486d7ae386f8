# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]

# Find the free tracks of the middle half
# Tracks over an M7 strap or within 0.1 um of one are left out, so that every
# writeback bit runs straight into the core.
set layer [[$block getTech] findLayer $::env(PIN_VER_LAYER)]
set pin_width [expr {[$layer getWidth] / double($dbu)}]
set track_grid [$block findTrackGrid $layer]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_step
set track_origin [expr {$track_origin / double($dbu)}]
set track_step [expr {$track_step / double($dbu)}]
lassign $::env(PDN_$::env(PIN_VER_LAYER)) strap_width strap_spacing strap_pitch strap_offset
set strap_pair [expr {2 * $strap_width + $strap_spacing}]
set keepout 0.1
set first [expr {$die_left + $die_width / 4}]
set last [expr {$die_left + 3 * $die_width / 4}]
set tracks {}
for {set x [expr {$track_origin + ceil(($first - $track_origin) / $track_step) * $track_step}]} {$x <= $last} {set x [expr {$x + $track_step}]} {
    set from_strap [expr {fmod($x - $core_left - $strap_offset + $keepout + $strap_pitch, $strap_pitch)}]
    if {$from_strap <= $strap_pair + 2 * $keepout} continue
    lappend tracks $x
}

# Spread the writeback pins over the middle half
# Bit order runs west to east with the valid bit in the middle. Each output
# stands on the north edge straight above its input, so every bit crosses the
# block on one M7 track.
set inputs {}
set outputs {}
for {set bit 0} {$bit < 512} {incr bit} {
    if {$bit == 256} {
        lappend inputs wb_s_valid
        lappend outputs wb_n_valid
    }
    lappend inputs "wb_s_data\[$bit\]"
    lappend outputs "wb_n_data\[$bit\]"
}
set count [llength $inputs]
if {[llength $tracks] < $count} {
    error "only [llength $tracks] free $::env(PIN_VER_LAYER) tracks for $count writeback bits"
}
set pin_length [expr {4 * $track_step}]
for {set index 0} {$index < $count} {incr index} {
    set x [lindex $tracks [expr {round(double($index) * ([llength $tracks] - 1) / ($count - 1))}]]
    place_pin -pin_name [lindex $inputs $index] -layer $::env(PIN_VER_LAYER) \
        -location [list $x [expr {$pin_length / 2}]] -pin_size [list $pin_width $pin_length]
    place_pin -pin_name [lindex $outputs $index] -layer $::env(PIN_VER_LAYER) \
        -location [list $x [expr {$die_top - $pin_length / 2}]] -pin_size [list $pin_width $pin_length]
}

# Copy pins from another layout's DEF
# A speed grade drops into the 800 MHz floorplan, so its pins take the
# shapes and places that the 800 MHz top's DEF gives them.
proc copy_pins {def_file ports} {
    global block
    set wanted [dict create]
    foreach port $ports {
        dict set wanted [get_full_name $port] 1
    }
    set file [open $def_file]
    set text [read $file]
    close $file
    set start [string first "\nPINS " $text]
    set end [string first "\nEND PINS" $text]
    if {$start < 0 || $end < 0} {
        error "pins.tcl: no PINS section in $def_file"
    }
    set copied 0
    foreach entry [regexp -all -inline {\n\s*- [^;]+;} [string range $text $start $end]] {
        if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
                $entry -> name layer_name x0 y0 x1 y1 x y]} continue
        set name [string map {\\ {}} $name]
        if {![dict exists $wanted $name]} continue
        set term [$block findBTerm $name]
        foreach pin [$term getBPins] {
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $term]
        set layer [[$block getTech] findLayer $layer_name]
        odb::dbBox_create $pin $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        $pin setPlacementStatus PLACED
        incr copied
    }
    if {$copied != [dict size $wanted]} {
        error "pins.tcl: $copied of [dict size $wanted] pins found in $def_file"
    }
    puts "pins: $copied pins copied from $def_file"
}

# Place the other pins
# Clock, resets, APB, load and scan enter from the west, and P/dS and the
# interrupt leave to the east, each where its logic is placed.
set west_ports [get_ports {clk rst_n pclk presetn apb_* s_axis_load_* scan_en scan_mode scan_in[*] scan_out[*]}]
set east_ports [get_ports {m_axis_pds_* irq_done}]
if {[info exists ::env(PIN_SOURCE_DEF)] && $::env(PIN_SOURCE_DEF) ne ""} {
    copy_pins $::env(PIN_SOURCE_DEF) [concat $west_ports $east_ports]
} else {
    set_io_pin_constraint -pin_names $west_ports -region left:*
    set_io_pin_constraint -pin_names $east_ports -region right:*
    place_pins -hor_layers $::env(PIN_HOR_LAYER) -ver_layers $::env(PIN_VER_LAYER)
}
puts "pins: $count writeback bits on [llength $tracks] free $::env(PIN_VER_LAYER) tracks, [llength $west_ports] west, [llength $east_ports] east"
