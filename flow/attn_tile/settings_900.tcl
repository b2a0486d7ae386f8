# 900 MHz tile settings

# Leakage recovery
# A swap that lowers the worst setup slack must save at least this many nW
# at SS for each ps that it takes, more than a typical LVT to RVT swap saves
# (6 nW) without spending any.
set ::env(LEAKAGE_MIN_SAVING_PER_PS) 10
