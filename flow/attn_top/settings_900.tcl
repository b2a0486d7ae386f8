# 900 MHz top settings

# Clock tree
# The first writeback stage's gate takes its enable from wb_s_valid, whose
# 680 ps budget left the RVT gate's enable 56 ps short. An SLVT gate needs
# 20 ps less enable setup and drives its tree faster.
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

# Leakage recovery
# A swap that lowers the worst setup slack must save at least this many nW
# at SS for each ps that it takes, more than a typical LVT to RVT swap saves
# (6 nW) without spending any.
set ::env(LEAKAGE_MIN_SAVING_PER_PS) 10
