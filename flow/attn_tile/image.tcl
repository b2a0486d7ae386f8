# Routed tile picture

read_lef $::env(TECH_LEF)
foreach file $::env(SC_LEF_FILES) {
    read_lef $file
}
read_def $::env(IMAGE_DEF)

# Frame the die exactly where the spares are marked on the picture
set frame {}
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set frame [list -area [list [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
        [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]]
}

# Draw the signal wires over the cells
# The rails and straps would hide the routing, and fill adds only noise.
set image [file normalize $::env(IMAGE_FILE)]
file delete -force $image
save_image {*}$frame \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -width $::env(IMAGE_WIDTH) \
    $image
if {![file exists $image]} {
    error "no picture written to $image"
}
puts "picture $image, [file size $image] bytes"
