# Tile abstract

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# Block every layer that the tile uses
# The top routes over the tile only on M6 and M7, so M1 to M5 are closed
# apart from the pins, and the supply pins stay open on M5 for the top's vias.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# Count what the abstract holds
set file [open $::env(VIEW_LEF)]
set text [read $file]
close $file
set pins [regexp -all {\n\s*PIN } $text]
set supplies [regexp -all {USE (POWER|GROUND)} $text]
set layers [lsort -unique [regexp -all -inline {LAYER M[0-9]} $text]]
puts "abstract: $pins pins, $supplies supply pins, layers [join [lmap layer $layers {lindex $layer 1}] {, }]"
if {$supplies < 2} {
    error "the abstract has no supply pins"
}
