# attn_top: sequencer, APB registers, load path, operand broadcast spine,
# the eight K/V SRAMs and the writeback pass-through, around sixteen attn_tile
# instances.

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
# 3% per rail in total, shared between the levels: 1% tile, 2% top.
ir_drop_pct = 2.0

[routing]
# Signals on M1 to M7, power alone on M8 and M9.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Each K/V SRAM is assumed to draw 5 mW.
macro_mw.fakeram_256x128 = 5.0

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

# APB clock: 100 MHz, asynchronous to clk, in both modes.
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.04]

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
# first load beat to the done interrupt (1,216 load beats, 6,144 compute cycles,
# pipeline fill and drain).
[[goal]]
figure = "bench_block_cycles"
max = 7600

# Frozen outline at RTL freeze: 580.176 x 278.640 um, two tile rows about a
# 10.8 um spine and the SRAM hub sized for 52% utilization of the top's region.
[[goal]]
figure = "die_area_um2"
max = 161661
