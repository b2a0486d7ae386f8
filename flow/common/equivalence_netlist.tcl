# Netlist for the equivalence check

source $::env(FLOW_DIR)/settings.tcl
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_db $::env(RESULTS_DIR)/$::env(EQUIV_STAGE).odb

# Drop the outputs that scan stitching rewires
# The reference leaves them out too, so the check covers the functional outputs.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    foreach pattern $::env(EQUIV_REMOVED_PORTS) {
        if {[string match "$pattern\\\[*" [$bterm getName]] || [$bterm getName] eq $pattern} {
            odb::dbBTerm_destroy $bterm
            incr removed
            break
        }
    }
}
puts "removed $removed ports"

# Leave out the physical cells
# Routed stages hold fill as well as taps.
set physical_cells [list $::env(TAP_CELL_NAME)]
if {[info exists ::env(FILL_CELLS)]} {
    lappend physical_cells {*}$::env(FILL_CELLS)
}
write_verilog -remove_cells $physical_cells $::env(EQUIV_NETLIST)
