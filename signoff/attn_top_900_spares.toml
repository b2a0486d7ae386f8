# Sign-off configuration of the 900 MHz top with spare cells

include = ["signoff/attn_top_900.limits.toml", "signoff/attn_top_bumps.toml"]
design = "designs/attn_top_900_spares.json"
patience = 4

[files]
synth = "build/attn_top_900_spares/1_synth.v"
def = "build/attn_top_900_spares/6_final.def"
gds = "build/attn_top_900_spares/6_final.gds"

# What the spare base keeps of the 800 MHz top
# The spare base is the grade with spares, and drops into the 800 MHz
# floorplan as the grade does, so the release 1.0 top's routed layout is
# the start that its ports, pin shapes, pin order and outline are held to.
[frozen]
start = "build/attn_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the spare base of the 900 MHz grade drops into the 800 MHz floorplan, so it keeps the release 1.0 top's ports, pins and outline"

# Modes
# The constraints take the grade's core period in ps from CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/attn_top.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/attn_top.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "attn_tile"
lef = "build/attn_tile_900_spares/attn_tile.lef"
gds = "build/attn_tile_900_spares/6_final.gds"
lib = { slow = "build/attn_tile_900_spares/attn_tile_SS.lib", typical = "build/attn_tile_900_spares/attn_tile_TT.lib", fast = "build/attn_tile_900_spares/attn_tile_FF.lib" }
report = "build/signoff/attn_tile_900_spares/report.json"

# Bump feed points
# The power-grid stage writes them; the committed copy must equal the built one.
[[rebuilt]]
committed = "signoff/attn_top_bumps.toml"
built = "build/attn_top_900_spares/2_2_pdn_bumps.toml"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"

# Ports outside the specification's budgets
# The pclk scan chain and the interrupt keep 20% and half of the 10 ns APB
# period outside the block; the clk scan chains keep 20% of the 1,111 ps
# core period.
[[timing.port]]
name = "scan_in[16]"
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[16]"
output_ns = [0.0, 2.0]
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2222]
output_ns = [0.0, 0.2222]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "irq_done"
output_ns = [0.0, 5.0]
load_ff = 4.0

# Shift mode keeps the functional budgets on the data ports
[[timing.port]]
name = "s_axis_load_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "m_axis_pds_*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "wb_*"
modes = ["shift"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, and only CTRL and IRQ take written bits, bits 0 to 2; the other write data bits have no register behind them"

# Crossings
# Scan mode bypasses both reset synchronizers, so the tester drives each
# domain's reset directly while shifting.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "in scan mode the reset synchronizers are bypassed, so each domain's reset comes straight from its pin"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_ctrl.u_core_sync.stage1"]
reason = "the core reset is asserted and released through the core's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["presetn"]
to = ["u_reset_ctrl.u_apb_sync.stage1"]
reason = "the APB reset is asserted and released through the APB domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.done_ack", "u_apb_regs.start_request", "u_sequencer.busy", "u_sequencer.core_ready", "u_sequencer.done_flag", "u_sequencer.start_ack"]
reason = "start request and acknowledge, done and its acknowledge, busy and core ready are levels held until the other side answers, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.load_error", "u_sequencer.cycle_count"]
to = ["u_apb_regs.block_error", "u_apb_regs.block_cycles"]
reason = "the block's error flag and cycle count hold still from done until the core takes the next start, a core reset included, and the APB side captures them when the synchronized done flag rises; busy falls two clk edges after done, so the APB side accepts a start no earlier than that pclk edge, and the core takes it three clk edges later"

# Faults
# The core resets that meet a done must fail the bench on release 1.2's
# sequencer, which clears the block's figures in a core reset and drops busy
# before done.
[[fault]]
name = "figures_cleared_by_core_reset"
build = "cp build/grade_900/src/rtl/attn_sequencer.v build/spares_900/src/rtl/attn_sequencer.v"
fails = "bench:run/test=core_reset,seed=4"
