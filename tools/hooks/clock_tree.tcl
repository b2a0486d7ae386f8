# Clock tree options of laypnr

# Bound the skew
# Without a bound, laypnr's tree builder spends skew on timing, and the port
# registers drift from the mean clock arrival that the port budgets count from.
lappend tree_options -max_skew $::env(CTS_MAX_SKEW)
