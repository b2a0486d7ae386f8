# ECO top abstract, netlist and parasitics

source $::env(FLOW_DIR)/settings.tcl
foreach file $::env(VIEW_LIB_FILES) {
    read_liberty $file
}
read_db $::env(VIEW_DB)
set views $::env(VIEWS_DIR)
file mkdir $views

# Write the abstract and the netlist
write_abstract_lef -bloat_occupied_layers $views/attn_top.lef
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $views/attn_top.v

# Hand on the final extraction
# The copy is dated anew, or make would find it older than this script.
file copy -force $::env(VIEW_SPEF) $views/attn_top.spef
file mtime $views/attn_top.spef [clock seconds]
puts "views: wrote attn_top.lef, attn_top.v and attn_top.spef in $views"
