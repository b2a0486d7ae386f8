# Readings of laypnr's timer in flat timing

# Time as the sign-off command does, then with laypnr's own delay
# laypnr delays a gate whose inputs carry one signal and switch together
# (set_joint_inputs 1, its default). OpenSTA in the sign-off command has no
# such delay, so the first reading leaves it out.
set flat_readings {
    signoff {set_joint_inputs 0}
    router {set_joint_inputs 1}
}
