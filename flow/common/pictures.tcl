# Layout pictures

read_lef $::env(TECH_LEF)
foreach file $::env(SC_LEF_FILES) {
    read_lef $file
}
read_def $::env(RESULTS_DIR)/$::env(PICTURE_STAGE).def
set picture $::env(REPORTS_DIR)/$::env(PICTURE_STAGE)

# Draw cells, pins and straps
# The rails on M1 and M2 would cover the cells.
save_image -resolution 0.1 \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    $picture.layout.png
puts "picture $picture.layout.png"

# Draw the estimated routing demand
save_image -resolution 0.1 \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {{Shape Types/Pins} false} \
    $picture.congestion.png
puts "picture $picture.congestion.png"
