# Tile pins

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $micron}]
set die_top [expr {double([$die yMax]) / $micron}]

# List the pins in edge order
set pin_names {}
foreach entry $::env(PIN_ORDER) {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus low high]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend pin_names "$bus\[$bit\]"
        }
    } elseif {[regexp {^(\w+)\[\*\]$} $entry -> bus]} {
        for {set bit 0} {[$block findBTerm "$bus\[$bit\]"] ne "NULL"} {incr bit} {
            lappend pin_names "$bus\[$bit\]"
        }
    } else {
        lappend pin_names $entry
    }
}

# Check that the order names every signal port once
foreach name $pin_names {
    if {[$block findBTerm $name] eq "NULL"} {
        error "PIN_ORDER names $name, which is no port"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set count [llength [lsearch -all -exact $pin_names $name]]
    if {$count != 1} {
        error "PIN_ORDER names port $name $count times"
    }
}

# Find free M5 tracks
# Tracks above the M5 straps are left out, so every pin wire can drop
# straight into the core.
set layer [[$block getTech] findLayer $::env(PIN_LAYER)]
set pin_width [expr {double([$layer getWidth]) / $micron}]
set track_pitch 0.048
set track_offset 0.012
set strap_pair [expr {2 * $::env(PDN_M5_WIDTH) + $::env(PDN_M5_SPACING)}]
set keepout 0.1
set first [expr {$::env(CORE_MARGIN_X) + 0.5}]
set last [expr {$die_right - $::env(CORE_MARGIN_X) - 0.5}]
set tracks {}
for {set x [expr {$track_offset + ceil(($first - $track_offset) / $track_pitch) * $track_pitch}]} {$x <= $last} {set x [expr {$x + $track_pitch}]} {
    set from_strap [expr {fmod($x - $::env(PDN_M5_OFFSET) + $keepout, $::env(PDN_M5_PITCH))}]
    if {$from_strap >= 0 && $from_strap <= $strap_pair + 2 * $keepout} continue
    lappend tracks $x
}
set count [llength $pin_names]
if {[llength $tracks] < $count} {
    error "only [llength $tracks] free tracks for $count pins"
}

# Spread the pins evenly along the edge
set pin_length [expr {4 * $track_pitch}]
switch $::env(PIN_EDGE) {
    north { set y [expr {$die_top - $pin_length / 2}] }
    south { set y [expr {$pin_length / 2}] }
    default { error "PIN_EDGE must be north or south" }
}
for {set index 0} {$index < $count} {incr index} {
    set track [expr {round(double($index) * ([llength $tracks] - 1) / ($count - 1))}]
    place_pin -pin_name [lindex $pin_names $index] -layer $::env(PIN_LAYER) \
        -location [list [lindex $tracks $track] $y] -pin_size [list $pin_width $pin_length]
}
puts "pins: $count on the $::env(PIN_EDGE) edge, $::env(PIN_LAYER), [llength $tracks] free tracks"
