# Layout picture

read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $file
}
read_def $::env(IMAGE_DEF)

# Show cells and macros, leave out the grid
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Blockages/Placement true}]

# Frame the die exactly where the spares are marked on the picture
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    lappend options -area [list [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
        [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
}
set image [file normalize $::env(IMAGE_FILE)]
file delete -force $image
save_image {*}$options -width $::env(IMAGE_WIDTH) $image
if {![file exists $image]} {
    error "image.tcl: no picture written to $image"
}

# Add the estimated congestion (RUDY) as a second picture
if {[info exists ::env(CONGESTION_FILE)] && $::env(CONGESTION_FILE) ne ""} {
    lappend options -display_option {{Heat Maps/Estimated Congestion (RUDY)} true}
    set congestion [file normalize $::env(CONGESTION_FILE)]
    file delete -force $congestion
    save_image {*}$options -width $::env(IMAGE_WIDTH) $congestion
    if {![file exists $congestion]} {
        error "image.tcl: no picture written to $congestion"
    }
}
puts "image: wrote $image"
