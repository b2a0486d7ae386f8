# Tile floorplan

source $::env(FLOW_DIR)/settings.tcl
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_lef $::env(TECH_LEF)
foreach file $::env(SC_LEF_FILES) {
    read_lef $file
}
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
source $::env(FLOW_COMMON)/read_constraints.tcl

# Measure the scan netlist
# Every DFFHQN becomes an SDFH after the floorplan, so the core is sized with
# the scan flip-flop's area.
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN} [$master getName] SDFH scan_name]} {
        set master [$db findMaster $scan_name]
        incr flops
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# Add the taps
# Each row holds two end caps, and the rows take turns at one tap every
# 2 x TAP_DISTANCE.
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $micron / $micron}]
set row_height [expr {double([$tap getHeight]) / $micron}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set width [expr {sqrt($cell_area / $utilization / $aspect)}]
set taps [expr {$width * $aspect / $row_height * (2 + $width / (2 * $::env(TAP_DISTANCE)))}]
set core_area [expr {($cell_area + $taps * $tap_area) / $utilization}]

# Choose the outline
# A frozen outline in DIE_AREA wins over the one sized from the netlist.
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
    lassign $::env(DIE_AREA) die_width die_height
} else {
    set core_width [expr {sqrt($core_area / $aspect)}]
    set core_height [expr {$core_width * $aspect}]
    set die_width [expr {round(($core_width + 2 * $margin_x) / $::env(DIE_GRID_X)) * $::env(DIE_GRID_X)}]
    set die_height [expr {round(($core_height + 2 * $margin_y) / $::env(DIE_GRID_Y)) * $::env(DIE_GRID_Y)}]
}
puts [format "scan netlist: %d flip-flops, %.1f um2 of cells, about %.0f taps" $flops $cell_area $taps]
puts [format "outline: %.3f x %.3f um die, core %.3f x %.3f um, %.1f%% of the core for cells and taps" \
    $die_width $die_height [expr {$die_width - 2 * $margin_x}] [expr {$die_height - 2 * $margin_y}] \
    [expr {100 * ($cell_area + $taps * $tap_area) / ($die_width - 2 * $margin_x) / ($die_height - 2 * $margin_y)}]]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Insert taps
tapcell \
    -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME)

# Place the pins
source $::env(FLOW_DIR)/pins.tcl

set stage 2_1_floorplan
source $::env(FLOW_COMMON)/save_stage.tcl
