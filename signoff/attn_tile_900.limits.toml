# attn_tile_900: the 900 MHz speed grade of attn_tile, the same tile RTL and
# outline closed at a shorter core period, placed sixteen times in attn_top_900.

kind = "block"
kit = "asap7"

# Ceiling: twice the tile's planned 26,000 cells, as at 800 MHz.
cells = 52000

# Slow corner for setup, fast corner for hold, typical for power and IR drop.
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
# 3% per rail in total, shared between the levels. At 900 MHz the top needs
# more of it than its 2% at 800 MHz, and the tile used 0.12% of its 1%, so the
# grade shares it as 0.5% tile and 2.5% top.
ir_drop_pct = 0.5

[routing]
# The tile keeps M6 and M7 free for the top's wiring over it.
top_layer = "M5"
top_supply_layer = "M5"

# Core clock: 900 MHz in functional mode (1.111 ns).
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.01, 0.04]

# Core clock during scan shift: 100 MHz, as at 800 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.04]

# The 800 MHz tile's frozen outline, 61.344 x 131.760 um, so that the grade
# drops into the same floorplan.
[[goal]]
figure = "die_area_um2"
max = 8083
