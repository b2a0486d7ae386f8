# Top layout settings

set ::env(DESIGN_NAME) attn_top

# Floorplan
# Tiles stand on a grid of 0.432 x 2.16 um (8 sites and 9 M5 tracks, 8 rows
# and 45 M4 tracks), so that every copy lands on the same sites and tracks.
# The spine is the widest gap between tiles and may not pass 12 um. The hub
# holds the SRAM group with two pin channels of 6 um, and widens beyond that
# only as far as the top's region needs to come down to 52%. Taps, port
# buffers, the clock tree and repair add to the scan netlist's cell area
# (2,828 um2), most of it hold delay on the input ports and scan paths. The
# factor of 1.36 put the final layouts at 52.2% to 52.8%.
set ::env(TILE_GRID_X) 0.432
set ::env(TILE_GRID_Y) 2.16
set ::env(SPINE_LIMIT) 12.0
set ::env(SRAM_CHANNEL) 6.0
set ::env(REGION_UTILIZATION) 52
set ::env(PLACEMENT_GROWTH) 1.36

# Reset synchronizers
# Their flip-flops stay within this width of the spine's west end.
set ::env(RESET_SYNC_INSTANCES) {u_reset_ctrl.u_*_sync.*}
set ::env(RESET_REGION_WIDTH) 15.0

# Load stream control
# The load path's registers, but for the 256 beat data registers, stay in
# the next stretch of the spine east of the reset synchronizers.
set ::env(LOAD_CONTROL_INSTANCES) {u_load_path.*}
set ::env(LOAD_CONTROL_EXCLUDED) {u_load_path.beat_data*}
set ::env(LOAD_REGION_WIDTH) 20.0

# Rows and taps
# A tap every 25 um in each row keeps every cell within 30 um of one.
set ::env(TAP_DISTANCE) 25

# Pins
# M6 and M7 are the lowest layers that pass over the tiles and SRAMs.
set ::env(PIN_HOR_LAYER) M6
set ::env(PIN_VER_LAYER) M7

# Power grid
# Each strap layer has its width, spacing, pitch and offset in um. The
# writeback pins keep clear of the M7 straps. Bumps stand on a lattice of
# 43.2 x 45.36 um (four M9 pitches by 168 rows), each a 16 um pad.
set ::env(PDN_M5) {0.12 0.072 5.4 0.3}
set ::env(PDN_M6) {0.288 0.096 5.4 0.5}
set ::env(PDN_M7) {0.544 0.224 10.8 1.0}
set ::env(PDN_M8) {1.6 2.0 10.8 1.0}
set ::env(PDN_M9) {1.6 2.0 10.8 1.0}
set ::env(BUMP_PITCH_X) 43.2
set ::env(BUMP_PITCH_Y) 45.36
set ::env(BUMP_SIZE) 16.0

# Routing
# Signals use M2 to M7 and clocks M4 to M7. M8 and M9 carry only power.
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4

# Placement
# Slew and load are repaired on the placement alone, with a fifth of each
# limit kept in hand for the routes.
set ::env(PLACE_DENSITY) 0.6
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

# Scan
# The stages of every attn_sync and attn_reset_sync instance stay plain
# flip-flops, found by the instance names of those modules.
set ::env(SCAN_ENABLE_PORT) scan_en
set ::env(SCAN_EXEMPT_INSTANCES) {u_apb_regs.u_sync_*.* u_sequencer.u_sync_*.* u_reset_ctrl.u_*_sync.*}

