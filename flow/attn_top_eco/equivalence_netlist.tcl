# ECO top netlist for the equivalence check

source $::env(FLOW_DIR)/settings.tcl
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_db $::env(RESULTS_DIR)/$::env(EQUIV_STAGE).odb
set block [ord::get_db_block]

# Drop the outputs that scan stitching rewires
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
puts "removed $removed ports"

# Tie the tiles' scan inputs low, as the RTL does
# The chains reach them only after placement, and with scan_en low no tile
# register reads them.
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] equivalence_scan_tie]
set low [odb::dbNet_create $block equivalence_scan_low]
[$tie findITerm L] connect $low
set tied 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "attn_tile"} continue
    foreach term [$inst getITerms] {
        if {[string match {scan_in\[*} [[$term getMTerm] getName]]} {
            $term disconnect
            $term connect $low
            incr tied
        }
    }
}
puts "tied $tied tile scan inputs low"

write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(EQUIV_NETLIST)
