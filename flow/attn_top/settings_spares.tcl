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

# Core input hold in the layout flow
# Time in ps. The spare tile's clock tree came out 14 ps later than release
# 1.2's, which moved the top's taps, and on the first spare top sign-off
# read the writeback inputs' hold at FF 15.9 ps above the flow's (+41.1
# against +25.2 ps), while their setup at SS missed by 16.3 ps under the
# delay that the flow's repair had added for hold. The spare base takes its
# own lead from that reading, 4 - 15.9 ps, so the flow repairs core input
# hold against an arrival 12 ps after the budget.
set ::env(FLOW_INPUT_HOLD_LEAD_PS) -12
