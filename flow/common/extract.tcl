# Extract the routed wires

# Read the extraction back for each corner
# The SPEF carries the extraction to the timer. Each loaded corner reads it,
# so that hold at the fast corner sees the same wires as setup at the slow.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef_file
if {[info exists corners]} {
    foreach corner $corners {
        read_spef -corner $corner $spef_file
    }
} else {
    read_spef $spef_file
}
