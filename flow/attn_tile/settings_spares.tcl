# Tile spare cells

# Groups
# Each group holds one cell of each logic kind and a tie pair. The kit has no
# NOR2xp5, so NOR2xp33, on the footprint of NAND2xp5, stands in.
set ::env(SPARE_GROUPS) 26
set ::env(SPARE_GROUP_CELLS) {
    INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R
    AOI21xp5_ASAP7_75t_R OAI21xp5_ASAP7_75t_R XOR2xp5_ASAP7_75t_R AO22x1_ASAP7_75t_R
    TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
}
set ::env(SPARE_TIE_LOW) TIELOx1_ASAP7_75t_R

# Flip-flops
# Each entry gives a clock port, the count and the control region whose
# area the clock's flip-flops cover. An empty region means the area outside
# every other clock's region.
set ::env(SPARE_FLOP_CELL) SDFHx1_ASAP7_75t_R
set ::env(SPARE_FLOPS) {
    clk 16 {}
}

# Control regions
# Each entry names a region and the patterns of the instances whose placed
# bounding box it is, included and excluded. The tile's control is its bus
# decode and step control. The tile ID and reset registers stand at the pin
# edge and the result valid beside the result path, far from the rest, so
# they stay out and keep the box on the decode.
set ::env(SPARE_CONTROL_REGIONS) {
    control {
        bus_valid_q* bus_op_q* bus_tag_q* g_phase.* d_start_q* dot_active_q* dot_count_q* use_do_q* use_o_q*
    } {}
}

# Site grid
# Sites are picked from points this far apart in um, on every fourth row.
set ::env(SPARE_GRID) 1.08

# Hold repair on the global routes
# Time in ps. The spares take 0.31 points of the tile's utilization, and
# the first spare layout's hold repair took 0.27 points more than release
# 1.2's, which left the tile at 59.51% against its bound of 59.5%. Aiming
# 1 ps lower on the global routes, 3 ps above HOLD_MARGIN and so still above
# the 1.5 to 2.5 ps by which global routes read hold better than the
# extracted tile, saves 116 cells and 8.6 um2 there.
set ::env(ROUTE_HOLD_MARGIN) 16

# Leakage recovery
# Time in ps. In the spare base's flat timing the router's own delay for
# gate inputs that switch together read a tile path at -1.7 ps in one of
# the sixteen copies (an AND4 in u_dot lane 1, tile 13), 17.8 ps below the
# flow's reading of the same path in the tile. Recovery keeps 25 ps of
# setup at SS in the spare tile, 10 ps more than the grade, to cover it.
set ::env(LEAKAGE_SETUP_MARGIN) 25
