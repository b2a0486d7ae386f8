# ECO picture around the APB registers

read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $file
}
read_def $::env(IMAGE_DEF)

# Highlight the new cells and the changed nets
foreach pattern $::env(IMAGE_CELLS) {
    select -type Inst -name $pattern -highlight 0
}
set changes [open $::env(IMAGE_NETS)]
foreach net [split [string trim [read $changes]] \n] {
    select -type Net -name $net -highlight 1
}
close $changes

set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
set image [file normalize $::env(IMAGE_FILE)]
file delete -force $image
save_image {*}$options -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) $image
if {![file exists $image]} {
    error "image.tcl: no picture written to $image"
}
puts "image: wrote $image"
