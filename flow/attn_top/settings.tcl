# Top layout settings

set ::env(DESIGN_NAME) attn_top

# Floorplan
# Tiles stand on a grid of 0.432 x 2.16 um (8 sites and 9 M5 tracks, 8 rows
# and 45 M4 tracks), so that every copy lands on the same sites and tracks.
# The spine is the widest gap between tiles and may not pass 12 um. The hub
# holds the SRAM group with two pin channels of 6 um, and widens beyond that
# only as far as the top's region needs to come down to 52%. Taps, port
# buffers and repair are expected to add about 20% to the top's cells.
set ::env(TILE_GRID_X) 0.432
set ::env(TILE_GRID_Y) 2.16
set ::env(SPINE_LIMIT) 12.0
set ::env(SRAM_CHANNEL) 6.0
set ::env(REGION_UTILIZATION) 52
set ::env(PLACEMENT_GROWTH) 1.20

# Reset synchronizers
# Their flip-flops stay within this width of the spine's west end.
set ::env(RESET_SYNC_INSTANCES) {u_reset_ctrl.u_*_sync.*}
set ::env(RESET_REGION_WIDTH) 15.0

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
set ::env(PLACE_DENSITY) 0.6

# Scan
# The synchronizers' stages stay plain flip-flops.
set ::env(SCAN_ENABLE_PORT) scan_en
set ::env(SCAN_EXEMPT_INSTANCES) {*.stage1$* *.stage2$*}