# Clock tree
# A trunk of LVT buffers at most 110 um apart runs from the clk port along
# the spine to the middle of the hub. From there an H-tree reaches the
# middle of each half and then of each quarter, and each quarter point
# drives the clock pins of its two tile pairs. Every column and the hub has
# a line of delay buffers (22 ps at SS, 13 ps at FF each), on which the
# column's registers and clock gates hang, and the tree builder fills each
# tap below that. A clock gate whose registers spread over several columns
# gets a copy in each. The taps move along their lines until their
# registers come 10 ps (at FF) before the tiles' registers, which are
# clocked at the pin arrival plus the insertion delay of the tile's view.
# Taps that clock registers behind data or scan inputs come one delay buffer
# earlier still. A tap that needs less delay than its column may move up to
# two levels up the H-tree. Below the taps the tree builder keeps the skew under 30 ps,
# the limit on port registers, with buffers at most 80 um apart, because
# longer trunks of its own read up to 225 ps of slew on the global routes.
# The SRAM clock pins hang on a branch 60 ps ahead, at FF, of the hub
# registers that drive their inputs. A root buffer in the hub drives one
# buffer at the mouth of each pin channel, and takes its clock from the
# ungated tree net within 110 um (one trunk step) that comes nearest to that
# lead. The branch delay of 150 ps is the first guess, which each try
# replaces by the measured one.
set ::env(CLOCK_TRUNK_BUFFER) BUFx16f_ASAP7_75t_L
set ::env(CLOCK_TRUNK_DISTANCE) 110
set ::env(CLOCK_DELAY_BUFFER) BUFx4_ASAP7_75t_L
set ::env(CLOCK_DELAY_STEP) {22 13}
set ::env(CLOCK_TILE_LAG) 10
set ::env(CLOCK_INPUT_LEAD) 13
set ::env(CLOCK_DATA_PINS) {D SI}
set ::env(CLOCK_BALANCE_ROUNDS) 4
set ::env(CLOCK_UPSTREAM_STEPS) 2
set ::env(CLOCK_GATE_MASTERS) ICG*
set ::env(CLOCK_GATE_INPUT) CLK
set ::env(CLOCK_GATE_OUTPUT) GCLK
set ::env(CTS_ROOT_BUFFER) BUFx16f_ASAP7_75t_L
set ::env(CTS_BUFFERS) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set ::env(CTS_CLUSTER_SIZE) 24
set ::env(CTS_CLUSTER_DIAMETER) 40
set ::env(CTS_MAX_SKEW) 30
set ::env(CTS_BUFFER_DISTANCE) 80
set ::env(SRAM_MASTER) fakeram_256x128
set ::env(SRAM_CLOCK_PIN) clk
set ::env(SRAM_CLOCK_LEAD) 60
set ::env(SRAM_CLOCK_ROOT) BUFx12f_ASAP7_75t_L
set ::env(SRAM_CLOCK_BUFFER) BUFx8_ASAP7_75t_L
set ::env(SRAM_CLOCK_BRANCH_DELAY) 150
set ::env(SRAM_CLOCK_REACH) 110
set ::env(SRAM_CLOCK_TRIES) 8

# Timing repair
# Hold repair on the global routes aims 15 ps past zero. With 5 ps it left
# 2 ps missing at FF on the extracted wires. With 10 ps and the trunk, the
# sign-off timing read the trunk's long wires up to 5 ps a stage later than
# the flow's extraction did, and a scan input into the load path missed hold
# by 3 ps at FF. The input ports need the most hold delay: their minimum
# delay of 0 counts from the mean arrival of a tree of about 500 ps at SS,
# which the 5% derates widen on both sides. The kit's
# delay cells, which the platform bars, are freed for hold repair alone, and
# its cells may reach 40% of the design's.
set ::env(HOLD_MARGIN) 15
set ::env(HOLD_DELAY_CELLS) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set ::env(HOLD_BUFFER_PERCENT) 40

# Slew mend after hold repair
# Times in ps, against the kit's limit of 320 ps.
set ::env(SLEW_BUFFER) BUFx4_ASAP7_75t_R
set ::env(SLEW_LIMIT) 320
set ::env(SLEW_MEND_LIMIT) 256

# Global route
# Every signal layer keeps 30% of its capacity back for the detailed router.
set ::env(GRT_ADJUSTMENT) 0.3

# Leakage recovery
# Times in ps. Cells move to a higher threshold voltage while the routed top
# keeps this much setup slack at SS. Hold keeps HOLD_MARGIN above.
set ::env(LEAKAGE_SETUP_MARGIN) 15

# Fill
# Every threshold voltage needs fill of its own, because the fill cells
# carry the implant of the cells beside them.
set ::env(FILL_CELLS) {}
foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend ::env(FILL_CELLS) ${cell}_ASAP7_75t_$flavour
    }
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
