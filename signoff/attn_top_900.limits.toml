# attn_top_900: the 900 MHz speed grade of attn_top with the release 1.1
# function (the error interrupt), around sixteen attn_tile_900 instances, in
# the 800 MHz top's outline.

kind = "block"
kit = "asap7"

# Ceiling: twice the top's own planned 14,000 cells, tiles excluded.
cells = 28000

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
ir_drop_pct = 2.5

[routing]
# Signals on M1 to M7, power alone on M8 and M9.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Each K/V SRAM is assumed to draw 5 mW at 800 MHz, scaled with the clock
# and rounded up: 5.7 mW at 900 MHz.
macro_mw.fakeram_256x128 = 5.7

# Core clock: 900 MHz in functional mode (1.111 ns).
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.01, 0.04]

# Core clock during scan shift: 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.04]

# APB clock: 100 MHz, asynchronous to clk, in both modes.
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.04]

# The port budgets keep their absolute values from 800 MHz: the outside
# paths are the same wires and neighbours.
# West: load stream.
[[timing.port]]
name = "s_axis_load_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# East: P/dS stream to the abutted matrix engine.
[[timing.port]]
name = "m_axis_pds_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# South to north: writeback pass-through, distant source and sink.
[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# West: APB3 on pclk.
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: one 128-key block against sixteen rows with four lanes, from the
# first load beat to the done interrupt, in cycles as at 800 MHz.
[[goal]]
figure = "bench_block_cycles"
max = 7600

# The 800 MHz top's frozen outline, 580.176 x 278.640 um, so that the grade
# drops into the same floorplan.
[[goal]]
figure = "die_area_um2"
max = 161661
