# 900 MHz top settings

# Clock tree
# The first writeback stage's gate takes its enable from wb_s_valid, whose
# 680 ps budget left the RVT gate's enable 56 ps short. An SLVT gate needs
# 20 ps less enable setup.
set ::env(CLOCK_GATE_LATE_INSTANCES) {u_writeback.u_gate_first.u_icg}
set ::env(CLOCK_GATE_LATE_MASTER) ICGx2_ASAP7_75t_SL

# Timing repair
# Times in ps. The repairs after the tree aim this far past zero, so that
# detailed routing and the sign-off extraction find some slack in hand.
set ::env(SETUP_MARGIN) 20

# Hold repair on the detailed routes
# The writeback inputs kept +11 ps of hold on the global routes and lost up
# to 14 ps to the detailed routes. A margin of 25 ps on the global routes
# doubled the delay cells, so the last misses are repaired on the routed
# wires instead, with this margin in ps.
set ::env(ROUTE_ECO_HOLD_MARGIN) 4

# Core input hold in the layout flow
# Times in ps. On the grade's top the sign-off timing read the hold of the
# writeback inputs at FF 12.5 ps above the flow's with the 800 MHz lead of
# 16 ps (+23.1 against +10.6 ps at the worst of 512 bits), and of the load
# inputs 3.6 ps above it, so the flow's repair padded them with delay that
# their setup at SS needed. The grade keeps 4 ps of the lead.
set ::env(FLOW_INPUT_HOLD_LEAD_PS) 4

# Leakage recovery
# A swap that lowers the worst setup slack must save at least this many nW
# at SS for each ps that it takes, more than a typical LVT to RVT swap saves
# (6 nW) without spending any.
set ::env(LEAKAGE_MIN_SAVING_PER_PS) 10
