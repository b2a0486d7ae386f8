# Routed tile picture

read_lef $::env(TECH_LEF)
foreach file $::env(SC_LEF_FILES) {
    read_lef $file
}
read_def $::env(IMAGE_DEF)

# Draw the signal wires over the cells
# The rails and straps would hide the routing, and fill adds only noise.
set image [file normalize $::env(IMAGE_FILE)]
file delete -force $image
save_image \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -width $::env(IMAGE_WIDTH) \
    $image
if {![file exists $image]} {
    error "no picture written to $image"
}
puts "picture $image, [file size $image] bytes"
