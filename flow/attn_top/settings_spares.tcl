# Top spare cells

# Groups
# Each group holds one cell of each logic kind and a tie pair. The kit has no
# NOR2xp5, so NOR2xp33, on the footprint of NAND2xp5, stands in.
set ::env(SPARE_GROUPS) 40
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
    pclk 8 apb
    clk 24 {}
}

# Control regions
# Each entry names a region and the patterns of the instances whose placed
# bounding box it is, included and excluded. The synchronizer stages of the
# APB registers stay out of the APB region, because a first stage stands
# beside its source in the core, 200 um east of the APB logic.
set ::env(SPARE_CONTROL_REGIONS) {
    apb {u_apb_regs.*} {u_apb_regs.u_sync_*}
    sequencer {u_sequencer.*} {}
    load {u_load_path.*} {u_load_path.beat_data*}
}

# Site grid
# Sites are picked from points this far apart in um, on every fourth row.
set ::env(SPARE_GRID) 1.08

# Clock balance against the tiles
# Time in ps at FF. The spare tile's clock tree came out deeper than
# release 1.2's, and the top's tree, which balances to it, found the tiles'
# registers 20.5 ps later at SS and 11.6 ps later at FF (531.1 and 327.8
# ps). Its taps followed them, one delay buffer later for the writeback
# gate, and the writeback inputs then missed setup at SS in sign-off by
# 16.3 ps with their hold delay. A lag of 22 ps keeps the top's own
# registers where release 1.2 has them.
set ::env(CLOCK_TILE_LAG) 22

# Core input hold on the routes
# Time in ps. With the lag above, sign-off read the writeback inputs' hold
# at FF 17.1 ps above the flow's (+28.5 against +11.4 ps), and their setup
# at SS 3.5 ps short under the delay that the flow had added for hold. Hold
# repair on the routes counts core input hold with a lead of -6 ps, 10 ps
# less than the grade's, which gives that delay back to setup. The lead
# stays the grade's for placement and the clock tree, because the layout
# tool's setup repair also weighs hold and the placement would move.
set ::env(ROUTE_INPUT_HOLD_LEAD_PS) -6


# Slew mend after hold repair
# The mend's repeater on the core reset's bypass net (u_reset_ctrl.core_bypass_n)
# drives two loads 180 um apart, and sign-off read 320.5 ps at the far one
# (_15208_/B) against the kit's limit of 320 ps. A mend limit of 240 ps
# repaired twice the nets and left 325.7 ps there, so the limit stays the
# grade's and the repeater is a BUFx8, with half the drive resistance.
set ::env(SLEW_BUFFER) BUFx8_ASAP7_75t_R
