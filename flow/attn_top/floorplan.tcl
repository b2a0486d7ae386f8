# Top floorplan

source $::env(FLOW_DIR)/settings.tcl
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $file
}
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
source $::env(FLOW_COMMON)/read_constraints.tcl

# Find the tiles and SRAMs
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_tile_([0-9]{2})$} $name -> number]} {
        dict set tiles [scan $number %d] $inst
    } elseif {[regexp {^u_sram_([kv][0-3])[./]u_macro$} $name -> slot]} {
        dict set srams $slot $inst
    }
}
if {[dict size $tiles] != 16 || [dict size $srams] != 8} {
    error "found [dict size $tiles] tiles and [dict size $srams] SRAMs, expected 16 and 8"
}

# Read the sizes from the views
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set sram_master [[dict get $srams k0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set site [$tap getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Measure the scan netlist
# Every DFFHQN becomes an SDFH after the grid is built, so the top's own
# cells are counted with the scan flip-flop's area.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regsub {^DFFHQN} [$master getName] SDFH scan_name]} {
        set master [$db findMaster $scan_name]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set sram_area [expr {8 * $sram_width * $sram_height}]
set tile_area [expr {16 * $tile_width * $tile_height}]

# Check the tile outline against the tile grid
set grid_x $::env(TILE_GRID_X)
set grid_y $::env(TILE_GRID_Y)
foreach {size grid} [list $tile_width $grid_x $tile_height $grid_y] {
    if {abs($size / $grid - round($size / $grid)) > 1e-6} {
        error [format "tile outline %.3f x %.3f um is off the %s x %s um tile grid" $tile_width $tile_height $grid_x $grid_y]
    }
}

# Stack the tile rows and the spine
set spine_height [expr {$grid_y * floor($::env(SPINE_LIMIT) / $grid_y)}]
set core_height [expr {2 * $tile_height + $spine_height}]

# Size the hub
# It holds the SRAM group and its two pin channels at least, and beyond that
# widens until the top's region comes down to its target utilization.
set channel_width [expr {$site_width * round($::env(SRAM_CHANNEL) / $site_width)}]
set group_width [expr {4 * $sram_width + 2 * $channel_width}]
set region_needed [expr {($cell_area * $::env(PLACEMENT_GROWTH) + $sram_area) / ($::env(REGION_UTILIZATION) / 100.0)}]
set hub_for_target [expr {($region_needed + $tile_area) / $core_height - 8 * $tile_width}]
set hub_width [expr {$grid_x * ceil(max($group_width, $hub_for_target) / $grid_x)}]
set core_width [expr {8 * $tile_width + $hub_width}]
set hub_left [expr {4 * $tile_width}]
set hub_right [expr {$hub_left + $hub_width}]

puts [format "outline: tile %.3f x %.3f um, SRAM %.3f x %.3f um" $tile_width $tile_height $sram_width $sram_height]
puts [format "outline: core %.3f x %.3f um, spine %.3f um, hub %.3f um (SRAM group %.3f um)" \
    $core_width $core_height $spine_height $hub_width $group_width]
puts [format "outline: top cells %.1f um2, SRAMs %.1f um2, region %.1f um2, %.1f%% before taps and repair" \
    $cell_area $sram_area [expr {$core_width * $core_height - $tile_area}] \
    [expr {100 * ($cell_area + $sram_area) / ($core_width * $core_height - $tile_area)}]]

# Make the die and rows
# The tiles and SRAMs stand flush with the core edge, so no row strip too
# narrow for taps is left around them. A margin of at least 1 um between
# core and die, on the tile grid, keeps the pin slots free of the macros.
set margin_x [expr {$grid_x * ceil(1.0 / $grid_x)}]
set margin_y [expr {$grid_y * ceil(1.0 / $grid_y)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the tiles
# Tile c stands in column c of the south row and tile c + 8 above it. The
# north row is mirrored about x, so every tile's pin edge faces the spine.
for {set column 0} {$column < 8} {incr column} {
    if {$column < 4} {
        set x [expr {$margin_x + $column * $tile_width}]
    } else {
        set x [expr {$margin_x + $hub_right + ($column - 4) * $tile_width}]
    }
    set south [dict get $tiles $column]
    set north [dict get $tiles [expr {$column + 8}]]
    place_macro -macro_name [$south getName] -location [list $x $margin_y] -orientation R0 -exact
    place_macro -macro_name [$north getName] -location [list $x [expr {$margin_y + $core_height - $tile_height}]] \
        -orientation MX -exact
}

# Place the SRAMs
# K stands north of the spine and V south of it, each flush with the block
# edge. In each pair the west macro is mirrored about y, so both pin edges
# face the pair's channel. V is also mirrored about x, which turns its
# read-data pins towards the spine. The placer moves each macro by a few nm
# so that its pins sit on the M4 tracks.
set sram_left [expr {$margin_x + $hub_left + $site_width * round(($hub_width - $group_width) / 2 / $site_width)}]
set pair_offsets [list 0.0 [expr {$sram_width + $channel_width}] \
    [expr {2 * $sram_width + $channel_width}] [expr {3 * $sram_width + 2 * $channel_width}]]
foreach index {0 1 2 3} offset $pair_offsets {
    set x [expr {$sram_left + $offset}]
    set west_of_channel [expr {$index % 2 == 0}]
    set k_orientation [expr {$west_of_channel ? "MY" : "R0"}]
    set v_orientation [expr {$west_of_channel ? "R180" : "MX"}]
    place_macro -macro_name [[dict get $srams k$index] getName] \
        -location [list $x [expr {$margin_y + $core_height - $sram_height}]] -orientation $k_orientation
    place_macro -macro_name [[dict get $srams v$index] getName] \
        -location [list $x $margin_y] -orientation $v_orientation
}
foreach inst [concat [dict values $tiles] [dict values $srams]] {
    $inst setPlacementStatus FIRM
}

# Keep cells out of the SRAM channels
# The channels carry only the SRAM pins' wires. Their rows would be too
# short for taps, and cells there would block the pin access.
foreach group {k v} {
    foreach {west east} {0 1 2 3} {
        set west_box [[dict get $srams $group$west] getBBox]
        set east_box [[dict get $srams $group$east] getBBox]
        odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
    }
}

# Insert taps
# Rows stop one row short of every macro, so that no rail lies in a tile's
# or SRAM's obstruction, and 20 sites short of their sides. Row pieces
# narrower than 8 um are dropped, which empties the channels.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x [expr {20 * $site_width}] -halo_width_y $row_height -row_min_width 8

# Hold a group of registers in a stretch of the spine
# The region spans the spine's height from x_from to x_to, in um from the
# core's west edge. Registers whose names match a pattern of include and none
# of exclude join it, and the placer pulls their logic after them.
set spine_bottom [expr {$margin_y + $tile_height}]
proc hold_in_spine {name x_from x_to include exclude} {
    global block dbu margin_x spine_bottom spine_height
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round(($margin_x + $x_from) * $dbu)}] [expr {round($spine_bottom * $dbu)}] \
        [expr {round(($margin_x + $x_to) * $dbu)}] [expr {round(($spine_bottom + $spine_height) * $dbu)}]
    set held 0
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        set wanted 0
        foreach pattern $include {
            if {[string match $pattern $inst_name]} {
                set wanted 1
            }
        }
        foreach pattern $exclude {
            if {[string match $pattern $inst_name]} {
                set wanted 0
            }
        }
        if {$wanted} {
            $region addInst $inst
            incr held
        }
    }
    if {$held == 0} {
        error "no instance for region $name"
    }
    puts "outline: region $name holds $held instances"
}

# Hold the reset synchronizers at the spine's west end
# rst_n and presetn enter from the west, and the core synchronizer gates both
# stream handshakes at once, the load stream's on the west edge and the P/dS
# stream's on the east edge. Left to the placer, it sat beside the hub, and
# both paths missed their budgets.
hold_in_spine reset_synchronizers 0 $::env(RESET_REGION_WIDTH) $::env(RESET_SYNC_INSTANCES) {}

# Hold the reset bypasses with them
# Repair left the scan_mode net without a buffer, and the gates that read it
# sat up to 300 um from its pin with 0.47 ns edges at SS. They join the
# synchronizers near the pin.
set bypass_gates 0
foreach iterm [[$block findNet scan_mode] getITerms] {
    [$block findRegion reset_synchronizers] addInst [$iterm getInst]
    incr bypass_gates
}
puts "outline: region reset_synchronizers also holds $bypass_gates gates that read scan_mode"

# Hold the load stream's control beside the reset synchronizers
# s_axis_load_tvalid steps the beat counters in the cycle that it arrives,
# after 560 ps outside the block. Left to the placer, the counters sat in the
# hub, 240 um from the pin, and missed by 70 ps.
hold_in_spine load_control $::env(RESET_REGION_WIDTH) \
    [expr {$::env(RESET_REGION_WIDTH) + $::env(LOAD_REGION_WIDTH)}] \
    $::env(LOAD_CONTROL_INSTANCES) $::env(LOAD_CONTROL_EXCLUDED)

# Place the pins
source $::env(FLOW_DIR)/pins.tcl

set stage 2_1_floorplan
source $::env(FLOW_COMMON)/save_stage.tcl
