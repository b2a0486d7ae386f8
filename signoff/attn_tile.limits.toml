# attn_tile: one query-row tile of the attention backward engine, hardened once
# and placed sixteen times in attn_top.

kind = "block"
kit = "asap7"

# Ceiling: twice the tile's planned 26,000 cells.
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
# 3% per rail in total, shared between the levels: 1% tile, 2% top.
ir_drop_pct = 1.0

[routing]
# The tile keeps M6 and M7 free for the top's wiring over it.
top_layer = "M5"
top_supply_layer = "M5"

# Core clock: 800 MHz in functional mode.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.01, 0.04]

# Core clock during scan shift: 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.04]

# Frozen outline at RTL freeze: 61.344 x 131.760 um, sized for 58% utilization
# of the core by the routed cells.
[[goal]]
figure = "die_area_um2"
max = 8083
