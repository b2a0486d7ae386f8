# Tile layout settings

set ::env(DESIGN_NAME) attn_tile

# Floorplan
# The core is sized so that the scan netlist and its taps fill 58% of it, in
# the planned shape of 57 x 129 um. Die sizes snap to 0.432 um (8 sites, 9 M5
# tracks) and 2.16 um (8 rows, 45 M4 tracks), so that every copy in the top
# lands on the same sites and tracks.
set ::env(CORE_UTILIZATION) 58
set ::env(CORE_ASPECT_RATIO) 2.263
set ::env(CORE_MARGIN_X) 0.216
set ::env(CORE_MARGIN_Y) 0.54
set ::env(DIE_GRID_X) 0.432
set ::env(DIE_GRID_Y) 2.16

# Frozen outline
# Width and height of the die in um. While this is empty, the floorplan sizes
# the die from the netlist as above. The frozen outline gives the routed
# tile's cells and taps 58% of the core, as the specification derives.
set ::env(DIE_AREA) {61.344 131.76}

# Pins
# Every signal pin faces the spine, in the order in which data passes the
# tile, with the clock at the centre of the edge.
set ::env(PIN_EDGE) north
set ::env(PIN_LAYER) M5
set ::env(PIN_ORDER) {
    rst_n scan_en scan_in[*] tile_id[*] bus_valid bus_op[*] bus_tag[*]
    bus_data[0:63] clk bus_data[64:127] res_valid res_data[*] scan_out[*]
}

# Rows and taps
# A tap every 25 um in each row keeps every cell within 30 um of one.
set ::env(TAP_DISTANCE) 25

# Power grid
# The M5 straps are the supply pins, which the top's M6 straps cross. M3 straps
# lie midway between M5 pairs and tie the rails together. The offsets centre
# every strap on a routing track: straps half a track off blocked one track
# more and left M2 shorts beside them that the router could not clear.
set ::env(PDN_SUPPLY_PIN_LAYER) M5
set ::env(PDN_M5_WIDTH) 0.12
set ::env(PDN_M5_SPACING) 0.072
set ::env(PDN_M5_PITCH) 5.4
set ::env(PDN_M5_OFFSET) 1.332
set ::env(PDN_M3_WIDTH) 0.09
set ::env(PDN_M3_SPACING) 0.054
set ::env(PDN_M3_PITCH) 10.8
set ::env(PDN_M3_OFFSET) 4.041

# Routing
# M6 and M7 above the tile belong to the top.
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M5
set ::env(MIN_CLK_ROUTING_LAYER) M3

# Placement
set ::env(PLACE_DENSITY) 0.66

# Scan
# The tile has no synchronizer, so every flip-flop becomes a scan flip-flop.
set ::env(SCAN_ENABLE_PORT) scan_en
set ::env(SCAN_EXEMPT_INSTANCES) {}

# Scan chains
# Four chains of near equal length are stitched by location after global
# placement. A slab of two rows keeps each step between flops short.
set ::env(SCAN_CHAINS) 4
set ::env(SCAN_FLOP_PATTERN) {^SDFH}
set ::env(SCAN_IN_PORT) scan_in
set ::env(SCAN_OUT_PORT) scan_out
set ::env(SCAN_SLAB_HEIGHT) 0.54

# Clock tree
# LVT buffers keep the insertion delay short, which the top's tree must match
# at every tile. The skew bound keeps the tree builder from spending skew on
# timing, so the port registers stay close to the mean arrival.
set ::env(CTS_ROOT_BUFFER) BUFx12f_ASAP7_75t_L
set ::env(CTS_BUFFERS) {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::env(CTS_MAX_SKEW) 25

# Timing repair
# Times in ps. The hold margin covers what hold inside a tile loses in flat
# timing at the top, which was 7 ps on the scan paths of the row registers
# (+7.4 ps alone, +0.4 ps flat, with margins of 10 and 14 ps). Hold on global
# routes reads 1.5 to 2.5 ps better than on the extracted tile, so the repair
# there aims 4 ps higher. Margins of 16 and 20 ps took the tile to 60.1%,
# over its utilization bar, and 13 and 17 ps gave +11.8 ps at 58.7%.
set ::env(SETUP_MARGIN) 10
set ::env(HOLD_MARGIN) 13
set ::env(ROUTE_HOLD_MARGIN) 17

# Global routing
set ::env(GRT_LAYER_ADJUSTMENT) 0.1

# Leakage recovery
# Times in ps. Cells move to a higher threshold voltage while the routed
# tile keeps this much setup slack at SS. Hold keeps HOLD_MARGIN above.
set ::env(LEAKAGE_SETUP_MARGIN) 15

# Fill
# The fill cells carry their own Vt implant, and the filler must find one of
# each flavour to close the implant beside every cell.
set ::env(FILL_CELLS) {
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# Speed grade
# A speed grade's own settings stand in settings_GRADE.tcl beside this file
# and change the ones above.
if {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) ne ""} {
    source [file join $::env(FLOW_DIR) settings_$::env(SPEED_GRADE).tcl]
}

# Spare cells
# With SPARE_CELLS set, the counts, cells and regions of the spares come
# from settings_spares.tcl beside this file.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} {
    source [file join $::env(FLOW_DIR) settings_spares.tcl]
}
