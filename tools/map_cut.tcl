# Cut mapping with gatesyn

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "map_cut.tcl: $name is not set"
    }
    return $::env($name)
}

set_thread_count 1

# Read the libraries and free only the spare kinds
# Every other cell is barred, so each gate of the netlist has a spare of its
# kind. The kinds include weak cells that the flow's synthesis bars.
read_liberty {*}[setting LIB_FILES]
set cells [setting CUT_CELLS]
set_dont_use *
unset_dont_use $cells
set tie_low [lsearch -inline -glob $cells TIELO*]
set tie_high [lsearch -inline -glob $cells TIEHI*]
if {$tie_low eq "" || $tie_high eq ""} {
    error "map_cut.tcl: CUT_CELLS names no tie pair"
}
set_tie_cells -low [list $tie_low L] -high [list $tie_high H] -per_port
set_port_buffer -none

# Build for the fewest cells
# The cut has no clock, so synthesis builds for area, which the Liberty
# copies of the flow count as one for every cell.
read_rtl -top [setting CUT_MODULE] [setting CUT_VERILOG]
link_design [setting CUT_MODULE]
synthesize -effort high -goal area

report_cell_usage -flat
puts "cut cells [llength [get_cells *]]"
write_netlist -flat -noattr [setting CUT_NETLIST]
puts "cut mapping of [setting CUT_MODULE] done"
