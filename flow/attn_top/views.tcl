# Top hand-off views

source $::env(FLOW_DIR)/settings.tcl
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the functional constraints with the tree built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/read_constraints.tcl
set_propagated_clock [all_clocks]
set views $::env(VIEWS_DIR)
file mkdir $views

# Write the abstract and the netlist
write_abstract_lef -bloat_occupied_layers $views/attn_top.lef
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $views/attn_top.v

# Hand on the final stage's extraction
# The copy keeps the source's time, so it is dated anew, or make would find
# it older than this script and run the session again at every call.
file copy -force $::env(RESULTS_DIR)/6_final.spef $views/attn_top.spef
file mtime $views/attn_top.spef [clock seconds]
puts "views: wrote attn_top.lef, attn_top.v and attn_top.spef in $views"
